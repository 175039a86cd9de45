// Solver behind two clock gates
module seed_pair
  import acq_pkg::*;
(
  input  logic             next_rst,
  input  logic             next_run,
  input  logic             next_start,
  input  logic [3:0][25:0] next_sa_a,
  input  logic [3:0][25:0] next_sa_b,
  input  logic [3:0][25:0] next_sb_a,
  input  logic [3:0][25:0] next_sb_b,
  input  logic [25:0]      next_dif_re_a,
  input  logic [25:0]      next_dif_re_b,
  input  logic [25:0]      next_dif_im_a,
  input  logic [25:0]      next_dif_im_b,
  input  logic [15:0]      next_weak_thr_a,
  input  logic [15:0]      next_weak_thr_b,
  input  logic             next_extra_a,
  input  logic             next_extra_b
);

  logic clk;

  clock_phase u_phase (
    .clk (clk)
  );

  // hold the inputs for a whole cycle
  logic             rst;
  logic             run;
  logic             sol_start;
  logic [3:0][25:0] sa_a;
  logic [3:0][25:0] sa_b;
  logic [3:0][25:0] sb_a;
  logic [3:0][25:0] sb_b;
  logic [25:0]      dif_re_a;
  logic [25:0]      dif_re_b;
  logic [25:0]      dif_im_a;
  logic [25:0]      dif_im_b;
  logic [15:0]      weak_thr_a;
  logic [15:0]      weak_thr_b;
  logic             extra_a;
  logic             extra_b;

  always_ff @(posedge clk) begin
    rst <= next_rst;
    run <= next_run;
    sol_start <= next_start;
    sa_a <= next_sa_a;
    sa_b <= next_sa_b;
    sb_a <= next_sb_a;
    sb_b <= next_sb_b;
    dif_re_a <= next_dif_re_a;
    dif_re_b <= next_dif_re_b;
    dif_im_a <= next_dif_im_a;
    dif_im_b <= next_dif_im_b;
    weak_thr_a <= next_weak_thr_a;
    weak_thr_b <= next_weak_thr_b;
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

  // Each gate takes the busy flag of its own copy, as u_cg_seed does.
  logic busy_a;
  logic busy_b;
  logic enable_a;
  logic enable_b;
  logic clk_a;
  logic clk_b;

  assign enable_a = rst | sol_start | busy_a | flush_window | extra_a;
  assign enable_b = rst | sol_start | busy_b | flush_window | extra_b;

  clock_gate u_cg_a (
    .clk     (clk),
    .en      (enable_a),
    .test_en (1'b0),
    .gclk    (clk_a)
  );

  clock_gate u_cg_b (
    .clk     (clk),
    .en      (enable_b),
    .test_en (1'b0),
    .gclk    (clk_b)
  );

  logic         done_a;
  logic         done_b;
  logic [127:0] m_a;
  logic [127:0] m_b;
  logic [31:0]  f_a;
  logic [31:0]  f_b;
  logic         weak_a;
  logic         weak_b;

  acq_seed a (
    .clk       (clk_a),
    .rst       (rst),
    .sol_start (sol_start),
    .stk_sa0   (sa_a[0]),
    .stk_sa1   (sa_a[1]),
    .stk_sa2   (sa_a[2]),
    .stk_sa3   (sa_a[3]),
    .stk_sb0   (sb_a[0]),
    .stk_sb1   (sb_a[1]),
    .stk_sb2   (sb_a[2]),
    .stk_sb3   (sb_a[3]),
    .dif_re    (dif_re_a),
    .dif_im    (dif_im_a),
    .weak_thr  (weak_thr_a),
    .sol_busy  (busy_a),
    .sol_done  (done_a),
    .sol_m     (m_a),
    .sol_f     (f_a),
    .sol_weak  (weak_a)
  );

  acq_seed b (
    .clk       (clk_b),
    .rst       (rst),
    .sol_start (sol_start),
    .stk_sa0   (sa_b[0]),
    .stk_sa1   (sa_b[1]),
    .stk_sa2   (sa_b[2]),
    .stk_sa3   (sa_b[3]),
    .stk_sb0   (sb_b[0]),
    .stk_sb1   (sb_b[1]),
    .stk_sb2   (sb_b[2]),
    .stk_sb3   (sb_b[3]),
    .dif_re    (dif_re_b),
    .dif_im    (dif_im_b),
    .weak_thr  (weak_thr_b),
    .sol_busy  (busy_b),
    .sol_done  (done_b),
    .sol_m     (m_b),
    .sol_f     (f_b),
    .sol_weak  (weak_b)
  );

  // cycle history
  logic started;
  logic both_passed;

  initial begin
    started = 1'b0;
  end

  // both_passed: the last edge reached both copies
  always_ff @(posedge clk) begin
    started <= 1'b1;
    both_passed <= enable_a && enable_b;
  end

  // The schedule position of copy a: a run starts at step 13 of pass 0, and
  // pass 7 follows the last step of a run.
  logic [2:0] pass;
  logic [3:0] step;
  logic [6:0] position;
  logic       finished;

  assign pass = a.u_seq.pass;
  assign step = a.u_seq.step;
  assign position = 7'(pass) * 7'd15 + 7'(step);
  assign finished = !busy_a && pass == 3'd7;

  // The first edge is a reset. The sums agree in the cycles in which the
  // solver reads them: the Stokes sums in the first four cycles of a run,
  // the differential sums at step 14 of pass 5 and step 0 of pass 6, the
  // training power and weak_thr at the last step.
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (busy_a && (pass == 3'd0 || (pass == 3'd1 && step <= 4'd1))) begin
      assume (sa_a[1] == sa_b[1] && sa_a[2] == sa_b[2] && sa_a[3] == sa_b[3]);
      assume (sb_a[1] == sb_b[1] && sb_a[2] == sb_b[2] && sb_a[3] == sb_b[3]);
    end
    if (busy_a && ((pass == 3'd5 && step == 4'd14) || (pass == 3'd6 && step == 4'd0))) begin
      assume (dif_re_a == dif_re_b && dif_im_a == dif_im_b);
    end
    if (a.last) begin
      assume (sa_a[0] == sa_b[0] && sb_a[0] == sb_b[0] && weak_thr_a == weak_thr_b);
    end
  end

  // what the input sequencer reads
  always_comb begin
    if (started) begin
      assert (busy_a == busy_b);
      if (both_passed) begin
        assert (done_a == done_b);
      end
      if (done_a || done_b) begin
        assert (m_a == m_b && f_a == f_b && weak_a == weak_b);
      end
    end
  end

`define SAME(name) (a.name == b.name)
`define SAME_LANE(name) (`SAME(u_cordic.name.x) && `SAME(u_cordic.name.y))

  // invariants for the induction
  always_comb begin
    if (started) begin
      // sequencer
      assert (`SAME(u_seq.pass) && `SAME(u_seq.step));
      if (busy_a) begin
        assert (pass <= 3'd6 && step <= 4'd14 && (pass != 3'd0 || step >= 4'd13));
      end else begin
        assert (step == 4'd0 && (pass == 3'd0 || pass == 3'd7));
      end
      if (done_a) begin
        assert (finished);
      end
      if (done_b) begin
        assert (finished);
      end

      // Every edge loads the angle's sign from the angle it leaves.
      assert (a.u_cordic.angle_sign == (a.u_cordic.z_high[15] ^ (a.u_cordic.z_carry && &a.u_cordic.z_high[14:0])));
      assert (b.u_cordic.angle_sign == (b.u_cordic.z_high[15] ^ (b.u_cordic.z_carry && &b.u_cordic.z_high[14:0])));

      // controls of the next edge, the same in both copies during a run
      if (busy_a) begin
        assert (`SAME(u_seq.select) && `SAME(u_seq.vectoring) && `SAME(u_seq.iteration));
        assert (`SAME(u_seq.rotate_a) && `SAME(u_seq.rotate_b) && `SAME(u_seq.rotate_c));
        assert (`SAME(u_seq.scale_b) && `SAME(u_seq.scale_c) && `SAME(u_seq.scale_sub));
        assert (`SAME(u_seq.shift_b) && `SAME(u_seq.shift_c) && `SAME(u_seq.load_pass3) && `SAME(u_seq.load_pass4));
        assert (a.u_seq.count_halves == (pass == 3'd0 && step == 4'd13));
        assert (a.u_seq.load_norm_b == (pass == 3'd0 && step == 4'd14));
        assert (a.u_seq.load_norm_a == (step == 4'd0 && (pass == 3'd1 || pass == 3'd6)));
        assert (a.u_seq.load_norm_c == (pass == 3'd1 && step == 4'd1));
        assert (a.u_seq.load_pass2 == (pass == 3'd2 && step == 4'd0));
        assert (a.u_seq.load_pass5 == (pass == 3'd5 && step == 4'd0));
        assert (a.u_seq.count_diff == (pass == 3'd5 && step == 4'd14));
        assert (`SAME(u_seq.count_halves) && `SAME(u_seq.load_norm_b) && `SAME(u_seq.load_norm_a));
        assert (`SAME(u_seq.load_norm_c) && `SAME(u_seq.load_pass2) && `SAME(u_seq.load_pass5));
        assert (`SAME(u_seq.count_diff));
      end else begin
        assert (!a.u_seq.count_halves && !a.u_seq.count_diff && !a.u_seq.load_norm_a && !a.u_seq.load_norm_b);
        assert (!a.u_seq.load_norm_c && !a.u_seq.load_pass2 && !a.u_seq.load_pass3 && !a.u_seq.load_pass4);
        assert (!a.u_seq.load_pass5 && !a.u_seq.rotate_a && !a.u_seq.rotate_b && !a.u_seq.rotate_c);
        assert (!a.u_seq.scale_b && !a.u_seq.scale_c);
        assert (!b.u_seq.count_halves && !b.u_seq.count_diff && !b.u_seq.load_norm_a && !b.u_seq.load_norm_b);
        assert (!b.u_seq.load_norm_c && !b.u_seq.load_pass2 && !b.u_seq.load_pass3 && !b.u_seq.load_pass4);
        assert (!b.u_seq.load_pass5 && !b.u_seq.rotate_a && !b.u_seq.rotate_b && !b.u_seq.rotate_c);
        assert (!b.u_seq.scale_b && !b.u_seq.scale_c);
      end

      // Each register agrees from the step after its first load in the run.
      if (finished || (busy_a && position >= 7'd14)) begin
        assert (`SAME(u_norm.shift));
      end
      if (finished || (busy_a && position >= 7'd15)) begin
        assert (`SAME_LANE(u_lane_b));
      end
      if (finished || (busy_a && position >= 7'd16)) begin
        assert (`SAME_LANE(u_lane_a));
        assert (`SAME(u_cordic.z_low) && `SAME(u_cordic.z_high) && `SAME(u_cordic.z_carry) && `SAME(u_cordic.angle_sign));
      end
      if (finished || (busy_a && position >= 7'd17)) begin
        assert (`SAME_LANE(u_lane_c));
      end
      if (finished || (busy_a && position >= 7'd31)) begin
        assert (`SAME(u_cordic.psi));
      end
      if (finished || (busy_a && position >= 7'd76)) begin
        assert (`SAME(row0));
      end
      if (finished) begin
        assert (`SAME(sol_weak));
      end
    end
  end

endmodule
