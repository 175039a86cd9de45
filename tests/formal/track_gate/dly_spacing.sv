// Markers through the delay line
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
  input  logic         bist_wbit,
  input  logic         rec_push,
  input  logic         rec_fill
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

  // Records and solutions as input_spacing gives them. A record is pushed
  // while none waits for its tstart to enter and the last one has its
  // solution, and every tstart that enters has its record. The solution
  // comes at most FILL_AGE edges after the last training word of its burst
  // entered, and before the next last training word enters.
  localparam logic [8:0] FILL_AGE = 9'd100;

  logic       unfilled;
  logic [9:0] behind_in;
  logic [9:0] behind;
  logic [9:0] order_in;
  logic [9:0] order_out;
  logic       field_end;
  logic       waiting;
  logic [8:0] age;

  assign field_end = put_valid && !put_tstart && gap_in == FAR - 6'd2;

  initial begin
    unfilled = 1'b0;
    behind_in = 10'd0;
    behind = 10'd0;
    order_in = 10'd0;
    order_out = 10'd0;
    waiting = 1'b0;
  end

  always_ff @(posedge clk) begin
    unfilled <= !clear && (rec_push || (unfilled && !rec_fill));
    behind_in <= clear ? 10'd0 : behind_in + 10'(rec_push) - 10'(put_tstart);
    behind <= clear ? 10'd0 : behind + 10'(rec_push) - 10'(line_tstart);
    order_in <= clear ? 10'd0 : order_in + 10'(put_tstart);
    order_out <= clear ? 10'd0 : order_out + 10'(line_tstart);
    waiting <= !clear && !rec_fill && (waiting || (field_end && unfilled));
    age <= waiting ? age + 9'd1 : 9'd0;
  end

  always_comb begin
    if (started && rec_push) begin
      assume (behind_in == 10'd0 && !unfilled);
    end
    if (started && put_tstart) begin
      assume (behind_in == 10'd1);
    end
    if (started && field_end) begin
      assume (!waiting);
    end
    if (started && waiting) begin
      assume (age <= FILL_AGE);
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
  logic [STAGES-1:0][9:0] order;
  logic [STAGES-1:0]      due;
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

  // Give every stage the count of tstarts up to its word, and mark the last
  // training word of a burst whose solution had not come when it entered.
  initial begin
    for (int s = 0; s < STAGES; s++) begin
      label[s] = FAR;
      order[s] = 10'd0;
      due[s] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (clear) begin
        label[s] <= FAR;
        order[s] <= 10'd0;
        due[s] <= 1'b0;
      end else if (s + 1 < STAGES && in_line[s + 1]) begin
        label[s] <= label[s + 1];
        order[s] <= order[s + 1];
        due[s] <= due[s + 1] && !rec_fill;
      end else begin
        label[s] <= fresh;
        order[s] <= order_in + 10'(put_tstart);
        due[s] <= entry[s] && field_end && unfilled && !rec_fill;
      end
    end
  end

  // Invariant of each stage against the stage below it. Each stage holds
  // one word, so the tstarts above a stage are fewer than the stages above
  // it and their count never wraps.
  logic [STAGES-1:0] holds;
  logic [5:0]        below [STAGES];
  logic [9:0]        order_below [STAGES];
  logic [9:0]        above [STAGES];
  logic [9:0]        ahead_all;

  assign ahead_all = order_in - order_out;

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      below[s] = s == 0 ? gap_out : label[s == 0 ? 0 : s - 1];
      order_below[s] = s == 0 ? order_out : order[s == 0 ? 0 : s - 1];
      above[s] = order_in - order[s];
      holds[s] = label[s] == next_gap(pipe_valid[s], pipe_tstart[s], below[s]);
      holds[s] &= order[s] == order_below[s] + 10'(pipe_tstart[s]) && above[s] <= 10'(STAGES - s);
      if (pipe_tstart[s]) begin
        holds[s] &= pipe_valid[s] && below[s] == FAR;
      end
      if (pipe_valid[s] && !pipe_tstart[s] && below[s] == FAR - 6'd2 && above[s] == 10'd0 && behind_in == 10'd0 && unfilled) begin
        holds[s] &= due[s];
      end
      if (due[s]) begin
        holds[s] &= waiting && age == entry_index - 9'(s);
      end
      if (clear_before) begin
        holds[s] &= !pipe_valid[s] && !pipe_tstart[s] && label[s] == FAR && order[s] == 10'd0 && !due[s];
      end else if (!in_line[s]) begin
        holds[s] &= !pipe_valid[s] && !pipe_tstart[s] && label[s] == gap_in && order[s] == order_in && !due[s];
      end
    end
  end

  // the whole line
  always_comb begin
    if (started) begin
      assert (gap_in == label[STAGES-1] && order_in == order[STAGES-1]);
      assert (behind == behind_in + ahead_all && behind_in <= 10'd1);
      if (clear_before) begin
        assert (gap_in == FAR && gap_out == FAR && dut.g_lag.valid_pipe == '0);
        assert (order_in == 10'd0 && order_out == 10'd0 && behind_in == 10'd0 && !unfilled && !waiting);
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
          assert (line_valid && gap_out == FAR && behind != 10'd0);
        end
        if (started && !clear && line_valid && !line_tstart && gap_out == FAR - 6'd2) begin
          assert (behind != 10'd0 || !unfilled);
        end
      end
    end
  endgenerate

endmodule
