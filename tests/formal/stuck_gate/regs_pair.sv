// Register file behind two clock gates

// one design's register file and bridge, joined as in typhoon_acq
module regs_copy
  import acq_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_regs,
  input  logic         rst_core,
  input  logic         clk_reg,
  input  logic         rst_reg,
  input  logic         rst_reg_async_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic [2:0]   dsc_held,
  input  logic [2:0]   bursts_in_line,
  input  logic         ev_dsc,
  input  logic         ev_hit,
  input  logic         ev_miss,
  input  logic         ev_seed,
  input  logic         host_done,
  input  logic [127:0] host_rdata,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [8:0]   bist_fail
);

  logic        acc_req;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;
  logic        core_active;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  acq_reg_bridge u_bridge (
    .clk_reg         (clk_reg),
    .clk_core        (clk_core),
    .clk_core_gated  (clk_regs),
    .rst_reg         (rst_reg),
    .rst_reg_async_n (rst_reg_async_n),
    .rst_core        (rst_core),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .acc_req         (acc_req),
    .acc_we          (acc_we),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_ack         (acc_ack),
    .acc_rdata       (acc_rdata),
    .core_active     (core_active)
  );

  logic         run;
  logic [9:0]   line_lat;
  logic [9:0]   d_applied;
  logic [9:0]   thresh;
  logic [3:0]   mu_rot;
  logic [3:0]   mu_phase;
  logic [3:0]   mu_freq;
  logic [15:0]  jump_thr;
  logic [15:0]  weak_thr;
  logic         host_req;
  logic         host_we;
  logic [1:0]   host_sel;
  logic [7:0]   host_onu;
  logic [127:0] host_wdata;
  logic         host_busy;
  logic         bist_start;

  acq_regs u_regs (
    .clk            (clk_regs),
    .rst            (rst_core),
    .acc_req        (acc_req),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata),
    .ev_dsc         (ev_dsc),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_seed        (ev_seed),
    .dsc_held       (dsc_held),
    .bursts_in_line (bursts_in_line),
    .run            (run),
    .line_lat       (line_lat),
    .d_applied      (d_applied),
    .thresh         (thresh),
    .mu_rot         (mu_rot),
    .mu_phase       (mu_phase),
    .mu_freq        (mu_freq),
    .jump_thr       (jump_thr),
    .weak_thr       (weak_thr),
    .host_req       (host_req),
    .host_we        (host_we),
    .host_sel       (host_sel),
    .host_onu       (host_onu),
    .host_wdata     (host_wdata),
    .host_done      (host_done),
    .host_rdata     (host_rdata),
    .host_busy      (host_busy),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

endmodule

module regs_pair
  import acq_pkg::*;
(
  input  logic         clk_reg,
  input  logic         rst_reg,
  input  logic         rst_reg_async_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         next_rst,
  input  logic [2:0]   next_dsc_held,
  input  logic [2:0]   next_bursts_in_line,
  input  logic         next_ev_dsc,
  input  logic         next_ev_hit,
  input  logic         next_ev_miss,
  input  logic         next_ev_seed,
  input  logic         next_host_done,
  input  logic [127:0] next_host_rdata,
  input  logic         next_bist_busy,
  input  logic         next_bist_done,
  input  logic [8:0]   next_bist_fail,
  input  logic         next_extra_a,
  input  logic         next_extra_b
);

  logic clk;

  clock_phase u_phase (
    .clk (clk)
  );

  // Hold the core inputs for a whole cycle. The register port and its
  // clock are free at every step, since clk_reg has no phase relation to
  // the core clock.
  logic         rst;
  logic [2:0]   dsc_held;
  logic [2:0]   bursts_in_line;
  logic         ev_dsc;
  logic         ev_hit;
  logic         ev_miss;
  logic         ev_seed;
  logic         host_done;
  logic [127:0] host_rdata;
  logic         bist_busy;
  logic         bist_done;
  logic [8:0]   bist_fail;
  logic         extra_a;
  logic         extra_b;

  always_ff @(posedge clk) begin
    rst <= next_rst;
    dsc_held <= next_dsc_held;
    bursts_in_line <= next_bursts_in_line;
    ev_dsc <= next_ev_dsc;
    ev_hit <= next_ev_hit;
    ev_miss <= next_ev_miss;
    ev_seed <= next_ev_seed;
    host_done <= next_host_done;
    host_rdata <= next_host_rdata;
    bist_busy <= next_bist_busy;
    bist_done <= next_bist_done;
    bist_fail <= next_bist_fail;
    extra_a <= next_extra_a;
    extra_b <= next_extra_b;
  end

  // The run history follows run of copy a on the ungated clock.
  logic [1:0] run_history;
  logic       flush_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_history <= '0;
    end else begin
      run_history <= {run_history[0], a.run};
    end
  end

  assign flush_window = run_history[1] | run_history[0];

  // Each gate takes run, the bridge's activity and the command flag of its
  // own copy, as u_cg_regs does.
  logic enable_a;
  logic enable_b;
  logic clk_a;
  logic clk_b;

  assign enable_a = rst | a.run | flush_window | a.core_active | bist_busy | a.host_busy | extra_a;
  assign enable_b = rst | b.run | flush_window | b.core_active | bist_busy | b.host_busy | extra_b;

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

  regs_copy a (
    .clk_core        (clk),
    .clk_regs        (clk_a),
    .rst_core        (rst),
    .clk_reg         (clk_reg),
    .rst_reg         (rst_reg),
    .rst_reg_async_n (rst_reg_async_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .dsc_held        (dsc_held),
    .bursts_in_line  (bursts_in_line),
    .ev_dsc          (ev_dsc),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss),
    .ev_seed         (ev_seed),
    .host_done       (host_done),
    .host_rdata      (host_rdata),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  regs_copy b (
    .clk_core        (clk),
    .clk_regs        (clk_b),
    .rst_core        (rst),
    .clk_reg         (clk_reg),
    .rst_reg         (rst_reg),
    .rst_reg_async_n (rst_reg_async_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .dsc_held        (dsc_held),
    .bursts_in_line  (bursts_in_line),
    .ev_dsc          (ev_dsc),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss),
    .ev_seed         (ev_seed),
    .host_done       (host_done),
    .host_rdata      (host_rdata),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // cycle history
  logic started;

  initial begin
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`define SAME(name) (a.name == b.name)

  // The first edge is a reset. The register side samples the core side
  // before that reset, so the copies start with the same register side,
  // synchronizers and handshake flops, and with the same word on acc_rdata.
  // The sequencers send no event after an edge
  // with run at 0, which ctl_pair proves, and the state memory signals
  // done only while a command is busy, which state_pair proves.
  always_comb begin
    if (!started) begin
      assume (rst);
      assume (`SAME(u_bridge.req_level) && `SAME(u_bridge.done) && `SAME(u_bridge.ack_flop) && `SAME(u_bridge.rdata_flop));
      assume (`SAME(u_bridge.hold_we) && `SAME(u_bridge.hold_addr) && `SAME(u_bridge.hold_wdata));
      assume (`SAME(u_bridge.u_req_sync.stage_1) && `SAME(u_bridge.u_req_sync.stage_2));
      assume (`SAME(u_bridge.u_reg_rst_sync.stage_1) && `SAME(u_bridge.u_reg_rst_sync.stage_2));
      assume (`SAME(u_bridge.u_ack_sync.stage_1) && `SAME(u_bridge.u_ack_sync.stage_2));
      assume (`SAME(u_bridge.u_core_rst_sync.stage_1) && `SAME(u_bridge.u_core_rst_sync.stage_2));
      assume (`SAME(u_bridge.ack_level) && `SAME(u_bridge.rdata_hold) && `SAME(u_bridge.busy));
      assume (`SAME(acc_ack) && `SAME(acc_rdata));
    end
    if (!run_history[0]) begin
      assume (!ev_dsc && !ev_hit && !ev_miss && !ev_seed);
    end
    if (host_done) begin
      assume (a.host_busy);
    end
  end

  // what the other units and the register port read
  always_comb begin
    if (started) begin
      assert (`SAME(run) && `SAME(line_lat) && `SAME(d_applied) && `SAME(thresh));
      assert (`SAME(mu_rot) && `SAME(mu_phase) && `SAME(mu_freq) && `SAME(jump_thr) && `SAME(weak_thr));
      assert (`SAME(host_req) && `SAME(host_we) && `SAME(host_sel) && `SAME(host_onu) && `SAME(host_wdata));
      assert (`SAME(host_busy) && `SAME(bist_start) && `SAME(core_active));
      assert (`SAME(reg_ack) && `SAME(reg_rdata));
    end
  end

  // invariants for the induction
  always_comb begin
    if (started) begin
      // bridge
      assert (`SAME(u_bridge.req_level) && `SAME(u_bridge.done) && `SAME(u_bridge.ack_flop));
      assert (`SAME(u_bridge.rdata_flop) && `SAME(u_bridge.hold_we) && `SAME(u_bridge.hold_addr) && `SAME(u_bridge.hold_wdata));
      assert (`SAME(u_bridge.u_req_sync.stage_1) && `SAME(u_bridge.u_req_sync.stage_2));
      assert (`SAME(u_bridge.u_reg_rst_sync.stage_1) && `SAME(u_bridge.u_reg_rst_sync.stage_2));
      assert (`SAME(u_bridge.u_ack_sync.stage_1) && `SAME(u_bridge.u_ack_sync.stage_2));
      assert (`SAME(u_bridge.u_core_rst_sync.stage_1) && `SAME(u_bridge.u_core_rst_sync.stage_2));
      assert (`SAME(u_bridge.busy) && `SAME(u_bridge.ack_level) && `SAME(acc_req));
      assert (`SAME(u_bridge.rdata_hold));
      if (a.u_bridge.busy) begin
        assert (`SAME(acc_we) && `SAME(acc_addr) && `SAME(acc_wdata));
      end
      if (a.acc_req || a.acc_ack) begin
        assert (a.u_bridge.busy);
      end

      // register file
      assert (`SAME(u_regs.ctrl_enable) && `SAME(u_regs.delay) && `SAME(u_regs.loop_gains) && `SAME(u_regs.limits));
      assert (`SAME(u_regs.mem_sel) && `SAME(u_regs.mem_wdata) && `SAME(u_regs.mem_rdata) && `SAME(u_regs.mem_busy));
      assert (`SAME(u_regs.cnt_dsc) && `SAME(u_regs.cnt_hit) && `SAME(u_regs.cnt_miss) && `SAME(u_regs.cnt_seed));
      assert (`SAME(acc_ack));
      if (a.u_regs.ctrl_enable != a.run || a.bist_start) begin
        assert (a.u_bridge.busy && a.acc_ack);
      end
      if (a.host_req) begin
        assert (a.host_busy);
      end
    end
  end

endmodule
