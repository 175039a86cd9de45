// Marker spacing through the delay line
module dly_spacing
  import acq_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         ing_valid,
  input  logic [383:0] ing_data,
  input  logic         mark_tstart,
  input  logic         mark_first,
  input  logic [9:0]   line_lat,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit
);

  logic line_valid;
  logic line_tstart;
  logic line_first;

`ifdef DLY_MUTANT
  acq_dly_mutant dut (
`else
  acq_dly dut (
`endif
    .clk            (clk),
    .rst            (rst),
    .run            (run),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .mark_tstart    (mark_tstart),
    .mark_first     (mark_first),
    .line_lat       (line_lat),
    .line_valid     (line_valid),
    .line_data      (),
    .line_tstart    (line_tstart),
    .line_first     (line_first),
    .bist_en        (bist_en),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .dly_bist_rdata ()
  );

  localparam int STAGES = D_MAX - IO_LAT - MARK_LAG;
  localparam logic [5:0] FAR = 6'd63;

  // stages of this part, the whole line unless prove.py sets them
`ifndef FIRST
`define FIRST 0
`define LAST (STAGES - 1)
`define LINE_STAGES STAGES
`endif

  if (`LINE_STAGES != STAGES || `LAST >= STAGES) begin : g_parts
    $error("dly_spacing: the parts do not match the %0d stages of the line", STAGES);
  end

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

  // power-up reset and the cycle before
  logic clear;
  logic started;
  logic clear_before;
  logic [9:0] lat_before;

  assign clear = rst || !run;

  initial begin
    started = 1'b0;
    clear_before = 1'b1;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    clear_before <= clear;
    lat_before <= line_lat;
  end

  // markers that enter and leave the line
  logic       put_valid;
  logic       put_tstart;
  logic [5:0] gap_in;
  logic [5:0] gap_out;

  assign put_valid = dut.put_valid;
  assign put_tstart = dut.put_tstart;

  initial begin
    gap_in = FAR;
    gap_out = FAR;
  end

  always_ff @(posedge clk) begin
    gap_in <= clear ? FAR : next_gap(put_valid, put_tstart, gap_in);
    gap_out <= clear ? FAR : next_gap(line_valid, line_tstart, gap_out);
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Take the latency as the register file gives it: in range, and changed
  // only at an edge that clears the line.
  always_comb begin
    if (started) begin
      assume (line_lat >= 10'(D_MIN - IO_LAT) && line_lat <= 10'(D_MAX - IO_LAT));
    end
    if (started && !clear_before) begin
      assume (line_lat == lat_before);
    end
  end

  // spacing of the markers that enter
  always_comb begin
    if (put_tstart) begin
      assume (put_valid && gap_in == FAR);
    end
  end

  // Leave the invariants out with GOAL_ONLY, so that a mutant fails on the
  // goal itself.
`ifndef GOAL_ONLY

  // Label every stage with the gap after its word, or after the newest word
  // below it. Stages above the entry take the label of the entry stage.
  logic [STAGES-1:0]      pipe_valid;
  logic [STAGES-1:0]      pipe_tstart;
  logic [STAGES-1:0]      entry;
  logic [STAGES-1:0]      in_line;
  logic [STAGES-1:0][5:0] label;
  logic [5:0]             fresh;
  logic [8:0]             entry_index;

  assign pipe_valid = dut.pipe_valid;
  assign pipe_tstart = dut.pipe_tstart;
  assign entry = dut.entry;
  assign entry_index = line_lat[8:0] - 9'(MARK_LAG + 1);
  assign fresh = next_gap(put_valid, put_tstart, label[STAGES-1]);

  always_comb begin
    in_line[STAGES-1] = entry[STAGES-1];
    for (int s = STAGES - 2; s >= 0; s--) begin
      in_line[s] = in_line[s + 1] | entry[s];
    end
  end

  initial begin
    for (int s = 0; s < STAGES; s++) begin
      label[s] = FAR;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (clear) begin
        label[s] <= FAR;
      end else if (s + 1 < STAGES && in_line[s + 1]) begin
        label[s] <= label[s + 1];
      end else begin
        label[s] <= fresh;
      end
    end
  end

  // invariant of each stage against the stage below it
  logic [STAGES-1:0] holds;
  logic [5:0]        below [STAGES];

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      below[s] = s == 0 ? gap_out : label[s == 0 ? 0 : s - 1];
      holds[s] = label[s] == next_gap(pipe_valid[s], pipe_tstart[s], below[s]);
      if (pipe_tstart[s]) begin
        holds[s] &= pipe_valid[s] && below[s] == FAR;
      end
      if (clear_before) begin
        holds[s] &= !pipe_valid[s] && !pipe_tstart[s] && label[s] == FAR;
      end else if (!in_line[s]) begin
        holds[s] &= !pipe_valid[s] && !pipe_tstart[s] && label[s] == gap_in;
      end
    end
  end

  // the whole line
  always_comb begin
    if (started) begin
      assert (gap_in == label[STAGES-1]);
      if (clear_before) begin
        assert (gap_in == FAR && gap_out == FAR && dut.g_lag.valid_pipe == '0);
      end else begin
        assert (dut.entry_low == 8'd1 << entry_index[2:0]);
        assert (dut.entry_mid == 8'd1 << entry_index[5:3]);
        assert (dut.entry_top == 8'd1 << entry_index[8:6]);
      end
    end
  end

  // Prove the stages from FIRST to LAST. Every part assumes that the stage
  // above it held in the cycle before, so the parts together cover the line.
  logic held;

  initial held = 1'b1;

  always_ff @(posedge clk) begin
    held <= !started || `LAST + 1 >= STAGES || holds[(`LAST + 1) % STAGES];
  end

  always_comb begin
    if (started) begin
      for (int s = `FIRST; s <= `LAST; s++) begin
        assert (holds[s]);
      end
      assume (held);
    end
  end

`endif

  // spacing of the markers that leave
  generate
    if (`FIRST == 0) begin : g_out
      always_comb begin
        if (started && !clear && line_tstart) begin
          assert (line_valid && gap_out == FAR);
        end
      end
    end
  endgenerate

endmodule
