// Training fields at the line output
module line_spacing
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

  localparam int STAGES = D_MAX - IO_LAT - MARK_LAG;
  localparam logic [6:0] FAR = 7'd127;
  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_TRAIN = 3'd5;

  // label of a word after the one before it: 1 for a tstart, else one more
  function automatic logic [6:0] next_label(input logic valid, input logic tstart, input logic [6:0] previous);
    if (tstart) begin
      return 7'd1;
    end else if (valid && previous != FAR) begin
      return previous + 7'd1;
    end else begin
      return previous;
    end
  endfunction

  // delay line and its neighbours
  logic [STAGES-1:0] pipe_valid;
  logic [STAGES-1:0] pipe_tstart;
  logic [STAGES-1:0] entry;
  logic              clear;
  logic              put_valid;
  logic              put_tstart;
  logic [8:0]        entry_index;

  assign pipe_valid = original.u_dly.pipe_valid;
  assign pipe_tstart = original.u_dly.pipe_tstart;
  assign entry = original.u_dly.entry;
  assign clear = original.u_dly.clear;
  assign put_valid = original.u_dly.put_valid;
  assign put_tstart = original.u_dly.put_tstart;
  assign entry_index = original.line_lat[8:0] - 9'(MARK_LAG + 1);

  // Label every stage of the line with the training index of its word, or of
  // the last word below it. Words outside a training field count on to FAR.
  // The stages above the entry hold the label of the entry stage, so that the
  // top stage always holds the label of the newest word in the line.
  logic [STAGES-1:0][6:0] label;
  logic [6:0]             label_out;
  logic [6:0]             fresh;
  logic [STAGES-1:0]      in_line;

  assign fresh = next_label(put_valid, put_tstart, label[STAGES-1]);

  always_comb begin
    in_line[STAGES-1] = entry[STAGES-1];
    for (int s = STAGES - 2; s >= 0; s--) begin
      in_line[s] = in_line[s + 1] | entry[s];
    end
  end

  initial begin
    label_out = FAR;
    for (int s = 0; s < STAGES; s++) begin
      label[s] = FAR;
    end
  end

  always_ff @(posedge original.clk_dly) begin
    if (clear) begin
      label_out <= FAR;
      for (int s = 0; s < STAGES; s++) begin
        label[s] <= FAR;
      end
    end else begin
      label_out <= label[0];
      for (int s = 0; s < STAGES; s++) begin
        if (s + 1 < STAGES && in_line[s + 1]) begin
          label[s] <= label[s + 1];
        end else begin
          label[s] <= fresh;
        end
      end
    end
  end

  // label of the newest word that has passed the correlator
  logic [6:0] newest;
  logic       training_in;
  logic [6:0] index_in;

  assign newest = next_label(original.u_dly.mark_valid, original.est_first, label[STAGES-1]);
  assign training_in = original.u_burst_in.state == S_TRAIN;
  assign index_in = original.u_burst_in.index;

  // output sequencer
  logic active;
  logic training;
  logic [5:0] index_out;

  assign active = original.u_burst_out.active;
  assign training = original.u_burst_out.training;
  assign index_out = original.u_burst_out.index;

  // A tstart never reaches the output sequencer while a burst is in training.
  always_comb begin
    if (started && original.u_burst_out.tstart) begin
      assert (!(active && training));
    end
  end

  // engine disabled: every unit on the way is clear
  always_comb begin
    if (started && !original.run_history[0]) begin
      assert (pipe_valid == '0 && pipe_tstart == '0 && label_out == FAR);
      for (int s = 0; s < STAGES; s++) begin
        assert (label[s] == FAR);
      end
      assert (original.u_dly.g_lag.valid_pipe == '0 && original.u_corr.valid_pipe == '0 && !original.cor_valid);
      assert (!original.est_first && original.u_burst_in.state == S_IDLE && !active);
    end
  end

  // input side
  always_comb begin
    if (started) begin
      assert (original.line_lat >= 10'(D_MIN - IO_LAT) && original.line_lat <= 10'(D_MAX - IO_LAT));
      if (original.run_history[0]) begin
        assert (original.u_dly.entry_low == 8'd1 << entry_index[2:0]);
        assert (original.u_dly.entry_mid == 8'd1 << entry_index[5:3]);
        assert (original.u_dly.entry_top == 8'd1 << entry_index[8:6]);
      end
      assert (original.u_dly.g_lag.valid_pipe[3:0] == original.u_corr.valid_pipe);
      assert (original.u_dly.g_lag.valid_pipe[4] == original.cor_valid);
      if (original.est_first) begin
        assert (original.u_dly.mark_valid && training_in && index_in == 7'd2 && label[STAGES-1] >= 7'd64);
      end
      if (training_in) begin
        assert (index_in >= 7'd1 && index_in <= (original.rec_phase == 4'd11 ? 7'd65 : 7'd64));
      end
      if (training_in && index_in >= 7'd2) begin
        assert (newest == index_in - 7'd1);
      end else begin
        assert (newest >= 7'd64);
      end
    end
  end

  // the line, stage by stage
  always_comb begin
    if (started) begin
      assert (label[0] == next_label(pipe_valid[0], pipe_tstart[0], label_out));
      if (pipe_tstart[0]) begin
        assert (pipe_valid[0] && label_out >= 7'd64);
      end
      for (int s = 1; s < STAGES; s++) begin
        assert (label[s] == next_label(pipe_valid[s], pipe_tstart[s], label[s - 1]));
        if (pipe_tstart[s]) begin
          assert (pipe_valid[s] && label[s - 1] >= 7'd64);
        end
        if (!in_line[s]) begin
          assert (!pipe_valid[s] && !pipe_tstart[s] && label[s] == label[STAGES-1]);
        end
      end
    end
  end

  // output side
  always_comb begin
    if (started && active && training) begin
      assert (label_out >= 7'd1 && label_out <= 7'd62 && 7'(index_out) == label_out + 7'd1);
    end
  end

endmodule
