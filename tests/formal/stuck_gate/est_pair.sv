// Estimators behind two clock gates
module est_pair
  import acq_pkg::*;
(
  input  logic                next_rst,
  input  logic                next_run,
  input  logic                next_valid,
  input  logic                next_half,
  input  logic                next_first,
  input  logic                next_last,
  input  logic [(E+1)*32-1:0] next_lanes_a,
  input  logic [(E+1)*32-1:0] next_lanes_b,
  input  logic                next_extra_a,
  input  logic                next_extra_b
);

  logic clk;

  clock_phase u_phase (
    .clk (clk)
  );

  // hold the inputs for a whole cycle
  logic                rst;
  logic                run;
  logic                est_valid;
  logic                est_half;
  logic                est_first;
  logic                est_last;
  logic [(E+1)*32-1:0] lanes_a;
  logic [(E+1)*32-1:0] lanes_b;
  logic                extra_a;
  logic                extra_b;

  always_ff @(posedge clk) begin
    rst <= next_rst;
    run <= next_run;
    est_valid <= next_valid;
    est_half <= next_half;
    est_first <= next_first;
    est_last <= next_last;
    lanes_a <= next_lanes_a;
    lanes_b <= next_lanes_b;
    extra_a <= next_extra_a;
    extra_b <= next_extra_b;
  end

  // run history on the ungated clock, as in io_pair
  logic [1:0] run_history;
  logic       flush_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_history <= '0;
    end else begin
      run_history <= {run_history[0], run};
    end
  end

  assign flush_window = run_history[1] | run_history[0];

  // The drain count of typhoon_acq, which counts on the control clock only,
  // so it stops once the flush window closes.
  logic [4:0] est_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      est_drain <= '0;
    end else if (run || flush_window) begin
      if (est_last) begin
        est_drain <= 5'(L_EST + 1);
      end else if (est_drain != '0) begin
        est_drain <= est_drain - 5'd1;
      end
    end
  end

  // original edges and any idle edges
  logic required;
  logic clk_a;
  logic clk_b;

  assign required = rst | est_valid | est_last | (est_drain != '0) | flush_window;

  clock_gate u_cg_a (
    .clk     (clk),
    .en      (required | extra_a),
    .test_en (1'b0),
    .gclk    (clk_a)
  );

  clock_gate u_cg_b (
    .clk     (clk),
    .en      (required | extra_b),
    .test_en (1'b0),
    .gclk    (clk_b)
  );

  // the bad case builds both copies from a mutant
`ifdef EST_MUTANT
`define STOKES acq_stokes_mutant
`else
`define STOKES acq_stokes
`endif

  logic        stk_valid_a;
  logic        stk_valid_b;
  logic [25:0] sa_a [4];
  logic [25:0] sa_b [4];
  logic [25:0] sb_a [4];
  logic [25:0] sb_b [4];

  `STOKES stokes_a (
    .clk       (clk_a),
    .rst       (rst),
    .est_valid (est_valid),
    .est_half  (est_half),
    .est_first (est_first),
    .est_last  (est_last),
    .est_lanes (lanes_a),
    .stk_valid (stk_valid_a),
    .stk_sa0   (sa_a[0]),
    .stk_sa1   (sa_a[1]),
    .stk_sa2   (sa_a[2]),
    .stk_sa3   (sa_a[3]),
    .stk_sb0   (sb_a[0]),
    .stk_sb1   (sb_a[1]),
    .stk_sb2   (sb_a[2]),
    .stk_sb3   (sb_a[3])
  );

  `STOKES stokes_b (
    .clk       (clk_b),
    .rst       (rst),
    .est_valid (est_valid),
    .est_half  (est_half),
    .est_first (est_first),
    .est_last  (est_last),
    .est_lanes (lanes_b),
    .stk_valid (stk_valid_b),
    .stk_sa0   (sa_b[0]),
    .stk_sa1   (sa_b[1]),
    .stk_sa2   (sa_b[2]),
    .stk_sa3   (sa_b[3]),
    .stk_sb0   (sb_b[0]),
    .stk_sb1   (sb_b[1]),
    .stk_sb2   (sb_b[2]),
    .stk_sb3   (sb_b[3])
  );

  logic        dif_valid_a;
  logic        dif_valid_b;
  logic [25:0] dif_re_a;
  logic [25:0] dif_re_b;
  logic [25:0] dif_im_a;
  logic [25:0] dif_im_b;

  acq_diff diff_a (
    .clk       (clk_a),
    .rst       (rst),
    .est_valid (est_valid),
    .est_half  (est_half),
    .est_first (est_first),
    .est_last  (est_last),
    .est_lanes (lanes_a),
    .dif_valid (dif_valid_a),
    .dif_re    (dif_re_a),
    .dif_im    (dif_im_a)
  );

  acq_diff diff_b (
    .clk       (clk_b),
    .rst       (rst),
    .est_valid (est_valid),
    .est_half  (est_half),
    .est_first (est_first),
    .est_last  (est_last),
    .est_lanes (lanes_b),
    .dif_valid (dif_valid_b),
    .dif_re    (dif_re_b),
    .dif_im    (dif_im_b)
  );

  // The carry-save product steps are cut in both copies and kept
  // consistent: equal inputs give equal outputs, as in track_pair.
`define SAME_POWER(x) \
  if (stokes_a.x.a == stokes_b.x.a && stokes_a.x.s_in == stokes_b.x.s_in && stokes_a.x.c_in == stokes_b.x.c_in) begin \
    assume (stokes_a.x.s == stokes_b.x.s && stokes_a.x.c == stokes_b.x.c); \
  end

`define SAME_DOT(a_name, b_name) \
  if (a_name.a == b_name.a && a_name.b == b_name.b && a_name.s_in == b_name.s_in && a_name.c_in == b_name.c_in) begin \
    assume (a_name.s == b_name.s && a_name.c == b_name.c); \
  end

  always_comb begin
    `SAME_POWER(u_x1)
    `SAME_POWER(u_y1)
    `SAME_POWER(u_x2)
    `SAME_POWER(u_y2)
    `SAME_DOT(stokes_a.u_re1, stokes_b.u_re1)
    `SAME_DOT(stokes_a.u_im1, stokes_b.u_im1)
    `SAME_DOT(stokes_a.u_re2, stokes_b.u_re2)
    `SAME_DOT(stokes_a.u_im2, stokes_b.u_im2)
  end

  for (genvar p = 0; p < 4; p++) begin : g_step_cuts
    always_comb begin
      `SAME_DOT(diff_a.g_step[p].u_im, diff_b.g_step[p].u_im)
      `SAME_DOT(diff_a.g_step[p].u_re, diff_b.g_step[p].u_re)
    end
  end

  // cycle history
  logic       started;
  logic       in_burst;
  logic [3:0] age;

  initial begin
    started = 1'b0;
    in_burst = 1'b0;
  end

  // in_burst: run has stayed at 1 since a first word, age edges ago
  always_ff @(posedge clk) begin
    started <= 1'b1;
    in_burst <= !rst && run && ((est_valid && est_first) || in_burst);
    if (est_valid && est_first) begin
      age <= 4'd1;
    end else if (age < 4'd8) begin
      age <= age + 4'd1;
    end
  end

  // The first edge is a reset. The words agree whenever est_valid is 1,
  // the controls are 0 after an edge with run at 0, a half, first or last
  // flag comes with est_valid, and a first word is in half A, which
  // ctl_pair proves.
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (!run_history[0]) begin
      assume (!est_valid && !est_half && !est_first && !est_last);
    end
    if (est_half || est_first || est_last) begin
      assume (est_valid);
    end
    if (est_first) begin
      assume (!est_half);
    end
    if (est_valid) begin
      assume (lanes_a == lanes_b);
    end
  end

  // what the input sequencer and the solver read
  always_comb begin
    if (started) begin
      assert (stk_valid_a == stk_valid_b);
      assert (dif_valid_a == dif_valid_b);
      if (in_burst && age >= 4'd7) begin
        assert (sa_a == sa_b && sb_a == sb_b);
        assert (dif_re_a == dif_re_b && dif_im_a == dif_im_b);
      end
    end
  end

  // invariants for the induction
  always_comb begin
    if (started) begin
      // A last word is in flight only while the drain count keeps both gates open.
      for (int i = 0; i < 6; i++) begin
        if (stokes_a.valid_pipe[i] && stokes_a.last_pipe[i]) begin
          assert (est_drain >= 5'(8 - i));
        end
        if (stokes_b.valid_pipe[i] && stokes_b.last_pipe[i]) begin
          assert (est_drain >= 5'(8 - i));
        end
        if (diff_a.valid_pipe[i] && diff_a.last_pipe[i]) begin
          assert (est_drain >= 5'(8 - i));
        end
        if (diff_b.valid_pipe[i] && diff_b.last_pipe[i]) begin
          assert (est_drain >= 5'(8 - i));
        end
        assert ((stokes_a.valid_pipe[i] && stokes_a.last_pipe[i]) == (stokes_b.valid_pipe[i] && stokes_b.last_pipe[i]));
        assert ((diff_a.valid_pipe[i] && diff_a.last_pipe[i]) == (diff_b.valid_pipe[i] && diff_b.last_pipe[i]));
      end
      if (in_burst) begin
        assert (age >= 4'd1 && run_history[0]);
      end

      // Stages 0 to age - 1 hold the words of the burst, the same in both
      // copies, and stage age - 1 its first word.
      for (int i = 0; i < 6; i++) begin
        if (in_burst && age == 4'(i + 1)) begin
          assert (stokes_a.valid_pipe[i] && stokes_a.first_pipe[i] && !stokes_a.half_pipe[i]);
          assert (diff_a.valid_pipe[i] && diff_a.first_pipe[i]);
        end
        if (in_burst && age > 4'(i)) begin
          assert (stokes_a.valid_pipe[i] == stokes_b.valid_pipe[i] && stokes_a.half_pipe[i] == stokes_b.half_pipe[i]);
          assert (stokes_a.first_pipe[i] == stokes_b.first_pipe[i] && diff_a.valid_pipe[i] == diff_b.valid_pipe[i]);
          assert (diff_a.first_pipe[i] == diff_b.first_pipe[i]);
        end
      end
      if (in_burst && age >= 4'd1 && stokes_a.valid_pipe[0]) begin
        assert (stokes_a.lanes == stokes_b.lanes && diff_a.lanes[0] == diff_b.lanes[0]);
      end
      if (in_burst && age >= 4'd2 && stokes_a.valid_pipe[1]) begin
        assert (stokes_a.x1_s == stokes_b.x1_s && stokes_a.x1_c == stokes_b.x1_c && stokes_a.y1_s == stokes_b.y1_s);
        assert (stokes_a.y1_c == stokes_b.y1_c && stokes_a.re1_s == stokes_b.re1_s && stokes_a.re1_c == stokes_b.re1_c);
        assert (stokes_a.im1_s == stokes_b.im1_s && stokes_a.im1_c == stokes_b.im1_c);
        assert (stokes_a.xi1 == stokes_b.xi1 && stokes_a.xq1 == stokes_b.xq1 && stokes_a.yq1 == stokes_b.yq1);
      end
      if (in_burst && age >= 4'd3 && stokes_a.valid_pipe[2]) begin
        assert (stokes_a.x2_s == stokes_b.x2_s && stokes_a.x2_c == stokes_b.x2_c && stokes_a.y2_s == stokes_b.y2_s);
        assert (stokes_a.y2_c == stokes_b.y2_c && stokes_a.re2_s == stokes_b.re2_s && stokes_a.re2_c == stokes_b.re2_c);
        assert (stokes_a.im2_s == stokes_b.im2_s && stokes_a.im2_c == stokes_b.im2_c);
      end
      if (in_burst && age >= 4'd4 && stokes_a.valid_pipe[3]) begin
        assert (stokes_a.power_x == stokes_b.power_x && stokes_a.power_y == stokes_b.power_y);
        assert (stokes_a.cross_re == stokes_b.cross_re && stokes_a.cross_im == stokes_b.cross_im);
      end
      if (in_burst && age >= 4'd5 && stokes_a.valid_pipe[4]) begin
        assert (stokes_a.word == stokes_b.word);
      end
      if (in_burst && age >= 4'd6) begin
        assert (stokes_a.sum_a_lo == stokes_b.sum_a_lo && stokes_a.sum_b_lo == stokes_b.sum_b_lo);
      end
      if (in_burst && age >= 4'd6 && stokes_a.valid_pipe[5]) begin
        assert (stokes_a.g_sum[0].carry == stokes_b.g_sum[0].carry && stokes_a.g_sum[0].term_hi == stokes_b.g_sum[0].term_hi);
        assert (stokes_a.g_sum[1].carry == stokes_b.g_sum[1].carry && stokes_a.g_sum[1].term_hi == stokes_b.g_sum[1].term_hi);
        assert (stokes_a.g_sum[2].carry == stokes_b.g_sum[2].carry && stokes_a.g_sum[2].term_hi == stokes_b.g_sum[2].term_hi);
        assert (stokes_a.g_sum[3].carry == stokes_b.g_sum[3].carry && stokes_a.g_sum[3].term_hi == stokes_b.g_sum[3].term_hi);
      end
      for (int p = 1; p < 5; p++) begin
        if (in_burst && age > 4'(p) && diff_a.valid_pipe[p]) begin
          assert (diff_a.im_s[p] == diff_b.im_s[p] && diff_a.im_c[p] == diff_b.im_c[p]);
          assert (diff_a.re_s[p] == diff_b.re_s[p] && diff_a.re_c[p] == diff_b.re_c[p]);
          if (p < 4) begin
            assert (diff_a.lanes[p] == diff_b.lanes[p]);
          end
        end
      end
      if (in_burst && age >= 4'd6 && diff_a.valid_pipe[5]) begin
        assert (diff_a.word_re == diff_b.word_re && diff_a.word_im == diff_b.word_im);
      end
    end
  end

endmodule
