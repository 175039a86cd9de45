// Tracking loop

module acq_track
  import acq_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              trk_valid,
  input  logic [T*32-1:0]   trk_lanes,
  input  logic              trk_start,
  input  logic [127:0]      trk_m0,
  input  logic [31:0]       trk_f0,
  input  logic              trk_train,
  input  logic [5:0]        trk_j,
  input  logic [3:0]        trk_p,
  input  logic              trk_run,
  input  logic [3:0]        mu_rot,
  input  logic [3:0]        mu_phase,
  input  logic [3:0]        mu_freq,
  output logic [127:0]      trk_m,
  output logic [31:0]       trk_f,
  output logic [15:0]       trk_phase,
  output logic [23:0]       trk_integ
);

  localparam int BLOCK = 4;
  localparam int ACC_W = 20;
  localparam int Q_W = 13;
  localparam int GEN_W = 10;
  localparam int GEN_MAX = 511;
  localparam int SCALED_W = ACC_W + 3;
  localparam int Q_FAR = BLOCK * T * 128;
  localparam int MAX_AGE = 8;
  localparam int DEPTH = 4;
  localparam int UPD_W = 20;
  localparam int BLK_W = 8;
  localparam int TURN_W = 12;
  localparam int SUM_W = TURN_W + 2;
  localparam int PRED_W = 22;
  localparam int FREQ_LOW = 10;
  localparam int FREQ_W = 17;
  localparam int SPREAD_W = FREQ_W + 2;
  localparam int PHASOR_W = 2 * BLK_W + 1;
  localparam int TURNED_W = PHASOR_W + 9;
  localparam int RAW_W = TURNED_W + 8;

  // loop state
  logic [127:0]              m_state;
  logic [31:0]               theta;
  logic [31:0]               freq;
  logic [31:0]               f_base;
  logic [31:0]               f12;
  logic signed [23:0]        integ;
  logic [79:0]               m_lane;

  // word pipeline
  logic                      live;
  logic                      take;
  logic                      advance;
  logic [FREQ_W-1:0]         freq_slice;
  logic [T-1:0]              ref_neg_re;
  logic [T-1:0]              ref_neg_im;
  logic [T-1:0]              ref_half_b;
  logic [DEPTH-1:0]          stage_valid;
  logic [DEPTH-2:0]          stage_train;
  logic [T-1:0]              stage_neg_re [DEPTH-1];
  logic [T-1:0]              stage_neg_im [DEPTH-1];
  logic [T-1:0]              stage_half_b [DEPTH-1];
  logic [T-1:0]              term_train;
  logic [T-1:0]              term_neg_re;
  logic [T-1:0]              term_neg_im;
  logic [2*T-1:0]            term_y_active;
  logic [2*T-1:0]            term_x_double;
  logic [T-1:0]              term_k_mask;
  logic [T*12-1:0]           v_xr;
  logic [T*12-1:0]           v_xi;
  logic [T*12-1:0]           v_yr;
  logic [T*12-1:0]           v_yi;
  logic signed [ACC_W-1:0]   sum_gamma;
  logic signed [ACC_W-1:0]   sum_eta;
  logic signed [ACC_W-1:0]   sum_kappa_re;
  logic signed [ACC_W-1:0]   sum_kappa_im;
  logic signed [ACC_W-1:0]   sum_quad;
  logic [7:0]                turn_history [4];
  logic [7:0]                turn_index;
  logic [TURN_W-1:0]         turn_in;
  logic [TURN_W-1:0]         turn_in_run;
  logic [TURN_W-1:0]         turn_in_start;
  logic [TURN_W-1:0]         stage_turn [DEPTH-1];
  logic [TURN_W-1:0]         term_turn;
  logic [FREQ_W-1:0]         stage_freq [DEPTH-1];
  logic [FREQ_W-1:0]         term_freq;

  // block accumulator
  logic                      word_valid;
  logic signed [ACC_W-1:0]   word_gamma;
  logic signed [ACC_W-1:0]   word_eta;
  logic signed [ACC_W-1:0]   word_kappa_re;
  logic signed [ACC_W-1:0]   word_kappa_im;
  logic signed [ACC_W-1:0]   word_quad;
  logic signed [ACC_W-1:0]   acc_gamma;
  logic signed [ACC_W-1:0]   acc_eta;
  logic signed [ACC_W-1:0]   acc_kappa_re;
  logic signed [ACC_W-1:0]   acc_kappa_im;
  logic signed [ACC_W-1:0]   acc_quad;
  logic signed [ACC_W-1:0]   base_gamma;
  logic signed [ACC_W-1:0]   base_eta;
  logic signed [ACC_W-1:0]   base_kappa_re;
  logic signed [ACC_W-1:0]   base_kappa_im;
  logic signed [ACC_W-1:0]   base_quad;
  logic [1:0]                count;
  logic                      done;
  logic                      word_train;
  logic signed [TURN_W-1:0]  word_turn;
  logic signed [SUM_W-1:0]   base_turn;
  logic signed [SUM_W-1:0]   acc_turn;
  logic [FREQ_W-1:0]         word_freq;
  logic [FREQ_W-1:0]         acc_first;
  logic signed [SPREAD_W-1:0] base_spread;
  logic signed [SPREAD_W-1:0] acc_spread;
  logic                      acc_train;

  // update generator
  logic                      far;
  logic                      far_held;
  logic                      far_down;
  logic signed [Q_W-1:0]     q_eff;
  logic [4:0]                shift_rot;
  logic [4:0]                shift_gain;
  logic                      scale_valid;
  logic signed [SCALED_W-1:0] scaled_a;
  logic signed [SCALED_W-1:0] scaled_b;
  logic signed [SCALED_W-1:0] scaled_cr;
  logic signed [SCALED_W-1:0] scaled_ci;
  logic                      scale_enable;
  logic                      gen_valid;
  logic signed [GEN_W-1:0]   gen_a;
  logic signed [GEN_W-1:0]   gen_b;
  logic signed [GEN_W-1:0]   gen_cr;
  logic signed [GEN_W-1:0]   gen_ci;
  logic [31:0]               phase_step;
  logic signed [24:0]        freq_step;
  logic                      gen_enable;
  logic [2:0]                token;

  // training step and frequency detector
  logic signed [PRED_W-1:0]  q_in;
  logic signed [PRED_W-1:0]  q_aided;
  logic signed [Q_W-1:0]     q_step;
  logic signed [Q_W-1:0]     pending [2];
  logic signed [Q_W:0]       held;
  logic signed [PRED_W-1:0]  predict_product;
  logic signed [PRED_W-1:0]  predict_raw;
  logic signed [PRED_W-1:0]  predict;
  logic signed [BLK_W-1:0]   blk_i;
  logic signed [BLK_W-1:0]   blk_q;
  logic signed [BLK_W-1:0]   prev_i;
  logic signed [BLK_W-1:0]   prev_q;
  logic                      prev_valid;
  logic [6:0]                blocks;
  logic [2:0]                gear;
  logic [7:0]                turn_bin;
  logic [5:0]                turn_low;
  logic signed [7:0]         turn_cos;
  logic signed [7:0]         turn_sin;
  logic [PHASOR_W-1:0]       cross_now;
  logic [PHASOR_W-1:0]       dot_now;
  logic                      detect_valid;
  logic signed [PHASOR_W-1:0] detect_cross;
  logic signed [PHASOR_W-1:0] detect_dot;
  logic signed [7:0]         detect_cos;
  logic signed [7:0]         detect_sin;
  logic signed [6:0]         detect_rest;
  logic [FREQ_W-1:0]         detect_first;
  logic signed [SPREAD_W-1:0] detect_quarter;
  logic [2:0]                detect_shift;
  logic [TURNED_W-1:0]       turned_now;
  logic [TURNED_W-1:0]       unused_turned;
  logic                      turned_valid;
  logic signed [6:0]         turned_rest;
  logic signed [SPREAD_W-1:0] turned_ahead;
  logic [2:0]                turned_shift;
  logic signed [TURNED_W-1:0] turned_value;
  logic signed [RAW_W-1:0]   raw_value;
  logic signed [RAW_W-1:0]   raw_sum;
  logic signed [RAW_W-4:0]   raw_now;
  logic [2:0]                unused_raw;
  logic                      raw_valid;
  logic signed [31:0]        fll_raw;
  logic [2:0]                raw_shift;

  // phase and frequency corrections
  logic [31:0]               phase_add;
  logic [31:0]               theta_held;
  logic [31:0]               theta_moved;
  logic signed [25:0]        integ_sum;
  logic                      integ_over;
  logic signed [23:0]        integ_next;
  logic [31:0]               f12_start;

  // matrix update engine
  logic                      issue;
  logic                      issue_row;
  logic                      issue_col;
  logic                      operand_valid;
  logic [1:0]                operand_index;
  logic                      operand_enable;
  logic [9:0]                operand_g0_re;
  logic [9:0]                operand_g0_im;
  logic [9:0]                operand_g1_re;
  logic [9:0]                operand_g1_im;
  logic [7:0]                operand_top_re;
  logic [7:0]                operand_top_im;
  logic [7:0]                operand_bottom_re;
  logic [7:0]                operand_bottom_im;
  logic [3:0]                negate_re;
  logic [3:0]                negate_im;
  logic [UPD_W-1:0]          part_sum [4];
  logic [UPD_W-1:0]          part_carry [4];
  logic                      rows_valid;
  logic [1:0]                rows_index;
  logic [31:0]               m_entry [4];
  logic [127:0]              m_next;
  logic [31:0]               start_entry [4];
  logic                      forward;
  logic [31:0]               kept_entry;
  logic [31:0]               rows_entry;
  logic                      rows_enable;
  logic [UPD_W-1:0]          rows_sum [4];
  logic [UPD_W-1:0]          rows_carry [4];
  logic signed [15:0]        old_re;
  logic signed [15:0]        old_im;
  logic [UPD_W-1:0]          first_re_sum;
  logic [UPD_W-1:0]          first_re_carry;
  logic [UPD_W-1:0]          second_re_sum;
  logic [UPD_W-1:0]          second_re_carry;
  logic [UPD_W-1:0]          third_re_sum;
  logic [UPD_W-1:0]          third_re_carry;
  logic [UPD_W-1:0]          first_im_sum;
  logic [UPD_W-1:0]          first_im_carry;
  logic [UPD_W-1:0]          second_im_sum;
  logic [UPD_W-1:0]          second_im_carry;
  logic [UPD_W-1:0]          third_im_sum;
  logic [UPD_W-1:0]          third_im_carry;
  logic signed [UPD_W-1:0]   total_re;
  logic signed [UPD_W-1:0]   total_im;
  logic signed [17:0]        new_re_sum;
  logic signed [17:0]        new_im_sum;
  logic                      new_re_over;
  logic                      new_im_over;
  logic signed [15:0]        new_re;
  logic signed [15:0]        new_im;

  // latency monitor
  logic [3:0]                scale_age;
  logic [3:0]                gen_age;
  logic [3:0]                token_age [3];
  logic [3:0]                issue_age;
  logic [3:0]                operand_age;
  logic [3:0]                rows_age;

  assign live = trk_run;
  assign take = trk_valid && trk_run;
  assign advance = trk_run && !trk_start;

  // select the state for the word on the input
  assign freq_slice = trk_start ? trk_f0[FREQ_LOW +: FREQ_W] : freq[FREQ_LOW +: FREQ_W];

  // turn of lane 0's derotation over the last four words, less 48 F
  assign turn_index = trk_start ? 8'd0 : theta[31:24];
  assign turn_in_run = {theta[31:24] - turn_history[3], 4'd0} - (freq[26:15] + freq[27:16]);
  assign turn_in_start = {8'd0 - turn_history[3], 4'd0} - (trk_f0[26:15] + trk_f0[27:16]);
  assign turn_in = trk_start ? turn_in_start : turn_in_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < 4; n++) begin
        turn_history[n] <= '0;
      end
    end else if (take) begin
      turn_history[0] <= turn_index;
      for (int n = 1; n < 4; n++) begin
        turn_history[n] <= turn_history[n-1];
      end
    end
  end

  // matrix seen by the lanes, top 10 bits of each part
  for (genvar n = 0; n < 8; n++) begin : g_m_lane
    assign m_lane[10*n +: 10] = m_state[16*n+6 +: 10];
  end

  for (genvar lane = 0; lane < T; lane++) begin : g_lane
    logic [31:0]  lane_freq;
    logic [31:0]  lane_freq_start;
    logic [11:0]  lane_phase;
    logic [10:0]  symbol;

    // Phase of this lane, lane * F past lane 0. Both sums are formed and
    // trk_start selects after them, because it arrives late.
    assign lane_freq = 32'(freq * 32'(lane));
    assign lane_freq_start = 32'(trk_f0 * 32'(lane));
    assign lane_phase = trk_start ? 12'(lane_freq_start >> 20) : theta[31:20] + 12'(lane_freq >> 20);

    // training symbol index k = 12 j + lane - (p + 1)
    assign symbol = 11'({trk_j, 3'b000}) + 11'({trk_j, 2'b00}) + 11'(lane) - 11'(trk_p) - 11'd1;
    assign ref_neg_re[lane] = symbol[1] ^ symbol[0];
    assign ref_neg_im[lane] = symbol[1];
    assign ref_half_b[lane] = signed'(symbol) >= 11'sd384;

    acq_track_lane u_lane (
      .clk    (clk),
      .sample (trk_lanes[32*lane +: 32]),
      .index  (8'(lane_phase >> 4)),
      .matrix (m_lane),
      .out_xr (v_xr[12*lane +: 12]),
      .out_xi (v_xi[12*lane +: 12]),
      .out_yr (v_yr[12*lane +: 12]),
      .out_yi (v_yi[12*lane +: 12])
    );
  end

  acq_track_terms #(.ACC_W(ACC_W)) u_terms (
    .train    (term_train),
    .neg_re   (term_neg_re),
    .neg_im   (term_neg_im),
    .y_active (term_y_active),
    .x_double (term_x_double),
    .k_mask   (term_k_mask),
    .v_xr     (v_xr),
    .v_xi     (v_xi),
    .v_yr     (v_yr),
    .v_yi     (v_yi),
    .gamma    (sum_gamma),
    .eta      (sum_eta),
    .kappa_re (sum_kappa_re),
    .kappa_im (sum_kappa_im),
    .quad     (sum_quad)
  );

  // carry valid and reference beside the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0] & {(DEPTH-1){advance}}, take};
    end
  end

  always_ff @(posedge clk) begin
    stage_train[0] <= trk_train;
    stage_neg_re[0] <= ref_neg_re;
    stage_neg_im[0] <= ref_neg_im;
    stage_half_b[0] <= ref_half_b;
    stage_turn[0] <= turn_in;
    stage_freq[0] <= freq_slice;
    for (int n = 1; n < DEPTH - 1; n++) begin
      stage_turn[n] <= stage_turn[n-1];
      stage_freq[n] <= stage_freq[n-1];
      stage_train[n] <= stage_train[n-1];
      stage_neg_re[n] <= stage_neg_re[n-1];
      stage_neg_im[n] <= stage_neg_im[n-1];
      stage_half_b[n] <= stage_half_b[n-1];
    end
  end

  // Decode the reference of the last stage one cycle early. Every lane gets
  // its own train flag and two copies of each weight flag, so that no select
  // fans out into a buffer tree. Synthesis merges equal flops, so the odd
  // copies take the reset. That changes them only while no word is valid.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < T; lane++) begin
      term_neg_re[lane] <= stage_neg_re[DEPTH-2][lane];
      term_neg_im[lane] <= stage_neg_im[DEPTH-2][lane];
      term_k_mask[lane] <= stage_train[DEPTH-2] && stage_half_b[DEPTH-2][lane];
      term_y_active[2*lane] <= !stage_train[DEPTH-2] || stage_half_b[DEPTH-2][lane];
      term_x_double[2*lane] <= stage_train[DEPTH-2] && !stage_half_b[DEPTH-2][lane];
    end
    term_train[0] <= stage_train[DEPTH-2];
    term_turn <= stage_turn[DEPTH-2];
    term_freq <= stage_freq[DEPTH-2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_train[T-1:1] <= '0;
      for (int lane = 0; lane < T; lane++) begin
        term_y_active[2*lane+1] <= 1'b0;
        term_x_double[2*lane+1] <= 1'b0;
      end
    end else begin
      term_train[T-1:1] <= {(T-1){stage_train[DEPTH-2]}};
      for (int lane = 0; lane < T; lane++) begin
        term_y_active[2*lane+1] <= !stage_train[DEPTH-2] || stage_half_b[DEPTH-2][lane];
        term_x_double[2*lane+1] <= stage_train[DEPTH-2] && !stage_half_b[DEPTH-2][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= stage_valid[DEPTH-1] && advance;
    end
  end

  always_ff @(posedge clk) begin
    word_gamma <= sum_gamma;
    word_eta <= sum_eta;
    word_kappa_re <= sum_kappa_re;
    word_kappa_im <= sum_kappa_im;
    word_quad <= sum_quad;
    word_train <= term_train[0];
    word_turn <= term_turn;
    word_freq <= term_freq;
  end

  // accumulate a block of words
  assign base_gamma = done ? '0 : acc_gamma;
  assign base_eta = done ? '0 : acc_eta;
  assign base_kappa_re = done ? '0 : acc_kappa_re;
  assign base_kappa_im = done ? '0 : acc_kappa_im;
  assign base_quad = done ? '0 : acc_quad;
  assign base_turn = done ? '0 : acc_turn;
  assign base_spread = done ? '0 : acc_spread;

  always_ff @(posedge clk) begin
    if (rst || !advance) begin
      acc_gamma <= '0;
      acc_eta <= '0;
      acc_kappa_re <= '0;
      acc_kappa_im <= '0;
      acc_quad <= '0;
      acc_turn <= '0;
      acc_spread <= '0;
      count <= '0;
      done <= 1'b0;
    end else if (word_valid) begin
      acc_gamma <= base_gamma + word_gamma;
      acc_eta <= base_eta + word_eta;
      acc_kappa_re <= base_kappa_re + word_kappa_re;
      acc_kappa_im <= base_kappa_im + word_kappa_im;
      acc_quad <= base_quad + word_quad;
      acc_turn <= base_turn + SUM_W'(word_turn);
      acc_spread <= count == 2'd0 ? base_spread : base_spread + SPREAD_W'(signed'(FREQ_W'(word_freq - acc_first)));
      count <= count + 2'd1;
      done <= count == 2'(BLOCK - 1);
    end else begin
      acc_gamma <= base_gamma;
      acc_eta <= base_eta;
      acc_kappa_re <= base_kappa_re;
      acc_kappa_im <= base_kappa_im;
      acc_quad <= base_quad;
      acc_turn <= base_turn;
      acc_spread <= base_spread;
      done <= 1'b0;
    end
  end

  // frequency slice of the block's first word
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_first <= '0;
    end else if (advance && word_valid && count == 2'd0) begin
      acc_first <= word_freq;
    end
  end

  // a block is a training block when its last word is
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_train <= 1'b0;
    end else if (word_valid && advance) begin
      acc_train <= word_train;
    end
  end

  // scale an accumulated term ahead of rounding
  function automatic logic signed [SCALED_W-1:0] scale(
    input logic signed [ACC_W-1:0] value,
    input logic [4:0]              shift
  );
    scale = (SCALED_W'(value) <<< 2) >>> shift;
  endfunction

  // round a scaled term to a generator entry and saturate it
  function automatic logic signed [GEN_W-1:0] round_gen(
    input logic signed [SCALED_W-1:0] scaled
  );
    logic signed [SCALED_W-1:0] rounded;
    rounded = (scaled + SCALED_W'(1)) >>> 1;
    if (rounded > SCALED_W'(GEN_MAX)) begin
      round_gen = GEN_W'(GEN_MAX);
    end else if (rounded < -SCALED_W'(GEN_MAX)) begin
      round_gen = GEN_W'(-GEN_MAX);
    end else begin
      round_gen = GEN_W'(rounded);
    end
  endfunction

  // saturate a block sum to a phasor part
  function automatic logic signed [BLK_W-1:0] sat_block(
    input logic signed [ACC_W-1:0] value
  );
    if (value > ACC_W'(2**(BLK_W-1) - 1)) begin
      sat_block = BLK_W'(2**(BLK_W-1) - 1);
    end else if (value < -ACC_W'(2**(BLK_W-1))) begin
      sat_block = BLK_W'(-(2**(BLK_W-1)));
    end else begin
      sat_block = BLK_W'(value);
    end
  endfunction

  // judge the phase error of the block
  assign far = acc_gamma > ACC_W'(Q_FAR);
  assign shift_rot = 5'(mu_rot);
  assign shift_gain = 5'(mu_rot) + 5'd2;

  always_comb begin
    if (far && acc_train && far_held) begin
      q_eff = far_down ? -Q_W'(Q_FAR) : Q_W'(Q_FAR);
    end else if (far) begin
      q_eff = acc_quad < 0 ? -Q_W'(Q_FAR) : Q_W'(Q_FAR);
    end else if (acc_quad > ACC_W'(Q_FAR)) begin
      q_eff = Q_W'(Q_FAR);
    end else if (acc_quad < -ACC_W'(Q_FAR)) begin
      q_eff = -Q_W'(Q_FAR);
    end else begin
      q_eff = Q_W'(acc_quad);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
      gen_valid <= 1'b0;
      token <= '0;
    end else begin
      scale_valid <= done && advance;
      gen_valid <= scale_valid && advance;
      token[0] <= gen_valid && advance;
      token[1] <= token[0] && advance;
      token[2] <= token[1] && advance;
    end
  end

  // In training, a far phase keeps turning the way it started, so that noise
  // on quad cannot hold it near 180 degrees.
  always_ff @(posedge clk) begin
    if (rst || !advance) begin
      far_held <= 1'b0;
      far_down <= 1'b0;
    end else if (done) begin
      far_held <= far && acc_train;
      far_down <= q_eff < 0;
    end
  end

  // In training, double the phase step and take off the steps that have not
  // reached the block yet, so that the delay of two blocks does not ring.
  assign q_in = far ? PRED_W'(q_eff) <<< 1 : PRED_W'(q_eff);
  assign q_aided = (q_in <<< 1) - predict;

  always_comb begin
    if (!acc_train) begin
      q_step = q_eff;
    end else if (q_aided > PRED_W'(2 * Q_FAR)) begin
      q_step = Q_W'(2 * Q_FAR);
    end else if (q_aided < -PRED_W'(2 * Q_FAR)) begin
      q_step = -Q_W'(2 * Q_FAR);
    end else begin
      q_step = Q_W'(q_aided);
    end
  end

  assign held = (Q_W+1)'(pending[0]) + (((Q_W+1)'(pending[1]) + ((Q_W+1)'(pending[1]) <<< 1)) >>> 2);
  assign predict_product = (PRED_W'(held) <<< 7) + (PRED_W'(held) <<< 6) + (PRED_W'(held) <<< 3) + PRED_W'(held);

  always_ff @(posedge clk) begin
    if (rst || !advance) begin
      pending[0] <= '0;
      pending[1] <= '0;
      predict_raw <= '0;
      predict <= '0;
    end else begin
      if (done) begin
        pending[0] <= q_step;
        pending[1] <= pending[0];
      end
      if (scale_valid) begin
        predict_raw <= predict_product;
      end
      if (gen_valid) begin
        predict <= predict_raw >>> (5'(mu_phase) + 5'd2);
      end
    end
  end

  // Turn the previous block's phasor by the derotation's turn since then, and
  // take the frequency steps that the block's words did not see as made. The
  // table turns by the centre of a bin, so the turn that it leaves is added
  // linearly.
  assign blk_i = sat_block((ACC_W'(Q_FAR) - acc_gamma) >>> 4);
  assign blk_q = sat_block(acc_quad >>> 4);
  assign turn_bin = 8'((-(SUM_W+1)'(acc_turn)) >>> 6);
  assign turn_low = acc_turn[5:0];

  acq_track_sincos u_turn (
    .index  (turn_bin),
    .cosine (turn_cos),
    .sine   (turn_sin)
  );

  always_comb begin
    if (blocks < 7'd6) begin
      gear = 3'd0;
    end else if (blocks < 7'd9) begin
      gear = 3'd1;
    end else if (blocks < 7'd13) begin
      gear = 3'd2;
    end else if (blocks < 7'd20) begin
      gear = 3'd3;
    end else if (blocks < 7'd36) begin
      gear = 3'd4;
    end else if (blocks < 7'd64) begin
      gear = 3'd5;
    end else begin
      gear = 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || trk_start) begin
      blocks <= '0;
    end else if (done && advance && blocks != 7'd64) begin
      blocks <= blocks + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !advance) begin
      prev_valid <= 1'b0;
      detect_valid <= 1'b0;
      turned_valid <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      if (done) begin
        prev_valid <= 1'b1;
      end
      detect_valid <= done && prev_valid;
      turned_valid <= detect_valid;
      raw_valid <= turned_valid;
    end
  end

  // U1: cross and dot products with the previous phasor, and the table's turn
  assign cross_now = PHASOR_W'(blk_q) * PHASOR_W'(prev_i) - PHASOR_W'(blk_i) * PHASOR_W'(prev_q);
  assign dot_now = PHASOR_W'(blk_i) * PHASOR_W'(prev_i) + PHASOR_W'(blk_q) * PHASOR_W'(prev_q);

  always_ff @(posedge clk) begin
    if (done) begin
      prev_i <= blk_i;
      prev_q <= blk_q;
      detect_cross <= cross_now;
      detect_dot <= dot_now;
      detect_cos <= turn_cos;
      detect_sin <= turn_sin;
      detect_rest <= turn_low == 6'd0 ? 7'sd32 : 7'(signed'({1'b0, turn_low}) - 7'sd32);
      detect_first <= acc_first;
      detect_quarter <= acc_spread >>> 2;
      detect_shift <= gear;
    end
  end

  // U2: cross product turned by the table's angle, and the steps ahead of
  // the block as F stands now
  acq_track_mac #(.N(2), .XW(8), .YW(PHASOR_W), .OW(TURNED_W), .RESOLVE(1'b1)) u_turned (
    .x      ({detect_sin, detect_cos}),
    .y      ({detect_dot, detect_cross}),
    .negate (2'b10),
    .sum    (turned_now),
    .carry  (unused_turned)
  );

  always_ff @(posedge clk) begin
    if (detect_valid) begin
      turned_value <= turned_now;
      turned_rest <= detect_rest;
      turned_ahead <= SPREAD_W'(signed'(FREQ_W'((27'(f_base) + 27'(integ) - {detect_first, 10'd0}) >> FREQ_LOW)))
                      - detect_quarter;
      turned_shift <= detect_shift;
    end
  end

  // U3: frequency error less the steps ahead, with 217 as 256 - 32 - 8 + 1;
  // U4 shifts it by the gear
  assign raw_value = RAW_W'(turned_value);
  assign raw_sum = (raw_value <<< 8) - (raw_value <<< 5) - (raw_value <<< 3) + raw_value
                   + RAW_W'(turned_rest) * RAW_W'(43648) - (RAW_W'(turned_ahead) <<< (FREQ_LOW + 3));
  assign {raw_now, unused_raw} = raw_sum;

  always_ff @(posedge clk) begin
    if (turned_valid) begin
      fll_raw <= 32'(raw_now);
      raw_shift <= turned_shift;
    end
  end

  // Shift the block terms and form the phase and frequency steps in U1. The
  // rounding of the generator waits for U2, because only the matrix uses it.
  always_ff @(posedge clk) begin
    if (done) begin
      scaled_a <= scale(acc_gamma, shift_gain);
      scaled_b <= scale(acc_eta, shift_rot);
      scaled_cr <= scale(acc_kappa_re, shift_rot);
      scaled_ci <= scale(acc_kappa_im, shift_rot);
      phase_step <= 32'(q_step) <<< (5'd24 - 5'(mu_phase));
      freq_step <= (25'(q_eff) <<< 12) >>> mu_freq;
      scale_enable <= !far;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      gen_a <= round_gen(scaled_a);
      gen_b <= round_gen(scaled_b);
      gen_cr <= round_gen(scaled_cr);
      gen_ci <= round_gen(scaled_ci);
      gen_enable <= scale_enable;
    end
  end

  // select one matrix entry a cycle, in the order 00, 10, 01, 11
  assign issue = gen_valid || token[0] || token[1] || token[2];
  assign issue_row = token[0] || token[2];
  assign issue_col = token[1] || token[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      rows_valid <= 1'b0;
    end else begin
      operand_valid <= issue && advance;
      rows_valid <= operand_valid && advance;
    end
  end

  // Row 1 uses -c_re and -b. The signs go to the product negate flags, so
  // the operands never need an adder.
  always_ff @(posedge clk) begin
    operand_index <= {issue_row, issue_col};
    operand_enable <= gen_enable;
    operand_g0_re <= issue_row ? gen_cr : gen_a;
    operand_g0_im <= issue_row ? gen_ci : gen_b;
    operand_g1_re <= issue_row ? gen_a : gen_cr;
    operand_g1_im <= issue_row ? gen_b : gen_ci;
    operand_top_re <= issue_col ? m_state[47:40] : m_state[15:8];
    operand_top_im <= issue_col ? m_state[63:56] : m_state[31:24];
    operand_bottom_re <= issue_col ? m_state[111:104] : m_state[79:72];
    operand_bottom_im <= issue_col ? m_state[127:120] : m_state[95:88];
    negate_re <= issue_row ? 4'b0011 : 4'b1010;
    negate_im <= issue_row ? 4'b1001 : 4'b0000;
  end

  // products of one entry, re from top then bottom, im the same
  acq_track_mac #(.N(2), .XW(8), .YW(10), .OW(UPD_W), .BIAS(UPD_W'(2))) u_upd_re_top (
    .x      ({operand_top_im, operand_top_re}),
    .y      ({operand_g0_im, operand_g0_re}),
    .negate (negate_re[1:0]),
    .sum    (part_sum[0]),
    .carry  (part_carry[0])
  );

  acq_track_mac #(.N(2), .XW(8), .YW(10), .OW(UPD_W)) u_upd_re_bottom (
    .x      ({operand_bottom_im, operand_bottom_re}),
    .y      ({operand_g1_im, operand_g1_re}),
    .negate (negate_re[3:2]),
    .sum    (part_sum[1]),
    .carry  (part_carry[1])
  );

  acq_track_mac #(.N(2), .XW(8), .YW(10), .OW(UPD_W), .BIAS(UPD_W'(2))) u_upd_im_top (
    .x      ({operand_top_re, operand_top_im}),
    .y      ({operand_g0_im, operand_g0_re}),
    .negate (negate_im[1:0]),
    .sum    (part_sum[2]),
    .carry  (part_carry[2])
  );

  acq_track_mac #(.N(2), .XW(8), .YW(10), .OW(UPD_W)) u_upd_im_bottom (
    .x      ({operand_bottom_re, operand_bottom_im}),
    .y      ({operand_g1_im, operand_g1_re}),
    .negate (negate_im[3:2]),
    .sum    (part_sum[3]),
    .carry  (part_carry[3])
  );

  // Register the entry with the products, as M stands after this edge, so
  // that the adder starts at a flop. An entry written at this edge is passed
  // forward. Every other case is selected apart from the sum, which then
  // passes a single mux.
  assign forward = !rst && !trk_start && live && rows_valid && rows_enable && rows_index == operand_index;
  assign kept_entry = rst ? 32'd0 : trk_start ? start_entry[operand_index] : m_entry[operand_index];

  always_ff @(posedge clk) begin
    rows_index <= operand_index;
    rows_enable <= operand_enable;
    rows_sum <= part_sum;
    rows_carry <= part_carry;
    rows_entry <= forward ? {new_im, new_re} : kept_entry;
  end

  // one level of 3:2 compression
  function automatic logic [UPD_W-1:0] csa_sum(
    input logic [UPD_W-1:0] a,
    input logic [UPD_W-1:0] b,
    input logic [UPD_W-1:0] c
  );
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [UPD_W-1:0] csa_carry(
    input logic [UPD_W-1:0] a,
    input logic [UPD_W-1:0] b,
    input logic [UPD_W-1:0] c
  );
    csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // compress the products and the entry to one pair
  assign old_re = rows_entry[15:0];
  assign old_im = rows_entry[31:16];
  assign first_re_sum = csa_sum(rows_sum[0], rows_carry[0], rows_sum[1]);
  assign first_re_carry = csa_carry(rows_sum[0], rows_carry[0], rows_sum[1]);
  assign second_re_sum = csa_sum(first_re_sum, first_re_carry, rows_carry[1]);
  assign second_re_carry = csa_carry(first_re_sum, first_re_carry, rows_carry[1]);
  assign third_re_sum = csa_sum(second_re_sum, second_re_carry, UPD_W'(old_re) <<< 2);
  assign third_re_carry = csa_carry(second_re_sum, second_re_carry, UPD_W'(old_re) <<< 2);
  assign first_im_sum = csa_sum(rows_sum[2], rows_carry[2], rows_sum[3]);
  assign first_im_carry = csa_carry(rows_sum[2], rows_carry[2], rows_sum[3]);
  assign second_im_sum = csa_sum(first_im_sum, first_im_carry, rows_carry[3]);
  assign second_im_carry = csa_carry(first_im_sum, first_im_carry, rows_carry[3]);
  assign third_im_sum = csa_sum(second_im_sum, second_im_carry, UPD_W'(old_im) <<< 2);
  assign third_im_carry = csa_carry(second_im_sum, second_im_carry, UPD_W'(old_im) <<< 2);

  // add the rounded products to the entry
  assign total_re = third_re_sum + third_re_carry;
  assign total_im = third_im_sum + third_im_carry;
  assign new_re_sum = 18'(total_re >>> 2);
  assign new_im_sum = 18'(total_im >>> 2);

  // saturate where the top three bits disagree, no compare needed
  assign new_re_over = new_re_sum[17:15] != {3{new_re_sum[17]}};
  assign new_im_over = new_im_sum[17:15] != {3{new_im_sum[17]}};
  assign new_re = new_re_over ? {new_re_sum[17], {15{!new_re_sum[17]}}} : new_re_sum[15:0];
  assign new_im = new_im_over ? {new_im_sum[17], {15{!new_im_sum[17]}}} : new_im_sum[15:0];

  // Form the phase sums with and without 12 F, so that trk_valid only selects.
  assign phase_add = scale_valid ? phase_step : 32'd0;
  assign theta_held = theta + phase_add;
  assign theta_moved = theta + phase_add + f12;
  assign integ_sum = 26'(integ) + 26'(freq_step);
  assign integ_over = integ_sum[25:23] != {3{integ_sum[25]}};
  assign integ_next = integ_over ? {integ_sum[25], {23{!integ_sum[25]}}} : integ_sum[23:0];
  assign f12_start = {trk_f0[28:0], 3'b000} + {trk_f0[29:0], 2'b00};

  // next value of the matrix
  always_comb begin
    m_next = m_state;
    if (rst) begin
      m_next = '0;
    end else if (trk_start) begin
      m_next = trk_m0;
    end else if (live) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (rows_valid && rows_enable && rows_index == 2'(entry)) begin
          m_next[32*entry +: 32] = {new_im, new_re};
        end
      end
    end
  end

  // update the loop state
  always_ff @(posedge clk) begin
    m_state <= m_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      theta <= '0;
      freq <= '0;
      f_base <= '0;
      f12 <= '0;
      integ <= '0;
    end else if (trk_start) begin
      theta <= take ? f12_start : 32'd0;
      freq <= trk_f0;
      f_base <= trk_f0;
      f12 <= f12_start;
      integ <= '0;
    end else begin
      freq <= f_base + 32'(integ);
      f12 <= {freq[28:0], 3'b000} + {freq[29:0], 2'b00};
      if (live) begin
        theta <= take ? theta_moved : theta_held;
        if (scale_valid && scale_enable) begin
          integ <= integ_next;
        end
        if (raw_valid) begin
          f_base <= f_base + 32'(fll_raw >>> raw_shift);
        end
      end
    end
  end

  // Index the entries through an unpacked view, because a variable part-select of
  // m_state is read differently by the synthesis front end.
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    assign m_entry[entry] = m_state[32*entry +: 32];
    assign start_entry[entry] = trk_m0[32*entry +: 32];
  end

  assign trk_m = m_state;
  assign trk_f = freq;
  assign trk_phase = theta[31:16];
  assign trk_integ = integ;

  // count cycles from the block capture to each state write
  assign issue_age = token[2] ? token_age[2] : token[1] ? token_age[1] : token[0] ? token_age[0] : gen_age;

  always_ff @(posedge clk) begin
    scale_age <= 4'd1;
    gen_age <= scale_age + 4'd1;
    token_age[0] <= gen_age + 4'd1;
    token_age[1] <= token_age[0] + 4'd1;
    token_age[2] <= token_age[1] + 4'd1;
    operand_age <= issue_age + 4'd1;
    rows_age <= operand_age + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst && advance && scale_valid) begin
      assert (scale_age < 4'(MAX_AGE));
    end
    if (!rst && advance && gen_valid) begin
      assert (!(token[0] || token[1] || token[2]));
    end
    if (!rst && advance && rows_valid) begin
      assert (rows_age < 4'(MAX_AGE));
    end
    if (!rst && rows_valid) begin
      assert (rows_entry == m_entry[rows_index]);
    end
  end

endmodule
