// Markers and solutions at the line input
module input_spacing
  import acq_pkg::*;
(
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         smp_in_valid,
  input  logic [383:0] smp_in_data,
  input  logic         dsc_valid,
  input  logic [31:0]  dsc_data,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  logic clk_core;

  clock_phase u_phase (
    .clk (clk_core)
  );

  typhoon_acq original (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .smp_in_valid  (smp_in_valid),
    .smp_in_data   (smp_in_data),
    .smp_out_valid (),
    .smp_out_data  (),
    .smp_out_first (),
    .smp_out_lane  (),
    .seed_valid    (),
    .seed_data     (),
    .dsc_valid     (dsc_valid),
    .dsc_data      (dsc_data),
    .dsc_ready     (),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (),
    .reg_rdata     (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      ()
  );


  // power-up reset
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (original.rst_core);
    end
  end

  localparam logic [5:0] FAR = 6'd63;
  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_TRAIN = 3'd5;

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

  // the line's own edges and the edge before
  logic       clear;
  logic       started_line;
  logic       clear_before;
  logic [9:0] lat_before;

  assign clear = original.u_dly.clear;

  initial begin
    started_line = 1'b0;
    clear_before = 1'b1;
  end

  always_ff @(posedge original.clk_dly) begin
    started_line <= 1'b1;
    clear_before <= clear;
    lat_before <= original.line_lat;
  end

  // markers that enter the line
  logic       put_valid;
  logic       put_tstart;
  logic [5:0] gap_in;
  logic [5:0] newest;

  assign put_valid = original.u_dly.put_valid;
  assign put_tstart = original.u_dly.put_tstart;
  assign newest = next_gap(put_valid, put_tstart, gap_in);

  initial gap_in = FAR;

  always_ff @(posedge original.clk_dly) begin
    gap_in <= clear ? FAR : newest;
  end

  // The latency is in range, and it changes only at an edge that clears the line.
  always_comb begin
    if (started) begin
      assert (original.line_lat >= 10'(D_MIN - IO_LAT) && original.line_lat <= 10'(D_MAX - IO_LAT));
    end
    if (started_line && !clear_before) begin
      assert (original.line_lat == lat_before);
    end
  end

  // A tstart enters the line with its word, 63 or more words after the last one.
  always_comb begin
    if (put_tstart) begin
      assert (put_valid && gap_in == FAR);
    end
  end

  // Records and solutions, as dly_spacing and out_writeback assume them.
  // Keep each count on the clock of the unit that assumes it.
  localparam logic [8:0] FILL_AGE = 9'd100;

  logic       rec_push;
  logic       rec_fill;
  logic       unfilled;
  logic [9:0] behind_in;
  logic       field_end;
  logic       waiting;
  logic [8:0] age;
  logic       push_before;
  logic       full_before;

  assign rec_push = original.rec_push;
  assign rec_fill = original.rec_fill;
  assign field_end = put_valid && !put_tstart && gap_in == FAR - 6'd2;

  initial begin
    unfilled = 1'b0;
    behind_in = 10'd0;
    waiting = 1'b0;
  end

  always_ff @(posedge original.clk_dly) begin
    unfilled <= !clear && (rec_push || (unfilled && !rec_fill));
    behind_in <= clear ? 10'd0 : behind_in + 10'(rec_push) - 10'(put_tstart);
    waiting <= !clear && !rec_fill && (waiting || (field_end && unfilled));
    age <= waiting ? age + 9'd1 : 9'd0;
  end

  always_ff @(posedge original.clk_ctl) begin
    push_before <= rec_push;
    full_before <= original.rec_full;
  end

  // A record is pushed while none waits for its tstart and the last one has
  // its solution, never at two edges in a row and never after an edge with
  // the queue full. A solution comes at most FILL_AGE edges after the last
  // training word of its burst entered the line.
  always_comb begin
    if (started && rec_push) begin
      assert (behind_in == 10'd0 && !unfilled && !push_before && !full_before);
    end
    if (started && put_tstart) begin
      assert (behind_in == 10'd1);
    end
    if (started && rec_fill) begin
      assert (unfilled);
    end
    if (started && field_end) begin
      assert (!waiting);
    end
    if (started && waiting) begin
      assert (age <= FILL_AGE);
    end
  end

  // Leave the invariants out with GOAL_ONLY, so that a mutant fails on the
  // goals themselves.
`ifndef GOAL_ONLY
  logic       training;
  logic [6:0] index;

  assign training = original.u_burst_in.state == S_TRAIN;
  assign index = original.u_burst_in.index;

  // engine disabled: every unit on the way is clear
  always_comb begin
    if (started && !original.run_history[0]) begin
      assert (gap_in == FAR && original.u_dly.g_lag.valid_pipe == '0);
      assert (original.u_corr.valid_pipe == '0 && !original.cor_valid);
      assert (!original.est_first && original.u_burst_in.state == S_IDLE);
    end
  end

  // the line's edges are those of the core while the engine runs
  always_comb begin
    if (started) begin
      assert (started_line && (!clear_before || gap_in == FAR));
      assert (clear_before || original.run_history[0]);
    end
  end

  // valid bits of the correlator and of the line's marker stages agree
  always_comb begin
    if (started) begin
      assert (original.u_dly.g_lag.valid_pipe[3:0] == original.u_corr.valid_pipe);
      assert (original.u_dly.g_lag.valid_pipe[4] == original.cor_valid);
    end
  end

  // the training index gives the gap after the newest word
  always_comb begin
    if (started) begin
      if (original.est_first) begin
        assert (original.u_dly.mark_valid && training && index == 7'd2 && gap_in == FAR);
      end
      if (training) begin
        assert (index >= 7'd1 && index <= (original.rec_phase == 4'd11 ? 7'd65 : 7'd64));
      end
      if (!clear && training && index >= 7'd2) begin
        assert (newest == 6'(index - 7'd2));
      end else if (!clear) begin
        assert (newest == FAR);
      end
    end
  end

  // engine run time, to bound the words that an earlier run left in the estimators
  logic [3:0] since_run;

  initial since_run = 4'd0;

  always_ff @(posedge original.clk_ctl) begin
    since_run <= clear ? 4'd0 : since_run + 4'(since_run != 4'd15);
  end

  // records against the input sequencer
  logic want_solve;
  logic solving;

  assign want_solve = original.u_burst_in.want_solve;
  assign solving = original.u_burst_in.solving;

  always_comb begin
    if (started && !original.run_history[0]) begin
      assert (!unfilled && !waiting && behind_in == 10'd0 && since_run == 4'd0);
      assert (!original.est_valid && !original.est_last && !want_solve && !solving);
    end
    if (started) begin
      assert (!rec_push || (training && index == 7'd1));
      assert (behind_in == 10'(training && ((index == 7'd1 && !rec_push) || original.est_first)));
      if (training && index < 7'd64) begin
        assert (unfilled || rec_push);
      end else begin
        assert (unfilled == (want_solve || solving));
      end
      assert (!(want_solve && solving));
      if (want_solve || solving) begin
        assert (!training || index >= 7'd64);
      end
    end
  end

  // A word reaches the input sequencer seven edges after the enable.
  always_comb begin
    if (started) begin
      assert (!original.u_ingress.port_valid || since_run >= 4'd1);
      assert (!original.ing_valid || since_run >= 4'd2);
      for (int j = 0; j < L_CORR - 1; j++) begin
        assert (!original.u_corr.valid_pipe[j] || since_run >= 4'(3 + j));
      end
      assert (!original.cor_valid || since_run >= 4'd7);
      assert (!(training || unfilled || want_solve || solving) || since_run >= 4'd8);
    end
  end

  // Time the solution from the last training word: six edges of the
  // estimators' pipeline, then the solver's 93.
  logic [5:0] stokes_valid;
  logic [5:0] stokes_last;
  logic [5:0] diff_valid;
  logic [5:0] diff_last;
  logic [2:0] pass;
  logic [3:0] step;

  assign stokes_valid = original.u_stokes.valid_pipe;
  assign stokes_last = original.u_stokes.last_pipe;
  assign diff_valid = original.u_diff.valid_pipe;
  assign diff_last = original.u_diff.last_pipe;
  assign pass = original.u_seed.u_seq.pass;
  assign step = original.u_seed.u_seq.step;

  always_comb begin
    if (started) begin
      assert (stokes_valid == diff_valid && (stokes_last & stokes_valid) == (diff_last & diff_valid));
      assert (original.stk_valid == original.dif_valid);
      assert (!waiting || unfilled);
      assert (waiting == (want_solve && !original.est_last || solving));
      if (original.est_last) begin
        assert ((field_end || clear) && want_solve && !waiting);
      end
      for (int j = 0; j < 6; j++) begin
        if (since_run > 4'(j + 1) && stokes_valid[j] && stokes_last[j]) begin
          assert (waiting && age == 9'(j));
        end
      end
      assert (!(want_solve && waiting) || age <= 9'd6);
      if (training && index >= 7'd2 && index <= 7'd63 && !original.est_first) begin
        assert (!original.stk_valid);
      end
      if (want_solve && (!waiting || age < 9'd6)) begin
        assert (!original.stk_valid && !original.dif_valid);
      end
      if (waiting && age < 9'd6) begin
        assert (want_solve && stokes_valid[age] && stokes_last[age] && diff_valid[age] && diff_last[age]);
      end
      if (waiting && age == 9'd6) begin
        assert (want_solve && original.stk_valid && original.dif_valid);
      end
      if (solving) begin
        assert (waiting && age >= 9'd7 && age <= 9'd99);
        assert (original.sol_busy == (age <= 9'd98) && original.sol_done == (age == 9'd99));
        assert (age == 9'd99 || 9'(pass) * 9'd15 + 9'(step) == age + 9'd6);
      end
    end
  end
`endif

endmodule
