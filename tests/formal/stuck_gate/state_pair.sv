// State memory behind two clock gates
module state_pair
  import acq_pkg::*;
(
  input  logic         next_rst,
  input  logic         next_run,
  input  logic         next_ld_req,
  input  logic [7:0]   next_ld_onu_a,
  input  logic [7:0]   next_ld_onu_b,
  input  logic         next_wb_req,
  input  logic [7:0]   next_wb_onu_a,
  input  logic [7:0]   next_wb_onu_b,
  input  logic [127:0] next_wb_rot_a,
  input  logic [127:0] next_wb_rot_b,
  input  logic [63:0]  next_wb_frq_a,
  input  logic [63:0]  next_wb_frq_b,
  input  logic [31:0]  next_wb_sta_a,
  input  logic [31:0]  next_wb_sta_b,
  input  logic         next_host_req,
  input  logic         next_host_we,
  input  logic [1:0]   next_host_sel,
  input  logic [7:0]   next_host_onu,
  input  logic [127:0] next_host_wdata,
  input  logic         next_bist_busy,
  input  logic         next_bist_ce,
  input  logic         next_bist_we,
  input  logic [7:0]   next_bist_addr,
  input  logic         next_bist_wbit,
  input  logic         next_extra_a,
  input  logic         next_extra_b
);

  logic clk;

  clock_phase u_phase (
    .clk (clk)
  );

  // hold the inputs for a whole cycle
  logic         rst;
  logic         run;
  logic         ld_req;
  logic [7:0]   ld_onu_a;
  logic [7:0]   ld_onu_b;
  logic         wb_req;
  logic [7:0]   wb_onu_a;
  logic [7:0]   wb_onu_b;
  logic [127:0] wb_rot_a;
  logic [127:0] wb_rot_b;
  logic [63:0]  wb_frq_a;
  logic [63:0]  wb_frq_b;
  logic [31:0]  wb_sta_a;
  logic [31:0]  wb_sta_b;
  logic         host_req;
  logic         host_we;
  logic [1:0]   host_sel;
  logic [7:0]   host_onu;
  logic [127:0] host_wdata;
  logic         bist_busy;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wbit;
  logic         extra_a;
  logic         extra_b;

  always_ff @(posedge clk) begin
    rst <= next_rst;
    run <= next_run;
    ld_req <= next_ld_req;
    ld_onu_a <= next_ld_onu_a;
    ld_onu_b <= next_ld_onu_b;
    wb_req <= next_wb_req;
    wb_onu_a <= next_wb_onu_a;
    wb_onu_b <= next_wb_onu_b;
    wb_rot_a <= next_wb_rot_a;
    wb_rot_b <= next_wb_rot_b;
    wb_frq_a <= next_wb_frq_a;
    wb_frq_b <= next_wb_frq_b;
    wb_sta_a <= next_wb_sta_a;
    wb_sta_b <= next_wb_sta_b;
    host_req <= next_host_req;
    host_we <= next_host_we;
    host_sel <= next_host_sel;
    host_onu <= next_host_onu;
    host_wdata <= next_host_wdata;
    bist_busy <= next_bist_busy;
    bist_ce <= next_bist_ce;
    bist_we <= next_bist_we;
    bist_addr <= next_bist_addr;
    bist_wbit <= next_bist_wbit;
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

  // The command flag of the register file, which rises with host_req and
  // falls at the edge that sees host_done.
  logic host_done_a;
  logic host_done_b;
  logic host_pending;
  logic host_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_pending <= 1'b0;
    end else if (host_req) begin
      host_pending <= 1'b1;
    end else if (host_done_a) begin
      host_pending <= 1'b0;
    end
  end

  assign host_busy = host_req | host_pending;

  // original edges and any idle edges
  logic required;
  logic enable_a;
  logic enable_b;
  logic clk_a;
  logic clk_b;

  assign required = rst | run | flush_window | bist_busy | host_req | host_busy;
  assign enable_a = required | extra_a;
  assign enable_b = required | extra_b;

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

  // the bad case builds both copies from a mutant
`ifdef STATE_MUTANT
`define STATE acq_state_mutant
`else
`define STATE acq_state
`endif

  logic         ld_valid_a;
  logic         ld_valid_b;
  logic [63:0]  ld_frq_a;
  logic [63:0]  ld_frq_b;
  logic [31:0]  ld_sta_a;
  logic [31:0]  ld_sta_b;
  logic [127:0] host_rdata_a;
  logic [127:0] host_rdata_b;
  logic [127:0] bist_rot_a;
  logic [127:0] bist_rot_b;
  logic [63:0]  bist_frq_a;
  logic [63:0]  bist_frq_b;
  logic [31:0]  bist_sta_a;
  logic [31:0]  bist_sta_b;

  `STATE a (
    .clk               (clk_a),
    .rst               (rst),
    .ld_req            (ld_req),
    .ld_onu            (ld_onu_a),
    .ld_valid          (ld_valid_a),
    .ld_frq            (ld_frq_a),
    .ld_sta            (ld_sta_a),
    .wb_req            (wb_req),
    .wb_onu            (wb_onu_a),
    .wb_rot            (wb_rot_a),
    .wb_frq            (wb_frq_a),
    .wb_sta            (wb_sta_a),
    .host_req          (host_req),
    .host_we           (host_we),
    .host_sel          (host_sel),
    .host_onu          (host_onu),
    .host_wdata        (host_wdata),
    .host_done         (host_done_a),
    .host_rdata        (host_rdata_a),
    .bist_en           (bist_busy),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wbit         (bist_wbit),
    .st_bist_rdata_rot (bist_rot_a),
    .st_bist_rdata_frq (bist_frq_a),
    .st_bist_rdata_sta (bist_sta_a)
  );

  `STATE b (
    .clk               (clk_b),
    .rst               (rst),
    .ld_req            (ld_req),
    .ld_onu            (ld_onu_b),
    .ld_valid          (ld_valid_b),
    .ld_frq            (ld_frq_b),
    .ld_sta            (ld_sta_b),
    .wb_req            (wb_req),
    .wb_onu            (wb_onu_b),
    .wb_rot            (wb_rot_b),
    .wb_frq            (wb_frq_b),
    .wb_sta            (wb_sta_b),
    .host_req          (host_req),
    .host_we           (host_we),
    .host_sel          (host_sel),
    .host_onu          (host_onu),
    .host_wdata        (host_wdata),
    .host_done         (host_done_b),
    .host_rdata        (host_rdata_b),
    .bist_en           (bist_busy),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wbit         (bist_wbit),
    .st_bist_rdata_rot (bist_rot_b),
    .st_bist_rdata_frq (bist_frq_b),
    .st_bist_rdata_sta (bist_sta_b)
  );

  // cycle history
  logic       started;
  logic [1:0] bist_age;
  logic       load_busy_a;
  logic       load_busy_b;
  logic       load_held;
  logic       bist_read;

  initial begin
    started = 1'b0;
    bist_age = '0;
    load_held = 1'b0;
  end

  assign load_busy_a = a.ld_wait || a.mem_ld || a.out_ld || ld_valid_a;
  assign load_busy_b = b.ld_wait || b.mem_ld || b.out_ld || ld_valid_b;

  // load_held: an edge that only one gate passed found a load in flight,
  // and the two copies have not both finished their loads since
  always_ff @(posedge clk) begin
    started <= 1'b1;
    bist_read <= bist_busy && bist_ce && !bist_we;
    if (!bist_busy) begin
      bist_age <= '0;
    end else if (bist_age != 2'd3) begin
      bist_age <= bist_age + 2'd1;
    end
    if (rst) begin
      load_held <= 1'b0;
    end else if (enable_a != enable_b && (load_busy_a || load_busy_b)) begin
      load_held <= 1'b1;
    end else if (enable_a && enable_b && !load_busy_a && !load_busy_b) begin
      load_held <= 1'b0;
    end
  end

  // The macros are cut in both copies, so that each read word takes any
  // value. The read word is the same in both copies when both copies read
  // the same address at the same edge, since both macros start with the
  // same words and take the same writes, which the harness proves.
`define SAME_WORD(macro) \
  logic macro``_access_a; \
  logic macro``_access_b; \
  logic macro``_same; \
  initial macro``_same = 1'b0; \
  assign macro``_access_a = enable_a && a.u_``macro.u_ram.ce_in; \
  assign macro``_access_b = enable_b && b.u_``macro.u_ram.ce_in; \
  always_ff @(posedge clk) begin \
    if (macro``_access_a || macro``_access_b) begin \
      macro``_same <= macro``_access_a && macro``_access_b && a.u_``macro.u_ram.addr_in == b.u_``macro.u_ram.addr_in; \
    end \
  end \
  always_comb begin \
    if (macro``_same) begin \
      assume (a.u_``macro.u_ram.rd_out == b.u_``macro.u_ram.rd_out); \
    end \
  end

`define WRITE_SAME(macro) \
  if (macro``_access_a && a.u_``macro.u_ram.we_in) begin \
    assert (macro``_access_b && b.u_``macro.u_ram.we_in && a.u_``macro.u_ram.addr_in == b.u_``macro.u_ram.addr_in); \
    assert (a.u_``macro.u_ram.wd_in == b.u_``macro.u_ram.wd_in); \
  end \
  if (macro``_access_b && b.u_``macro.u_ram.we_in) begin \
    assert (macro``_access_a && a.u_``macro.u_ram.we_in); \
  end

  `SAME_WORD(rot)
  `SAME_WORD(frq)
  `SAME_WORD(sta)

  // The first edge is a reset. The output sequencer requests nothing after
  // an edge with run at 0, and its data agree with each request, which
  // ctl_pair proves. A command comes only while the register file is not
  // busy, and no load is requested while one waits, which acq_state checks.
  // BIST runs only while the engine is disabled and flushed and no command
  // is busy, as the register file accepts it, and its first element
  // accesses the macros at every edge.
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (!run_history[0]) begin
      assume (!ld_req && !wb_req);
    end
    if (ld_req) begin
      assume (ld_onu_a == ld_onu_b && !a.ld_wait);
    end
    if (wb_req) begin
      assume (wb_onu_a == wb_onu_b && wb_rot_a == wb_rot_b && wb_frq_a == wb_frq_b && wb_sta_a == wb_sta_b);
    end
    if (host_req) begin
      assume (!host_pending);
    end
    if (bist_busy) begin
      assume (!run && !flush_window && !host_busy);
      if (bist_age != 2'd3) begin
        assume (bist_ce);
      end
    end
  end

`define SAME(name) (a.name == b.name)

  // what the output sequencer, the register file and BIST read
  always_comb begin
    if (started) begin
      `WRITE_SAME(rot)
      `WRITE_SAME(frq)
      `WRITE_SAME(sta)
      assert (host_done_a == host_done_b && host_rdata_a == host_rdata_b);
      if (bist_read) begin
        assert (rot_same && frq_same && sta_same);
      end
      if (!load_held) begin
        assert (ld_valid_a == ld_valid_b);
        if (ld_valid_a) begin
          assert (ld_frq_a == ld_frq_b && ld_sta_a == ld_sta_b);
        end
      end
    end
  end

  // invariants for the induction
  always_comb begin
    if (started) begin
      // host commands
      assert (`SAME(host_wait) && `SAME(mem_host) && `SAME(mem_host_rd) && `SAME(out_host) && `SAME(out_host_rd));
      assert (3'(a.host_wait) + 3'(a.mem_host) + 3'(a.out_host) + 3'(host_done_a) <= 3'd1);
      if (a.host_wait || a.mem_host || a.out_host || host_done_a) begin
        assert (host_pending);
        assert (`SAME(host_we_q) && `SAME(host_sel_q) && `SAME(host_onu_q));
      end
      assert ((!a.mem_host_rd || a.mem_host) && (!a.out_host_rd || a.out_host));
      if (a.mem_host) begin
        assert (`SAME(mem_sel) && `SAME(ram_addr) && a.mem_sel == a.host_sel_q);
        assert ((a.mem_sel != 2'd0 || a.rot_ce) && (a.mem_sel != 2'd1 || a.frq_ce) && (a.mem_sel != 2'd2 || a.sta_ce));
      end
      if (a.out_host) begin
        assert (`SAME(out_sel));
      end
      if (a.out_host_rd) begin
        assert (a.out_sel == 2'd0 ? rot_same : a.out_sel == 2'd1 ? frq_same : a.out_sel != 2'd2 || sta_same);
      end

      // loads
      assert (`SAME(ld_wait));
      if (a.ld_wait) begin
        assert (flush_window && `SAME(ld_wait_onu));
      end
      if (!load_held) begin
        assert (`SAME(mem_ld) && `SAME(out_ld) && `SAME(frq_ce) && `SAME(sta_ce));
        if (a.out_ld) begin
          assert (frq_same && sta_same);
        end
        if (a.frq_ce || a.sta_ce) begin
          assert (`SAME(ram_addr));
        end
      end

      // macro controls
      assert (`SAME(rot_ce) && `SAME(rot_we) && `SAME(frq_we) && `SAME(sta_we));
      if (a.rot_ce) begin
        assert (`SAME(ram_addr));
      end
      if (a.rot_we) begin
        assert (`SAME(rot_wd));
      end
      if (a.frq_we) begin
        assert (`SAME(frq_wd));
      end
      if (a.sta_we) begin
        assert (`SAME(sta_wd));
      end
      if (a.rot_ce || a.rot_we || a.frq_we || a.sta_we) begin
        assert (flush_window || a.mem_host);
      end
      if (b.rot_ce || b.rot_we || b.frq_we || b.sta_we) begin
        assert (flush_window || b.mem_host);
      end
      assert ((!a.rot_we || a.rot_ce) && (!a.frq_we || a.frq_ce) && (!a.sta_we || a.sta_ce));
      if (a.frq_ce || a.sta_ce) begin
        assert (flush_window || a.mem_host || a.mem_ld);
      end
      if (b.frq_ce || b.sta_ce) begin
        assert (flush_window || b.mem_host || b.mem_ld);
      end
      if ((a.mem_ld || b.mem_ld) && bist_busy) begin
        assert (bist_age == 2'd0);
      end
      if (a.mem_ld && !load_held) begin
        assert (a.frq_ce && a.sta_ce);
      end
    end
  end

endmodule
