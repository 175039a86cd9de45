// Loop behind two clock gates
module track_pair
  import acq_pkg::*;
(
  input  logic            next_rst,
  input  logic            next_valid,
  input  logic [T*32-1:0] next_lanes,
  input  logic            next_start,
  input  logic [127:0]    next_m0,
  input  logic [31:0]     next_f0,
  input  logic            next_train,
  input  logic [5:0]      next_j,
  input  logic [3:0]      next_p,
  input  logic            next_run,
  input  logic [11:0]     next_gains,
  input  logic            next_extra_a,
  input  logic            next_extra_b
);

  logic clk;

  clock_phase u_phase (
    .clk (clk)
  );

  // hold the inputs for a whole cycle
  logic            rst;
  logic            trk_valid;
  logic [T*32-1:0] trk_lanes;
  logic            trk_start;
  logic [127:0]    trk_m0;
  logic [31:0]     trk_f0;
  logic            trk_train;
  logic [5:0]      trk_j;
  logic [3:0]      trk_p;
  logic            trk_run;
  logic [11:0]     gains;
  logic            extra_a;
  logic            extra_b;

  always_ff @(posedge clk) begin
    rst <= next_rst;
    trk_valid <= next_valid;
    trk_lanes <= next_lanes;
    trk_start <= next_start;
    trk_m0 <= next_m0;
    trk_f0 <= next_f0;
    trk_train <= next_train;
    trk_j <= next_j;
    trk_p <= next_p;
    trk_run <= next_run;
    gains <= next_gains;
    extra_a <= next_extra_a;
    extra_b <= next_extra_b;
  end

  // Each gate passes every edge with a reset, a run or a start. The extra
  // enables stand for flush_window and its inverse, and for any other choice
  // of idle edges.
  logic clk_a;
  logic clk_b;

  clock_gate u_cg_a (
    .clk     (clk),
    .en      (rst | trk_run | trk_start | extra_a),
    .test_en (1'b0),
    .gclk    (clk_a)
  );

  clock_gate u_cg_b (
    .clk     (clk),
    .en      (rst | trk_run | trk_start | extra_b),
    .test_en (1'b0),
    .gclk    (clk_b)
  );

  // the bad case builds both copies from a mutant
`ifdef TRACK_MUTANT
`define TRACK acq_track_mutant
`else
`define TRACK acq_track
`endif

  logic [127:0] m_a;
  logic [127:0] m_b;
  logic [31:0]  f_a;
  logic [31:0]  f_b;
  logic [15:0]  phase_a;
  logic [15:0]  phase_b;
  logic [23:0]  integ_a;
  logic [23:0]  integ_b;

  `TRACK a (
    .clk       (clk_a),
    .rst       (rst),
    .trk_valid (trk_valid),
    .trk_lanes (trk_lanes),
    .trk_start (trk_start),
    .trk_m0    (trk_m0),
    .trk_f0    (trk_f0),
    .trk_train (trk_train),
    .trk_j     (trk_j),
    .trk_p     (trk_p),
    .trk_run   (trk_run),
    .mu_rot    (gains[3:0]),
    .mu_phase  (gains[7:4]),
    .mu_freq   (gains[11:8]),
    .trk_m     (m_a),
    .trk_f     (f_a),
    .trk_phase (phase_a),
    .trk_integ (integ_a)
  );

  `TRACK b (
    .clk       (clk_b),
    .rst       (rst),
    .trk_valid (trk_valid),
    .trk_lanes (trk_lanes),
    .trk_start (trk_start),
    .trk_m0    (trk_m0),
    .trk_f0    (trk_f0),
    .trk_train (trk_train),
    .trk_j     (trk_j),
    .trk_p     (trk_p),
    .trk_run   (trk_run),
    .mu_rot    (gains[3:0]),
    .mu_phase  (gains[7:4]),
    .mu_freq   (gains[11:8]),
    .trk_m     (m_b),
    .trk_f     (f_b),
    .trk_phase (phase_b),
    .trk_integ (integ_b)
  );

`define SAME(name) (a.name == b.name)

  // The products and the word terms are cut in both copies, since the
  // solver cannot compare two copies of a multiplier or an adder tree in
  // time. Each cut output then takes any value, the same in both copies
  // whenever the inputs are the same, as two copies of one circuit do.
`define SAME_PRODUCT(name) \
  if (`SAME(name.x) && `SAME(name.y) && `SAME(name.negate)) begin \
    assume (`SAME(name.sum) && `SAME(name.carry)); \
  end

  always_comb begin
    if (`SAME(u_terms.train) && `SAME(u_terms.neg_re) && `SAME(u_terms.neg_im) && `SAME(u_terms.y_active)
        && `SAME(u_terms.x_double) && `SAME(u_terms.k_mask) && `SAME(u_terms.v_xr) && `SAME(u_terms.v_xi)
        && `SAME(u_terms.v_yr) && `SAME(u_terms.v_yi)) begin
      assume (`SAME(u_terms.gamma) && `SAME(u_terms.eta) && `SAME(u_terms.kappa_re) && `SAME(u_terms.kappa_im)
              && `SAME(u_terms.quad));
    end
    if (`SAME(blk_i) && `SAME(blk_q) && `SAME(prev_i) && `SAME(prev_q)) begin
      assume (`SAME(cross_now) && `SAME(dot_now));
    end
    if (`SAME(turned_value) && `SAME(turned_rest) && `SAME(turned_ahead)) begin
      assume (`SAME(raw_sum));
    end
    if (`SAME(held)) begin
      assume (`SAME(predict_product));
    end
    `SAME_PRODUCT(u_turned)
    `SAME_PRODUCT(u_upd_re_top)
    `SAME_PRODUCT(u_upd_re_bottom)
    `SAME_PRODUCT(u_upd_im_top)
    `SAME_PRODUCT(u_upd_im_bottom)
  end

  for (genvar lane = 0; lane < T; lane++) begin : g_lane_products
    always_comb begin
      `SAME_PRODUCT(g_lane[lane].u_lane.u_rot_xr)
      `SAME_PRODUCT(g_lane[lane].u_lane.u_rot_xi)
      `SAME_PRODUCT(g_lane[lane].u_lane.u_rot_yr)
      `SAME_PRODUCT(g_lane[lane].u_lane.u_rot_yi)
    end

    for (genvar row = 0; row < 2; row++) begin : g_row_products
      always_comb begin
        `SAME_PRODUCT(g_lane[lane].u_lane.g_row[row].u_re_a)
        `SAME_PRODUCT(g_lane[lane].u_lane.g_row[row].u_re_b)
        `SAME_PRODUCT(g_lane[lane].u_lane.g_row[row].u_im_a)
        `SAME_PRODUCT(g_lane[lane].u_lane.g_row[row].u_im_b)
      end
    end
  end

  // cycle history
  logic started;
  logic rst_before;
  logic run_before;
  logic synced;

  initial begin
    started = 1'b0;
    rst_before = 1'b0;
    run_before = 1'b0;
    synced = 1'b0;
  end

  // synced: every loop edge since the last reset or start had trk_run at 1
  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_before <= rst;
    run_before <= trk_run;
    synced <= rst | trk_start | (synced & trk_run);
  end

  // The first edge is a reset. A run of the loop begins with a start or
  // follows a reset, which track_reads proves at the top level.
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (started && trk_run && !trk_start) begin
      assume (run_before || rst_before);
    end
  end

  // what the rest of the design reads
  always_comb begin
    if (started) begin
      assert (m_a == m_b);
      assert (phase_a == phase_b);
      assert (integ_a == integ_b);
      if (run_before) begin
        assert (f_a == f_b);
      end
    end
  end

  // invariants for the induction
  always_comb begin
    if (started) begin
      assert (`SAME(theta) && `SAME(f_base) && `SAME(acc_first));
      assert (`SAME(turn_history) && `SAME(blocks) && `SAME(acc_train));
      if (trk_run && !trk_start && !rst) begin
        assert (synced);
      end
    end
    if (started && synced) begin
      // loop state and flags
      assert (`SAME(freq) && `SAME(f12));
      assert (`SAME(stage_valid) && `SAME(word_valid));
      assert (`SAME(count) && `SAME(done));
      assert (`SAME(acc_gamma) && `SAME(acc_eta) && `SAME(acc_kappa_re) && `SAME(acc_kappa_im) && `SAME(acc_quad));
      assert (`SAME(acc_spread) && `SAME(far_held) && `SAME(far_down));
      assert (`SAME(scale_valid) && `SAME(gen_valid) && `SAME(token));
      assert (`SAME(operand_valid) && `SAME(rows_valid));

      // word pipeline, stage by stage
      for (int n = 0; n < 3; n++) begin
        if (a.stage_valid[n]) begin
          assert (`SAME(stage_train[n]) && `SAME(stage_neg_re[n]) && `SAME(stage_neg_im[n]) && `SAME(stage_half_b[n]));
          assert (`SAME(stage_turn[n]) && `SAME(stage_freq[n]));
        end
      end
      if (a.stage_valid[0]) begin
        assert (`SAME(g_lane[0].u_lane.in_xr) && `SAME(g_lane[0].u_lane.in_xi));
        assert (`SAME(g_lane[0].u_lane.in_yr) && `SAME(g_lane[0].u_lane.in_yi));
        assert (`SAME(g_lane[0].u_lane.phase_cos) && `SAME(g_lane[0].u_lane.phase_sin));
        assert (`SAME(g_lane[1].u_lane.in_xr) && `SAME(g_lane[1].u_lane.in_xi));
        assert (`SAME(g_lane[1].u_lane.in_yr) && `SAME(g_lane[1].u_lane.in_yi));
        assert (`SAME(g_lane[1].u_lane.phase_cos) && `SAME(g_lane[1].u_lane.phase_sin));
      end
      if (a.stage_valid[1]) begin
        assert (`SAME(g_lane[0].u_lane.rot) && `SAME(g_lane[1].u_lane.rot));
      end
      if (a.stage_valid[2]) begin
        assert (`SAME(g_lane[0].u_lane.half_sum_q) && `SAME(g_lane[0].u_lane.half_carry_q));
        assert (`SAME(g_lane[1].u_lane.half_sum_q) && `SAME(g_lane[1].u_lane.half_carry_q));
      end
      if (a.stage_valid[3]) begin
        assert (`SAME(v_xr) && `SAME(v_xi) && `SAME(v_yr) && `SAME(v_yi));
        assert (`SAME(term_train) && `SAME(term_neg_re) && `SAME(term_neg_im));
        assert (`SAME(term_y_active) && `SAME(term_x_double) && `SAME(term_k_mask) && `SAME(term_turn));
        assert (`SAME(term_freq));
      end
      if (a.word_valid) begin
        assert (`SAME(word_gamma) && `SAME(word_eta) && `SAME(word_kappa_re) && `SAME(word_kappa_im) && `SAME(word_quad));
        assert (`SAME(word_train) && `SAME(word_turn) && `SAME(word_freq));
      end

      // update generator and matrix engine
      if (a.scale_valid) begin
        assert (`SAME(scaled_a) && `SAME(scaled_b) && `SAME(scaled_cr) && `SAME(scaled_ci));
        assert (`SAME(phase_step) && `SAME(freq_step) && `SAME(scale_enable));
      end

      // training step and frequency detector
      assert (`SAME(acc_turn) && `SAME(pending) && `SAME(predict_raw) && `SAME(predict));
      assert (`SAME(prev_valid) && `SAME(detect_valid) && `SAME(turned_valid) && `SAME(raw_valid));
      if (a.prev_valid) begin
        assert (`SAME(prev_i) && `SAME(prev_q));
      end
      if (a.detect_valid) begin
        assert (`SAME(detect_cross) && `SAME(detect_dot) && `SAME(detect_cos) && `SAME(detect_sin));
        assert (`SAME(detect_rest) && `SAME(detect_first) && `SAME(detect_quarter) && `SAME(detect_shift));
      end
      if (a.turned_valid) begin
        assert (`SAME(turned_value) && `SAME(turned_rest) && `SAME(turned_ahead) && `SAME(turned_shift));
      end
      if (a.raw_valid) begin
        assert (`SAME(fll_raw) && `SAME(raw_shift));
      end
      if (a.gen_valid || a.token != 3'd0) begin
        assert (`SAME(gen_a) && `SAME(gen_b) && `SAME(gen_cr) && `SAME(gen_ci) && `SAME(gen_enable));
      end
      if (a.operand_valid) begin
        assert (`SAME(operand_index) && `SAME(operand_enable));
        assert (`SAME(operand_g0_re) && `SAME(operand_g0_im) && `SAME(operand_g1_re) && `SAME(operand_g1_im));
        assert (`SAME(operand_top_re) && `SAME(operand_top_im) && `SAME(operand_bottom_re) && `SAME(operand_bottom_im));
        assert (`SAME(negate_re) && `SAME(negate_im));
      end
      if (a.rows_valid) begin
        assert (`SAME(rows_index) && `SAME(rows_enable) && `SAME(rows_sum) && `SAME(rows_carry) && `SAME(rows_entry));
      end
    end
  end

endmodule
