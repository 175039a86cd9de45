// Delay line behind two clock gates
module dly_pair
  import acq_pkg::*;
(
  input  logic         next_rst,
  input  logic         next_run,
  input  logic         next_ing_valid,
  input  logic [383:0] next_ing_data_a,
  input  logic [383:0] next_ing_data_b,
  input  logic         next_mark_tstart,
  input  logic         next_mark_first,
  input  logic [9:0]   next_line_lat,
  input  logic         next_bist_busy,
  input  logic         next_bist_ce,
  input  logic         next_bist_we,
  input  logic [7:0]   next_bist_addr,
  input  logic         next_bist_wbit,
  input  logic         next_pick,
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
  logic         ing_valid;
  logic [383:0] ing_data_a;
  logic [383:0] ing_data_b;
  logic         mark_tstart;
  logic         mark_first;
  logic [9:0]   line_lat;
  logic         bist_busy;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wbit;
  logic         pick;
  logic         extra_a;
  logic         extra_b;

  always_ff @(posedge clk) begin
    rst <= next_rst;
    run <= next_run;
    ing_valid <= next_ing_valid;
    ing_data_a <= next_ing_data_a;
    ing_data_b <= next_ing_data_b;
    mark_tstart <= next_mark_tstart;
    mark_first <= next_mark_first;
    line_lat <= next_line_lat;
    bist_busy <= next_bist_busy;
    bist_ce <= next_bist_ce;
    bist_we <= next_bist_we;
    bist_addr <= next_bist_addr;
    bist_wbit <= next_bist_wbit;
    pick <= next_pick;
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
  logic required;
  logic clk_a;
  logic clk_b;

  assign required = rst | run | flush_window | bist_busy;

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
`ifdef DLY_MUTANT
`define DLY acq_dly_mutant
`else
`define DLY acq_dly
`endif

  logic         line_valid_a;
  logic         line_valid_b;
  logic [383:0] line_data_a;
  logic [383:0] line_data_b;
  logic         line_tstart_a;
  logic         line_tstart_b;
  logic         line_first_a;
  logic         line_first_b;

  `DLY a (
    .clk            (clk_a),
    .rst            (rst),
    .run            (run),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data_a),
    .mark_tstart    (mark_tstart),
    .mark_first     (mark_first),
    .line_lat       (line_lat),
    .line_valid     (line_valid_a),
    .line_data      (line_data_a),
    .line_tstart    (line_tstart_a),
    .line_first     (line_first_a),
    .bist_en        (bist_busy),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .dly_bist_rdata ()
  );

  `DLY b (
    .clk            (clk_b),
    .rst            (rst),
    .run            (run),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data_b),
    .mark_tstart    (mark_tstart),
    .mark_first     (mark_first),
    .line_lat       (line_lat),
    .line_valid     (line_valid_b),
    .line_data      (line_data_b),
    .line_tstart    (line_tstart_b),
    .line_first     (line_first_b),
    .bist_en        (bist_busy),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .dly_bist_rdata ()
  );

  // cycle history
  logic started;

  initial begin
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // One word, picked freely among the valid words on ing_*, is followed
  // through the line. Its data ghost marks each register that holds it, its
  // age counts the edges since it was on ing_*, and it leaves line_* when
  // the age reaches the latency. A clear drops it.
  logic       tracked;
  logic [8:0] word_count;
  logic [9:0] word_lat;
  logic [9:0] age;
  logic       in_wd_hi;
  logic       in_wd_lo;
  logic       in_mem;
  logic       mem_half;
  logic [7:0] mem_addr;
  logic       in_rd_lo;
  logic       in_rd_hi;
  logic       in_cap_lo;
  logic       in_cap_hi;
  logic       in_line;
  logic       macro_access;
  logic       macro_write;
  logic [7:0] macro_addr;

  initial begin
    tracked = 1'b0;
  end

  assign age = 10'(9'(a.count - word_count));
  assign macro_access = a.u_mem[0].u_ram.ce_in;
  assign macro_write = a.u_mem[0].u_ram.we_in;
  assign macro_addr = a.u_mem[0].u_ram.addr_in;

  always_ff @(posedge clk) begin
    if (rst || !run || (tracked && age == word_lat)) begin
      tracked <= 1'b0;
      in_wd_hi <= 1'b0;
      in_wd_lo <= 1'b0;
      in_mem <= 1'b0;
      in_rd_lo <= 1'b0;
      in_rd_hi <= 1'b0;
      in_cap_lo <= 1'b0;
      in_cap_hi <= 1'b0;
      in_line <= 1'b0;
    end else begin
      if (!tracked && pick && ing_valid) begin
        tracked <= 1'b1;
        word_count <= a.count;
        word_lat <= line_lat;
      end
      in_wd_hi <= !tracked && pick && ing_valid;
      in_wd_lo <= in_wd_hi;

      // A write covers both halves of its address, and a read returns the
      // word that the address held before the edge.
      if (macro_access && macro_write && (in_wd_hi || in_wd_lo)) begin
        in_mem <= 1'b1;
        mem_half <= in_wd_hi;
        mem_addr <= macro_addr;
      end else if (macro_access && macro_write && macro_addr == mem_addr) begin
        in_mem <= 1'b0;
      end
      if (macro_access) begin
        in_rd_lo <= in_mem && !mem_half && macro_addr == mem_addr;
        in_rd_hi <= in_mem && mem_half && macro_addr == mem_addr;
      end
      in_cap_lo <= in_rd_lo;
      if (!a.count[0]) begin
        in_cap_hi <= in_rd_hi;
      end
      in_line <= (a.sel_ram && in_rd_lo) || (a.sel_lo && in_cap_lo) || (a.sel_hi && in_cap_hi);
    end
  end

  // The macros are cut in both copies. A read of the followed word gives
  // the same word in both copies, since both wrote it at the same edge to
  // the same address and neither has written that address since.
`ifndef FLAG_PART
  always_comb begin
    if (in_rd_lo) begin
      assume (a.ram_rdata[383:0] == b.ram_rdata[383:0]);
    end
    if (in_rd_hi) begin
      assume (a.ram_rdata[767:384] == b.ram_rdata[767:384]);
    end
  end
`endif

  // The first edge is a reset. The words agree whenever ing_valid is 1,
  // which io_pair proves, and the markers are 0 after an edge with run at
  // 0, which ctl_pair proves. line_lat is in range and holds while a word
  // is in the line, which input_spacing proves, and BIST runs only while
  // the engine is disabled and flushed, as the register file accepts it.
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (ing_valid) begin
      assume (ing_data_a == ing_data_b);
    end
    if (!run_history[0]) begin
      assume (!mark_tstart && !mark_first);
    end
    if (run && !rst) begin
      assume (line_lat >= 10'(D_MIN - IO_LAT) && line_lat <= 10'(D_MAX - IO_LAT));
    end
    if (tracked) begin
      assume (line_lat == word_lat);
    end
    if (bist_busy) begin
      assume (!run && !flush_window);
    end
  end

`define SAME(name) (a.name == b.name)

  // Run the flag line (FLAG_PART) and the data (DATA_PART) as two proofs,
  // since each takes under a minute and the whole harness four. Without a
  // macro both parts are read.

  // what the output sequencer and the egress read
  always_comb begin
    if (started) begin
`ifndef DATA_PART
      assert (line_valid_a == line_valid_b && line_tstart_a == line_tstart_b && line_first_a == line_first_b);
      if (tracked && age == word_lat) begin
        assert (line_valid_a);
      end
`endif
`ifndef FLAG_PART
      if (tracked && age == word_lat) begin
        assert (line_data_a == line_data_b);
      end
`endif
    end
  end

  // The read of the followed word comes at the age given by the latency
  // and by the half that holds the word.
  logic [9:0] read_age;

  assign read_age = word_lat - 10'd1 - 10'(!word_lat[0]) - 10'(word_count[0]);

  // invariants for the induction
  always_comb begin
    if (started) begin
      // controls
      assert (`SAME(count) && `SAME(ram_ce) && `SAME(ram_we) && `SAME(g_lag.valid_pipe));
      if (!run_history[0]) begin
        assert (a.count == '0 && !a.ram_ce && !a.ram_we && a.g_lag.valid_pipe == '0);
      end
      if (tracked) begin
        assert (run_history[0] && age >= 10'd1 && age <= word_lat);
        assert (word_lat >= 10'(D_MIN - IO_LAT) && word_lat <= 10'(D_MAX - IO_LAT));
      end

`ifndef DATA_PART
      // flag line, and the followed word's flag
      assert (`SAME(pipe_valid) && `SAME(pipe_tstart) && `SAME(pipe_first));
      if (run_history[0]) begin
        assert (`SAME(entry_low) && `SAME(entry_mid) && `SAME(entry_top));
      end
      if (!run_history[0]) begin
        assert (a.pipe_valid == '0 && a.pipe_tstart == '0 && a.pipe_first == '0);
      end
      if (tracked && age >= 10'd2) begin
        assert (a.entry_low == 8'd1 << 3'(word_lat - 10'(MARK_LAG + 1)));
        assert (a.entry_mid == 8'd1 << 3'((word_lat - 10'(MARK_LAG + 1)) >> 3));
        assert (a.entry_top == 8'd1 << 3'((word_lat - 10'(MARK_LAG + 1)) >> 6));
      end
      if (tracked && age <= 10'(MARK_LAG)) begin
        assert (a.g_lag.valid_pipe[age - 10'd1]);
      end
      if (tracked && age > 10'(MARK_LAG)) begin
        assert (a.pipe_valid[word_lat - age]);
      end
`endif

`ifndef FLAG_PART
      // the followed word's data
      if (!tracked) begin
        assert (!in_wd_hi && !in_wd_lo && !in_mem && !in_rd_lo && !in_rd_hi && !in_cap_lo && !in_cap_hi && !in_line);
      end
      if (tracked) begin
        assert (in_wd_hi == (age == 10'd1) && in_wd_lo == (age == 10'd2));
        assert (in_mem == (age >= (word_count[0] ? 10'd2 : 10'd3)));
        assert (in_rd_lo == (!word_count[0] && age == read_age));
        assert (in_rd_hi == (word_count[0] && age == read_age));
        assert (in_cap_lo == (!word_count[0] && age == read_age + 10'd1));
        assert (in_cap_hi == (word_count[0] && age >= read_age + 10'd1 && age <= read_age + 10'd2));
        assert (in_line == (age == word_lat));
      end
      if (in_mem) begin
        assert (mem_addr == word_count[8:1] && mem_half == word_count[0]);
      end
      if (tracked && age == 10'd1 && word_count[0]) begin
        assert (a.ram_ce && a.ram_we && a.ram_addr == word_count[8:1] && `SAME(ram_addr));
      end
      if (tracked && age >= 10'd2) begin
        assert (a.pair_back == word_lat[8:1] - 8'd1 - {7'd0, !word_lat[0]} && a.lat_odd == word_lat[0]);
        assert (a.ram_ce && a.ram_we == !a.count[0]);
        assert (a.sel_ram == (a.lat_odd && !a.count[0]) && a.sel_lo == (!a.lat_odd && a.count[0]));
        assert (a.sel_hi == (a.lat_odd == a.count[0]));
        assert (a.ram_addr == (a.count[0] ? 8'(9'(a.count - 9'd1) >> 1) - a.pair_back : 8'(9'(a.count - 9'd1) >> 1)));
        assert (`SAME(ram_addr) && `SAME(sel_ram) && `SAME(sel_lo) && `SAME(sel_hi));
      end
      if (in_wd_hi) begin
        assert (`SAME(wd_hi));
      end
      if (in_wd_lo) begin
        assert (`SAME(wd_lo));
      end
      if (in_cap_lo) begin
        assert (`SAME(cap_lo));
      end
      if (in_cap_hi) begin
        assert (`SAME(cap_hi));
      end
      if (in_line) begin
        assert (`SAME(line_data));
      end
`endif
    end
  end

endmodule
