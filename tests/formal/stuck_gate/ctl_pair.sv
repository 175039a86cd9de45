// Sequencers behind two clock gates

// one design's sequencers, joined as in typhoon_acq
module ctl_copy
  import acq_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                run,
  input  logic                dsc_valid,
  input  logic [31:0]         dsc_data,
  input  logic                cor_valid,
  input  logic                cor_hit,
  input  logic [3:0]          cor_phase,
  input  logic [(E+1)*32-1:0] cor_lanes,
  input  logic                stk_valid,
  input  logic                dif_valid,
  input  logic                sol_done,
  input  logic [127:0]        sol_m,
  input  logic [31:0]         sol_f,
  input  logic                sol_weak,
  input  logic [15:0]         jump_thr,
  input  logic                line_valid,
  input  logic [383:0]        line_data,
  input  logic                line_tstart,
  input  logic                line_first,
  input  logic [127:0]        trk_m,
  input  logic [31:0]         trk_f,
  input  logic [15:0]         trk_phase,
  input  logic [23:0]         trk_integ,
  input  logic                ld_valid,
  input  logic [63:0]         ld_frq,
  input  logic [31:0]         ld_sta
);

  logic                dsc_ready;
  logic                est_valid;
  logic                est_half;
  logic                est_first;
  logic                est_last;
  logic [(E+1)*32-1:0] est_lanes;
  logic                sol_start;
  logic                mark_tstart;
  logic                mark_first;
  logic                rec_push;
  logic [7:0]          rec_onu;
  logic [9:0]          rec_len;
  logic [3:0]          rec_phase;
  logic                rec_fill;
  logic [127:0]        rec_m;
  logic [31:0]         rec_f;
  logic                rec_weak;
  logic                rec_full;
  logic [2:0]          dsc_held;
  logic                ev_dsc;
  logic                ev_hit;
  logic                ev_miss;

  acq_burst_in u_in (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .dsc_valid   (dsc_valid),
    .dsc_data    (dsc_data),
    .dsc_ready   (dsc_ready),
    .cor_valid   (cor_valid),
    .cor_hit     (cor_hit),
    .cor_phase   (cor_phase),
    .cor_lanes   (cor_lanes),
    .est_valid   (est_valid),
    .est_half    (est_half),
    .est_first   (est_first),
    .est_last    (est_last),
    .est_lanes   (est_lanes),
    .stk_valid   (stk_valid),
    .dif_valid   (dif_valid),
    .sol_start   (sol_start),
    .sol_done    (sol_done),
    .sol_m       (sol_m),
    .sol_f       (sol_f),
    .sol_weak    (sol_weak),
    .mark_tstart (mark_tstart),
    .mark_first  (mark_first),
    .rec_push    (rec_push),
    .rec_onu     (rec_onu),
    .rec_len     (rec_len),
    .rec_phase   (rec_phase),
    .rec_fill    (rec_fill),
    .rec_m       (rec_m),
    .rec_f       (rec_f),
    .rec_weak    (rec_weak),
    .rec_full    (rec_full),
    .dsc_held    (dsc_held),
    .ev_dsc      (ev_dsc),
    .ev_hit      (ev_hit),
    .ev_miss     (ev_miss)
  );

  logic                trk_valid;
  logic [T*32-1:0]     trk_lanes;
  logic                trk_start;
  logic [127:0]        trk_m0;
  logic [31:0]         trk_f0;
  logic                trk_train;
  logic [5:0]          trk_j;
  logic [3:0]          trk_p;
  logic                trk_run;
  logic                ld_req;
  logic [7:0]          ld_onu;
  logic                wb_req;
  logic [7:0]          wb_onu;
  logic [127:0]        wb_rot;
  logic [63:0]         wb_frq;
  logic [31:0]         wb_sta;
  logic                bus_valid;
  logic [191:0]        bus_data;
  logic                out_first;
  logic [3:0]          out_lane;
  logic [2:0]          bursts_in_line;
  logic                ev_seed;

  acq_burst_out u_out (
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
    .rec_full       (rec_full),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .line_tstart    (line_tstart),
    .line_first     (line_first),
    .trk_valid      (trk_valid),
    .trk_lanes      (trk_lanes),
    .trk_start      (trk_start),
    .trk_m0         (trk_m0),
    .trk_f0         (trk_f0),
    .trk_train      (trk_train),
    .trk_j          (trk_j),
    .trk_p          (trk_p),
    .trk_run        (trk_run),
    .trk_m          (trk_m),
    .trk_f          (trk_f),
    .trk_phase      (trk_phase),
    .trk_integ      (trk_integ),
    .ld_req         (ld_req),
    .ld_onu         (ld_onu),
    .ld_valid       (ld_valid),
    .ld_frq         (ld_frq),
    .ld_sta         (ld_sta),
    .wb_req         (wb_req),
    .wb_onu         (wb_onu),
    .wb_rot         (wb_rot),
    .wb_frq         (wb_frq),
    .wb_sta         (wb_sta),
    .bus_valid      (bus_valid),
    .bus_data       (bus_data),
    .out_first      (out_first),
    .out_lane       (out_lane),
    .bursts_in_line (bursts_in_line),
    .ev_seed        (ev_seed)
  );

endmodule

module ctl_pair
  import acq_pkg::*;
(
  input  logic                next_rst,
  input  logic                next_run,
  input  logic                next_dsc_valid,
  input  logic [31:0]         next_dsc_data,
  input  logic                next_cor_valid,
  input  logic                next_cor_hit,
  input  logic [3:0]          next_cor_phase_a,
  input  logic [3:0]          next_cor_phase_b,
  input  logic [(E+1)*32-1:0] next_cor_lanes_a,
  input  logic [(E+1)*32-1:0] next_cor_lanes_b,
  input  logic                next_stk_valid_a,
  input  logic                next_stk_valid_b,
  input  logic                next_dif_valid_a,
  input  logic                next_dif_valid_b,
  input  logic                next_sol_done,
  input  logic [127:0]        next_sol_m_a,
  input  logic [127:0]        next_sol_m_b,
  input  logic [31:0]         next_sol_f_a,
  input  logic [31:0]         next_sol_f_b,
  input  logic                next_sol_weak_a,
  input  logic                next_sol_weak_b,
  input  logic [15:0]         next_jump_thr,
  input  logic                next_line_valid,
  input  logic [383:0]        next_line_data_a,
  input  logic [383:0]        next_line_data_b,
  input  logic                next_line_tstart,
  input  logic                next_line_first,
  input  logic [127:0]        next_trk_m,
  input  logic [31:0]         next_trk_f_a,
  input  logic [31:0]         next_trk_f_b,
  input  logic [15:0]         next_trk_phase,
  input  logic [23:0]         next_trk_integ,
  input  logic                next_ld_valid,
  input  logic [63:0]         next_ld_frq_a,
  input  logic [63:0]         next_ld_frq_b,
  input  logic [31:0]         next_ld_sta_a,
  input  logic [31:0]         next_ld_sta_b,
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
  logic                dsc_valid;
  logic [31:0]         dsc_data;
  logic                cor_valid;
  logic                cor_hit;
  logic [3:0]          cor_phase_a;
  logic [3:0]          cor_phase_b;
  logic [(E+1)*32-1:0] cor_lanes_a;
  logic [(E+1)*32-1:0] cor_lanes_b;
  logic                stk_valid_a;
  logic                stk_valid_b;
  logic                dif_valid_a;
  logic                dif_valid_b;
  logic                sol_done;
  logic [127:0]        sol_m_a;
  logic [127:0]        sol_m_b;
  logic [31:0]         sol_f_a;
  logic [31:0]         sol_f_b;
  logic                sol_weak_a;
  logic                sol_weak_b;
  logic [15:0]         jump_thr;
  logic                line_valid;
  logic [383:0]        line_data_a;
  logic [383:0]        line_data_b;
  logic                line_tstart;
  logic                line_first;
  logic [127:0]        trk_m;
  logic [31:0]         trk_f_a;
  logic [31:0]         trk_f_b;
  logic [15:0]         trk_phase;
  logic [23:0]         trk_integ;
  logic                ld_valid;
  logic [63:0]         ld_frq_a;
  logic [63:0]         ld_frq_b;
  logic [31:0]         ld_sta_a;
  logic [31:0]         ld_sta_b;
  logic                extra_a;
  logic                extra_b;

  always_ff @(posedge clk) begin
    rst <= next_rst;
    run <= next_run;
    dsc_valid <= next_dsc_valid;
    dsc_data <= next_dsc_data;
    cor_valid <= next_cor_valid;
    cor_hit <= next_cor_hit;
    cor_phase_a <= next_cor_phase_a;
    cor_phase_b <= next_cor_phase_b;
    cor_lanes_a <= next_cor_lanes_a;
    cor_lanes_b <= next_cor_lanes_b;
    stk_valid_a <= next_stk_valid_a;
    stk_valid_b <= next_stk_valid_b;
    dif_valid_a <= next_dif_valid_a;
    dif_valid_b <= next_dif_valid_b;
    sol_done <= next_sol_done;
    sol_m_a <= next_sol_m_a;
    sol_m_b <= next_sol_m_b;
    sol_f_a <= next_sol_f_a;
    sol_f_b <= next_sol_f_b;
    sol_weak_a <= next_sol_weak_a;
    sol_weak_b <= next_sol_weak_b;
    jump_thr <= next_jump_thr;
    line_valid <= next_line_valid;
    line_data_a <= next_line_data_a;
    line_data_b <= next_line_data_b;
    line_tstart <= next_line_tstart;
    line_first <= next_line_first;
    trk_m <= next_trk_m;
    trk_f_a <= next_trk_f_a;
    trk_f_b <= next_trk_f_b;
    trk_phase <= next_trk_phase;
    trk_integ <= next_trk_integ;
    ld_valid <= next_ld_valid;
    ld_frq_a <= next_ld_frq_a;
    ld_frq_b <= next_ld_frq_b;
    ld_sta_a <= next_ld_sta_a;
    ld_sta_b <= next_ld_sta_b;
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

  // original edges and any idle edges
  logic clk_a;
  logic clk_b;

  clock_gate u_cg_a (
    .clk     (clk),
    .en      (rst | run | flush_window | extra_a),
    .test_en (1'b0),
    .gclk    (clk_a)
  );

  clock_gate u_cg_b (
    .clk     (clk),
    .en      (rst | run | flush_window | extra_b),
    .test_en (1'b0),
    .gclk    (clk_b)
  );

  ctl_copy a (
    .clk         (clk_a),
    .rst         (rst),
    .run         (run),
    .dsc_valid   (dsc_valid),
    .dsc_data    (dsc_data),
    .cor_valid   (cor_valid),
    .cor_hit     (cor_hit),
    .cor_phase   (cor_phase_a),
    .cor_lanes   (cor_lanes_a),
    .stk_valid   (stk_valid_a),
    .dif_valid   (dif_valid_a),
    .sol_done    (sol_done),
    .sol_m       (sol_m_a),
    .sol_f       (sol_f_a),
    .sol_weak    (sol_weak_a),
    .jump_thr    (jump_thr),
    .line_valid  (line_valid),
    .line_data   (line_data_a),
    .line_tstart (line_tstart),
    .line_first  (line_first),
    .trk_m       (trk_m),
    .trk_f       (trk_f_a),
    .trk_phase   (trk_phase),
    .trk_integ   (trk_integ),
    .ld_valid    (ld_valid),
    .ld_frq      (ld_frq_a),
    .ld_sta      (ld_sta_a)
  );

  ctl_copy b (
    .clk         (clk_b),
    .rst         (rst),
    .run         (run),
    .dsc_valid   (dsc_valid),
    .dsc_data    (dsc_data),
    .cor_valid   (cor_valid),
    .cor_hit     (cor_hit),
    .cor_phase   (cor_phase_b),
    .cor_lanes   (cor_lanes_b),
    .stk_valid   (stk_valid_b),
    .dif_valid   (dif_valid_b),
    .sol_done    (sol_done),
    .sol_m       (sol_m_b),
    .sol_f       (sol_f_b),
    .sol_weak    (sol_weak_b),
    .jump_thr    (jump_thr),
    .line_valid  (line_valid),
    .line_data   (line_data_b),
    .line_tstart (line_tstart),
    .line_first  (line_first),
    .trk_m       (trk_m),
    .trk_f       (trk_f_b),
    .trk_phase   (trk_phase),
    .trk_integ   (trk_integ),
    .ld_valid    (ld_valid),
    .ld_frq      (ld_frq_b),
    .ld_sta      (ld_sta_b)
  );

  // cycle history
  logic started;
  logic run_before;
  logic in_burst;

  initial begin
    started = 1'b0;
    run_before = 1'b0;
    in_burst = 1'b0;
  end

  // in_burst: run has stayed at 1 since the estimators took a first word
  always_ff @(posedge clk) begin
    started <= 1'b1;
    run_before <= a.trk_run;
    in_burst <= !rst && run && ((a.est_valid && a.est_first) || in_burst);
  end

  // The first edge is a reset. The other assumptions are what the unit
  // pairs of the correlator, the estimators, the solver, the delay line,
  // the loop and the state memory give.
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (cor_valid) begin
      assume (cor_phase_a == cor_phase_b && cor_lanes_a == cor_lanes_b);
    end
    if (in_burst) begin
      assume (stk_valid_a == stk_valid_b && dif_valid_a == dif_valid_b);
    end
    if (sol_done) begin
      assume (sol_m_a == sol_m_b && sol_f_a == sol_f_b && sol_weak_a == sol_weak_b);
    end
    if (line_valid) begin
      assume (line_data_a == line_data_b);
    end
    if (run_before) begin
      assume (trk_f_a == trk_f_b);
    end
    if (ld_valid) begin
      assume (ld_frq_a == ld_frq_b && ld_sta_a == ld_sta_b);
    end
    if (!run && !flush_window) begin
      assume (!ld_valid);
    end
  end

`define SAME(name) (a.name == b.name)

  // Mark the queue entries written since the last reset. Both copies write
  // at the same edges, so the marks follow copy a.
  logic [3:0] dsc_written;
  logic [3:0] rec_written;
  logic       loaded;
  logic       jump_same;

  always_ff @(posedge clk_a) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        loaded <= 1'b0;
        jump_same <= 1'b0;
        dsc_written[i] <= 1'b0;
        rec_written[i] <= 1'b0;
      end else begin
        if (ld_valid) begin
          loaded <= 1'b1;
        end
        if (a.u_out.tstart) begin
          jump_same <= 1'b1;
        end else if (a.u_out.seed_now) begin
          jump_same <= loaded;
        end
        if (a.u_in.u_dsc.accept && a.u_in.u_dsc.wr_ptr == 2'(i)) begin
          dsc_written[i] <= 1'b1;
        end
        if (a.rec_push && a.u_out.u_rec.wr_ptr == 2'(i)) begin
          rec_written[i] <= 1'b1;
        end
      end
    end
  end

  // what the other units read
  always_comb begin
    if (started) begin
      // input sequencer
      assert (`SAME(dsc_ready) && `SAME(dsc_held) && `SAME(ev_dsc) && `SAME(ev_hit) && `SAME(ev_miss));
      assert (`SAME(est_valid) && `SAME(est_half) && `SAME(est_first) && `SAME(est_last));
      assert (`SAME(sol_start) && `SAME(mark_tstart) && `SAME(mark_first));
      if (a.est_valid) begin
        assert (`SAME(est_lanes));
      end
      if (a.est_half || a.est_first || a.est_last) begin
        assert (a.est_valid);
      end
      if (a.est_first) begin
        assert (!a.est_half);
      end
      if (a.u_in.want_solve) begin
        assert (in_burst);
      end
      if (a.u_in.state == 3'd5 && a.u_in.index >= 7'd2) begin
        assert (in_burst || (a.est_valid && a.est_first));
      end

      // output sequencer
      assert (`SAME(trk_valid) && `SAME(trk_start) && `SAME(trk_train) && `SAME(trk_run));
      assert (`SAME(trk_j) && `SAME(trk_p));
      if (a.trk_valid) begin
        assert (`SAME(trk_lanes));
      end
      if (a.trk_start) begin
        assert (`SAME(trk_m0) && `SAME(trk_f0));
      end
      assert (`SAME(ld_req) && `SAME(wb_req) && `SAME(bus_valid));
      if (a.ld_req) begin
        assert (`SAME(ld_onu));
      end
      if (a.wb_req) begin
        assert (`SAME(wb_onu));
      end
      if (a.wb_req && loaded && jump_same) begin
        assert (`SAME(wb_sta));
      end
      if (a.bus_valid && loaded) begin
        assert (`SAME(bus_data));
      end
      assert (`SAME(out_first) && `SAME(out_lane) && `SAME(bursts_in_line) && `SAME(ev_seed));
    end
  end

  // invariants for the induction
  always_comb begin
    if (started) begin
      // descriptor queue
      assert (`SAME(u_in.u_dsc.port_valid) && `SAME(u_in.u_dsc.ready_seen));
      assert (`SAME(u_in.u_dsc.wr_ptr) && `SAME(u_in.u_dsc.rd_ptr) && `SAME(u_in.u_dsc.count));
      if (a.u_in.u_dsc.port_valid) begin
        assert (`SAME(u_in.u_dsc.port_data));
      end
      assert (a.u_in.u_dsc.wr_ptr == a.u_in.u_dsc.rd_ptr + 2'(a.u_in.u_dsc.count) && a.u_in.u_dsc.count <= 3'd4);
      if (a.u_in.u_dsc.dsc_ready) begin
        assert (a.u_in.u_dsc.count <= 3'd2);
      end
      if (a.u_in.u_dsc.ready_seen) begin
        assert (a.u_in.u_dsc.count <= 3'd3);
      end
      for (int i = 0; i < 4; i++) begin
        if (dsc_written[i]) begin
          assert (`SAME(u_in.u_dsc.entry[i]));
        end
        if (2'(i - a.u_in.u_dsc.rd_ptr) < a.u_in.u_dsc.count) begin
          assert (dsc_written[i]);
        end
      end

      // input sequencer
      assert (`SAME(u_in.timer) && `SAME(u_in.seen_first) && `SAME(u_in.state));
      assert (`SAME(u_in.want_solve) && `SAME(u_in.solving) && `SAME(rec_push));
      if (a.u_in.seen_first) begin
        assert (`SAME(u_in.win_start));
      end
      if (a.u_in.state != 3'd0 || a.u_in.u_dsc.count != '0) begin
        assert (a.u_in.seen_first);
      end
      if (a.u_in.state == 3'd3 || a.u_in.state == 3'd4) begin
        assert (`SAME(u_in.win_end) && `SAME(u_in.opened));
      end
      assert (`SAME(u_in.step_valid) && `SAME(u_in.next_valid) && `SAME(u_in.staged));
      if (a.u_in.step_valid) begin
        assert (a.u_in.u_dsc.count != '0 && `SAME(u_in.step_start) && `SAME(u_in.step_end));
      end
      if (a.u_in.next_valid || a.u_in.staged) begin
        assert (a.u_in.step_valid && `SAME(u_in.next_start) && `SAME(u_in.next_end));
      end
      if (a.u_in.staged) begin
        assert (`SAME(u_in.next_opened) && `SAME(u_in.next_closed));
      end
      if (a.u_in.state == 3'd4) begin
        assert (`SAME(u_in.closed));
      end
      if (a.u_in.state != 3'd0) begin
        assert (`SAME(u_in.cur_onu) && `SAME(u_in.cur_len) && `SAME(u_in.cur_start) && `SAME(u_in.cur_width));
      end
      if (a.u_in.state == 3'd5) begin
        assert (`SAME(u_in.index));
      end
      if (a.u_in.state == 3'd5 || a.rec_push) begin
        assert (`SAME(rec_onu) && `SAME(rec_len) && `SAME(rec_phase));
      end

      // burst records
      assert (`SAME(u_out.u_rec.wr_ptr) && `SAME(u_out.u_rec.rd_ptr) && `SAME(u_out.u_rec.count));
      assert (`SAME(u_out.u_rec.full) && `SAME(u_out.u_rec.ready));
      assert (a.u_out.u_rec.wr_ptr == a.u_out.u_rec.rd_ptr + 2'(a.u_out.u_rec.count) && a.u_out.u_rec.count <= 3'd4);
      assert (a.u_out.u_rec.full == (a.u_out.u_rec.count == 3'd4));
      if (a.rec_push) begin
        assert (a.u_out.u_rec.count <= 3'd3 && a.u_in.state == 3'd5);
      end
      for (int i = 0; i < 4; i++) begin
        if (rec_written[i]) begin
          assert (`SAME(u_out.u_rec.onu[i]) && `SAME(u_out.u_rec.len[i]) && `SAME(u_out.u_rec.phase[i]));
        end
        if (2'(i - a.u_out.u_rec.rd_ptr) < a.u_out.u_rec.count) begin
          assert (rec_written[i]);
        end
        if (a.u_out.u_rec.ready[i]) begin
          assert (`SAME(u_out.u_rec.m[i]) && `SAME(u_out.u_rec.f[i]) && `SAME(u_out.u_rec.weak_bit[i]));
        end
      end

      // output sequencer
      assert (`SAME(u_out.active) && `SAME(u_out.owns) && `SAME(u_out.training) && `SAME(u_out.tracking));
      assert (`SAME(u_out.looping) && `SAME(u_out.wait_late) && `SAME(u_out.start_next) && `SAME(u_out.seq_next));
      assert (`SAME(u_out.index) && `SAME(u_out.phase) && `SAME(u_out.load_pending));
      if (a.u_out.active) begin
        assert (`SAME(u_out.onu) && `SAME(u_out.len) && `SAME(u_out.seq));
        assert (`SAME(u_out.flag_weak) && `SAME(u_out.flag_partial) && `SAME(u_out.flag_late));
      end
      if (a.u_out.tracking) begin
        assert (`SAME(u_out.count));
      end
      if (loaded) begin
        assert (`SAME(u_out.bound_high) && `SAME(u_out.bound_low) && `SAME(u_out.stats));
      end
      if (jump_same && a.u_out.active) begin
        assert (`SAME(u_out.flag_jump));
      end
      if (a.u_out.looping) begin
        assert (run_before);
      end

      // output sequencer states that a burst reaches
      if (!a.u_out.active) begin
        assert (!a.u_out.training && !a.u_out.tracking && !a.u_out.looping && !a.u_out.wait_late);
        assert (!a.u_out.start_next && !a.u_out.owns);
      end
      if (a.u_out.start_next) begin
        assert (a.u_out.head_ready);
      end
      if (a.u_out.owns) begin
        assert (a.u_out.rec_nonempty);
      end
      if (a.u_out.wait_late || a.u_out.start_next) begin
        assert (a.u_out.owns && !a.u_out.looping && a.u_out.tracking);
      end
      if (a.u_out.active) begin
        assert (a.u_out.owns != a.u_out.looping);
      end
      assert (a.u_out.active == (a.u_out.training || a.u_out.tracking) && !(a.u_out.training && a.u_out.tracking));

      // idle state after the flush
      if (!run_history[0]) begin
        assert (a.u_in.state == 3'd0 && !a.u_in.want_solve && !a.u_in.solving && !a.u_out.active);
        assert (a.u_in.u_dsc.count == '0 && !a.u_in.u_dsc.port_valid && a.u_out.u_rec.count == '0);
        assert (!a.u_out.looping && !a.u_out.load_pending && !a.u_out.wait_late && !a.u_out.start_next);
        assert (!a.u_out.owns && !a.u_out.training && !a.u_out.tracking && a.u_out.seq_next == '0);
        assert (a.u_out.index == '0 && a.u_out.phase == '0 && a.u_out.u_rec.ready == '0 && !a.u_out.u_rec.full);
        assert (a.u_in.timer == '0 && !a.u_in.seen_first && !a.est_valid && !a.est_half && !a.est_first);
        assert (!a.est_last && !a.mark_first && !a.rec_push && !a.ev_miss && !a.ev_seed);
        assert (!a.u_in.u_dsc.ready_seen && !a.dsc_ready && a.u_in.u_dsc.wr_ptr == '0 && a.u_in.u_dsc.rd_ptr == '0);
        assert (a.u_out.u_rec.wr_ptr == '0 && a.u_out.u_rec.rd_ptr == '0);
        assert (b.u_in.state == 3'd0 && !b.u_in.want_solve && !b.u_in.solving && !b.u_out.active);
        assert (b.u_in.u_dsc.count == '0 && !b.u_in.u_dsc.port_valid && b.u_out.u_rec.count == '0);
        assert (!b.u_out.looping && !b.u_out.load_pending && !b.u_out.wait_late && !b.u_out.start_next);
        assert (!b.u_out.owns && !b.u_out.training && !b.u_out.tracking && b.u_out.seq_next == '0);
        assert (b.u_out.index == '0 && b.u_out.phase == '0 && b.u_out.u_rec.ready == '0 && !b.u_out.u_rec.full);
        assert (b.u_in.timer == '0 && !b.u_in.seen_first && !b.est_valid && !b.est_half && !b.est_first);
        assert (!b.est_last && !b.mark_first && !b.rec_push && !b.ev_miss && !b.ev_seed);
        assert (!b.u_in.u_dsc.ready_seen && !b.dsc_ready && b.u_in.u_dsc.wr_ptr == '0 && b.u_in.u_dsc.rd_ptr == '0);
        assert (b.u_out.u_rec.wr_ptr == '0 && b.u_out.u_rec.rd_ptr == '0);
      end
    end
  end

endmodule
