// Write-back while looping, at the output sequencer
module out_writeback
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             run,
  input  logic [15:0]      jump_thr,
  input  logic             rec_push,
  input  logic [7:0]       rec_onu,
  input  logic [9:0]       rec_len,
  input  logic [3:0]       rec_phase,
  input  logic             rec_fill,
  input  logic [127:0]     rec_m,
  input  logic [31:0]      rec_f,
  input  logic             rec_weak,
  input  logic             line_valid,
  input  logic [383:0]     line_data,
  input  logic             line_tstart,
  input  logic             line_first,
  input  logic [127:0]     trk_m,
  input  logic [31:0]      trk_f,
  input  logic [15:0]      trk_phase,
  input  logic [23:0]      trk_integ,
  input  logic             ld_valid,
  input  logic [63:0]      ld_frq,
  input  logic [31:0]      ld_sta
);

  logic wb_req;

`ifdef OUT_MUTANT
  acq_burst_out_mutant dut (
`else
  acq_burst_out dut (
`endif
    .clk            (clk),
    .rst            (rst),
    .run            (run),
    .jump_thr       (jump_thr),
    .rec_push       (rec_push),
    .rec_onu        (rec_onu),
    .rec_len        (rec_len),
    .rec_phase      (rec_phase),
    .rec_fill       (rec_fill),
    .rec_m          (rec_m),
    .rec_f          (rec_f),
    .rec_weak       (rec_weak),
    .rec_full       (),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .line_tstart    (line_tstart),
    .line_first     (line_first),
    .trk_valid      (),
    .trk_lanes      (),
    .trk_start      (),
    .trk_m0         (),
    .trk_f0         (),
    .trk_train      (),
    .trk_j          (),
    .trk_p          (),
    .trk_run        (),
    .trk_m          (trk_m),
    .trk_f          (trk_f),
    .trk_phase      (trk_phase),
    .trk_integ      (trk_integ),
    .ld_req         (),
    .ld_onu         (),
    .ld_valid       (ld_valid),
    .ld_frq         (ld_frq),
    .ld_sta         (ld_sta),
    .wb_req         (wb_req),
    .wb_onu         (),
    .wb_rot         (),
    .wb_frq         (),
    .wb_sta         (),
    .bus_valid      (),
    .bus_data       (),
    .out_first      (),
    .out_lane       (),
    .bursts_in_line (),
    .ev_seed        ()
  );

  localparam logic [5:0] FAR = 6'd63;

  // valid words since the last tstart, saturating at FAR
  function automatic logic [5:0] next_gap(input logic valid, input logic tstart, input logic [5:0] gap);
    if (tstart) begin
      return 6'd0;
    end else if (valid && gap != FAR) begin
      return gap + 6'd1;
    end else begin
      return gap;
    end
  endfunction

  // power-up reset
  logic clear;
  logic started;

  assign clear = rst || !run;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // spacing of the markers at the line output, as dly_spacing proves it
  logic [5:0] gap_line;

  initial gap_line = FAR;

  always_ff @(posedge clk) begin
    gap_line <= clear ? FAR : next_gap(line_valid, line_tstart, gap_line);
  end

`ifndef TSTART_FREE
  always_comb begin
    if (started && !clear && line_tstart) begin
      assume (line_valid && gap_line == FAR);
    end
  end
`endif

  // Records and solutions as input_spacing gives them. A record is pushed
  // only when the last one has its solution, and never in two edges in a row
  // or after an edge with the queue full.
  logic       unfilled;
  logic [9:0] behind;
  logic       push_before;
  logic       full_before;

  initial begin
    unfilled = 1'b0;
    behind = 10'd0;
  end

  always_ff @(posedge clk) begin
    unfilled <= !clear && (rec_push || (unfilled && !rec_fill));
    behind <= clear ? 10'd0 : behind + 10'(rec_push) - 10'(line_tstart);
    push_before <= rec_push;
    full_before <= dut.rec_full;
  end

  always_comb begin
    if (started && rec_push) begin
      assume (!unfilled && !push_before && !full_before);
    end
    if (started && rec_fill) begin
      assume (unfilled);
    end
  end

  // Every tstart at the line finds its record, and the last training word
  // of a burst whose record is the newest finds the solution, as
  // dly_spacing proves it.
  always_comb begin
    if (started && !clear && line_tstart) begin
      assume (behind != 10'd0);
    end
`ifndef LATE_SEED
    if (started && !clear && line_valid && !line_tstart && gap_line == 6'd61) begin
      assume (behind != 10'd0 || !unfilled);
    end
`endif
  end

  // burst state
  logic       active;
  logic       owns;
  logic       training;
  logic       tracking;
  logic       looping;
  logic       wait_late;
  logic       start_next;
  logic [5:0] index;

  assign active = dut.active;
  assign owns = dut.owns;
  assign training = dut.training;
  assign tracking = dut.tracking;
  assign looping = dut.looping;
  assign wait_late = dut.wait_late;
  assign start_next = dut.start_next;
  assign index = dut.index;

  // a burst ends only while the loop runs it
  always_comb begin
    if (started && wb_req) begin
      assert (looping);
    end
  end

  // a burst that holds its record at its last training word finds the solution there
  always_comb begin
    if (started && dut.last_train && owns) begin
      assert (dut.head_ready);
    end
  end

`ifndef GOAL_ONLY
  // burst states that hold without any timing
  always_comb begin
    if (started) begin
      assert (!(training && tracking) && !(wait_late && start_next));
      assert (!(training || tracking || looping) || active);
      assert (!(wait_late || start_next) || (tracking && !looping));
      assert (!(tracking && !looping) || wait_late || start_next);
      assert (!(training && !looping) || owns);
      assert (active ? training || tracking : !owns);
    end
  end

  // no late seed, and a training field as long as the gap since its tstart
  always_comb begin
    if (started) begin
      assert (!wait_late && !start_next);
      assert (!owns || (training && !looping));
      if (active && training) begin
        assert (index >= 6'd2 && index <= 6'd63 && gap_line == index - 6'd2);
      end
    end
  end

  // The queue holds the records of the bursts behind the line output and
  // that of a burst which still owns it. Every record but the newest has
  // its solution.
  logic [2:0] count;
  logic [1:0] read;
  logic [1:0] write;
  logic [3:0] ready;

  assign count = dut.u_rec.count;
  assign read = dut.u_rec.rd_ptr;
  assign write = dut.u_rec.wr_ptr;
  assign ready = dut.u_rec.ready;

  always_comb begin
    if (started) begin
      assert (10'(count) == behind + 10'(owns) && behind <= 10'd4 && count <= 3'd4);
      assert (2'(write - read) == count[1:0] && dut.rec_full == (count == 3'd4));
      assert (!unfilled || count != 3'd0);
      for (int i = 0; i < 4; i++) begin
        if (2'(2'(i) - read) < count[1:0] || count == 3'd4) begin
          assert (ready[i] == (2'(i) != write - 2'd1 || !unfilled));
        end
      end
    end
  end
`endif

endmodule
