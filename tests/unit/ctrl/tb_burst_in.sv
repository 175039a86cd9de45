// Input sequencer testbench
module tb_burst_in;
  import acq_pkg::*;

  localparam int N = 12000;
  localparam int EST_LAT = 5;
  localparam int SOLVE_LAT = 40;
  localparam int LW = (E + 1) * 32;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic run = 1'b0;

  always #5 clk = ~clk;

  // cycle t is the time after rising edge t
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic           dsc_valid = 1'b0;
  logic [31:0]    dsc_data = '0;
  logic           dsc_ready;
  logic           cor_valid = 1'b0;
  logic           cor_hit = 1'b0;
  logic [3:0]     cor_phase = '0;
  logic [LW-1:0]  cor_lanes = '0;
  logic           est_valid;
  logic           est_half;
  logic           est_first;
  logic           est_last;
  logic [LW-1:0]  est_lanes;
  logic           stk_valid = 1'b0;
  logic           dif_valid = 1'b0;
  logic           sol_start;
  logic           sol_done = 1'b0;
  logic [127:0]   sol_m = '0;
  logic [31:0]    sol_f = '0;
  logic           sol_weak = 1'b0;
  logic           mark_tstart;
  logic           mark_first;
  logic           rec_push;
  logic [7:0]     rec_onu;
  logic [9:0]     rec_len;
  logic [3:0]     rec_phase;
  logic           rec_fill;
  logic [127:0]   rec_m;
  logic [31:0]    rec_f;
  logic           rec_weak;
  logic           rec_full = 1'b0;
  logic [2:0]     dsc_held;
  logic           ev_dsc;
  logic           ev_hit;
  logic           ev_miss;

  acq_burst_in dut (.*);

  // stimulus and expectation per cycle
  logic           in_valid [N];
  logic           in_hit [N];
  logic [3:0]     in_phase [N];
  logic           x_est_valid [N];
  logic           x_est_half [N];
  logic           x_est_first [N];
  logic           x_est_last [N];
  logic [LW-1:0]  x_lanes [N];
  logic           x_mark_tstart [N];
  logic           x_mark_first [N];
  logic           x_push [N];
  logic [21:0]    x_rec [N];
  logic           x_miss [N];
  logic           x_dsc [N];
  logic           x_start [N];
  logic           x_fill [N];
  logic           in_full [N];

  int errors = 0;
  int checks = 0;

  function automatic logic [LW-1:0] lanes_of(int edge_index);
    logic [LW-1:0] value;
    for (int l = 0; l <= E; l++) begin
      value[32*l +: 32] = 32'(edge_index) ^ (32'(l) << 24);
    end
    return value;
  endfunction

  // Sampling edge c reaches cor_* in cycle c + 1 + L_CORR.
  function automatic int cor_cycle(int edge_index);
    return edge_index + 1 + L_CORR;
  endfunction

  task automatic place(int edge_index, logic hit, logic [3:0] phase);
    in_valid[cor_cycle(edge_index)] = 1'b1;
    in_hit[cor_cycle(edge_index)] = hit;
    in_phase[cor_cycle(edge_index)] = phase;
  endtask

  // Place a burst: hit word at edge c0, then training words with gaps, and
  // set every expected output of the sequencer for it.
  int stk_at [$];
  int seed_val = 1;

  task automatic burst(int c0, logic [3:0] phase, logic [7:0] onu, logic [9:0] len,
                       int gap_every, output int f_cycle);
    int edges [$];
    int c;
    int t;
    int first_index;
    place(c0, 1'b1, phase);
    c = c0 + 1;
    for (int k = 1; k <= 66; k++) begin
      if (gap_every != 0 && k % gap_every == 0) begin
        c = c + 2;
      end
      place(c, 1'b0, 4'd0);
      edges.push_back(c);
      c = c + 1;
    end
    x_push[cor_cycle(c0) + 1] = 1'b1;
    x_rec[cor_cycle(c0) + 1] = {onu, len, phase};
    first_index = (phase == 4'd11) ? 65 : 64;
    for (int k = 1; k <= 66; k++) begin
      t = cor_cycle(edges[k-1]) + 1;
      if ((k >= 1 && k <= 31) || (k >= 33 && k <= 63)) begin
        x_est_valid[t] = 1'b1;
        x_est_half[t] = k >= 33;
        x_lanes[t] = lanes_of(edges[k-1]);
      end
      if (k == 1) begin
        x_est_first[t] = 1'b1;
        x_mark_tstart[t] = 1'b1;
        if (t - MARK_LAG != edges[k-1] + 1) begin
          $display("FAIL: MARK_LAG does not match the ingress timing");
          errors++;
        end
      end
      if (k == 63) begin
        x_est_last[t] = 1'b1;
        stk_at.push_back(t);
        x_start[t + EST_LAT + 2] = 1'b1;
        x_fill[t + EST_LAT + 2 + SOLVE_LAT] = 1'b1;
      end
      if (k == first_index) begin
        x_mark_first[t] = 1'b1;
        f_cycle = cor_cycle(edges[k-1]);
      end
    end
  endtask

  // MAC
  logic [31:0] mac_queue [$];
  int accept_edges [$];

  function automatic logic [31:0] descriptor(logic [7:0] onu, logic [9:0] len,
                                            logic [9:0] start, logic [3:0] width);
    return {width, start, len, onu};
  endfunction

  // A transfer happens at the edge where the port sees both flags high.
  always @(posedge clk) begin
    if (dsc_valid && dsc_ready) begin
      accept_edges.push_back(cycle + 1);
      void'(mac_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    dsc_valid <= mac_queue.size() != 0;
    dsc_data <= (mac_queue.size() != 0) ? mac_queue[0] : 32'hx;
  end

  // estimators and solver
  always @(posedge clk) begin
    if (est_first) begin
      stk_valid <= 1'b0;
      dif_valid <= 1'b0;
    end
    if (stk_at.size() != 0 && cycle + 1 == stk_at[0] + EST_LAT) begin
      stk_valid <= 1'b1;
    end
    if (stk_at.size() != 0 && cycle + 1 == stk_at[0] + EST_LAT + 2) begin
      dif_valid <= 1'b1;
      void'(stk_at.pop_front());
    end
  end

  int solve_at = -1;

  always @(posedge clk) begin
    sol_done <= 1'b0;
    if (sol_start) begin
      solve_at <= cycle + SOLVE_LAT;
    end
    if (cycle + 1 == solve_at) begin
      sol_done <= 1'b1;
      sol_m <= {4{32'(seed_val)}};
      sol_f <= 32'(seed_val) * 3;
      sol_weak <= seed_val[0];
      seed_val <= seed_val + 1;
    end
  end

  // drive cor_* from the arrays
  always @(negedge clk) begin
    if (cycle < N) begin
      cor_valid <= in_valid[cycle];
      cor_hit <= in_hit[cycle];
      cor_phase <= in_phase[cycle];
      cor_lanes <= in_valid[cycle] ? lanes_of(cycle - 1 - L_CORR) : '1;
      rec_full <= in_full[cycle];
    end
  end

  // compare every output in every cycle
  logic ready_due = 1'b0;

  task automatic expect_bit(string name, logic got, logic want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL: cycle %0d %s is %b, expected %b", cycle, name, got, want);
      end
    end
  endtask

  always @(negedge clk) begin
    if (cycle > 2 && cycle < N) begin
      expect_bit("est_valid", est_valid, x_est_valid[cycle]);
      expect_bit("est_half", est_half, x_est_half[cycle]);
      expect_bit("est_first", est_first, x_est_first[cycle]);
      expect_bit("est_last", est_last, x_est_last[cycle]);
      expect_bit("mark_tstart", mark_tstart, x_mark_tstart[cycle]);
      expect_bit("mark_first", mark_first, x_mark_first[cycle]);
      expect_bit("rec_push", rec_push, x_push[cycle]);
      expect_bit("ev_hit", ev_hit, x_push[cycle]);
      expect_bit("ev_miss", ev_miss, x_miss[cycle]);
      expect_bit("ev_dsc", ev_dsc, x_dsc[cycle]);
      expect_bit("sol_start", sol_start, x_start[cycle]);
      expect_bit("rec_fill", rec_fill, x_fill[cycle]);
      if (x_est_valid[cycle]) begin
        expect_bit("est_lanes", est_lanes == x_lanes[cycle], 1'b1);
      end
      if (x_push[cycle]) begin
        expect_bit("rec fields", {rec_onu, rec_len, rec_phase} == x_rec[cycle], 1'b1);
      end
      if (rec_fill) begin
        expect_bit("rec_m", rec_m == sol_m && rec_f == sol_f && rec_weak == sol_weak, 1'b1);
      end
      // ready is a flop of the held count of the previous cycle
      expect_bit("dsc_ready", dsc_ready, ready_due);
      expect_bit("held", dsc_held <= 3'd4, 1'b1);
    end
    ready_due = run && !rst && dsc_held < 3'd3;
  end

  // descriptors accepted, in order, show up as ev_dsc
  always @(posedge clk) begin
    if (dsc_valid && dsc_ready) begin
      x_dsc[cycle + 1] = 1'b1;
    end
  end

  int s [10];
  int f_cycle;
  int scratch;
  int fill_at;

  // Each step of the chain is a silent window of 64 cycles and then a burst
  // whose window starts burst_units[i] units after the silent one, so 8
  // opens it as the silent one closes. Its hit word is sampled hit_at[i]
  // edges after that close. The last step has two silent windows.
  localparam int CHAIN = 8;
  int burst_units [CHAIN] = '{8, 8, 8, 8, 8, 8, 9, 8};
  int hit_at [CHAIN] = '{0, 1, 2, 3, 4, 5, 8, 0};
  int chain_start;
  int chain_close;

  initial begin
    for (int t = 0; t < N; t++) begin
      in_valid[t] = 0;
      in_hit[t] = 0;
      in_phase[t] = 0;
      x_est_valid[t] = 0;
      x_est_half[t] = 0;
      x_est_first[t] = 0;
      x_est_last[t] = 0;
      x_lanes[t] = 0;
      x_mark_tstart[t] = 0;
      x_mark_first[t] = 0;
      x_push[t] = 0;
      x_rec[t] = 0;
      x_miss[t] = 0;
      x_dsc[t] = 0;
      x_start[t] = 0;
      x_fill[t] = 0;
      in_full[t] = 0;
    end

    $display("tb_burst_in: reset and enable");
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    repeat (2) @(posedge clk);
    #1 run = 1'b1;

    // Offer seven descriptors at once. The queue takes four plus the
    // transfer under way, and the rest wait for ready.
    mac_queue.push_back(descriptor(8'h11, 10'd32, 10'd40, 4'd2));
    mac_queue.push_back(descriptor(8'h22, 10'd40, 10'd60, 4'd1));
    mac_queue.push_back(descriptor(8'h33, 10'd50, 10'd60, 4'd3));
    mac_queue.push_back(descriptor(8'h44, 10'd60, 10'd60, 4'd0));
    mac_queue.push_back(descriptor(8'h55, 10'd70, 10'd1, 4'd0));
    mac_queue.push_back(descriptor(8'h66, 10'd80, 10'd19, 4'd0));
    mac_queue.push_back(descriptor(8'h77, 10'd90, 10'd90, 4'd4));
    wait (accept_edges.size() != 0);
    @(negedge clk);
    s[1] = accept_edges[0] + 8 * 40;
    s[2] = s[1] + 8 * 60;
    s[3] = s[2] + 8 * 60;
    s[4] = s[3] + 8 * 60;
    s[5] = s[4] + 8 * 1;
    s[6] = s[5] + 8 * 19;
    s[7] = s[6] + 8 * 90;
    $display("tb_burst_in: first acceptance at edge %0d, window starts %0d %0d %0d %0d %0d %0d %0d",
             accept_edges[0], s[1], s[2], s[3], s[4], s[5], s[6], s[7]);

    // window 1: a hit one edge early is ignored, the hit at the start is taken
    $display("tb_burst_in: window 1, hit at the first edge");
    place(s[1] - 1, 1'b1, 4'd2);
    burst(s[1], 4'd5, 8'h11, 10'd32, 0, f_cycle);

    // window 2: last edge of an 8-cycle window, phase 11, gaps in training
    $display("tb_burst_in: window 2, hit at the last edge, phase 11");
    burst(s[2] + 7, 4'd11, 8'h22, 10'd40, 7, f_cycle);

    // window 3: a hit one edge after the end is a miss
    $display("tb_burst_in: window 3, hit one edge late");
    place(s[3] + 24, 1'b1, 4'd1);
    x_miss[s[3] + 24 + L_CORR + 2] = 1'b1;

    // window 4: zero length stands for 128 cycles
    $display("tb_burst_in: window 4, zero length, hit at edge 127");
    burst(s[4] + 127, 4'd0, 8'h44, 10'd60, 0, f_cycle);

    // window 5 closed while window 4's training ran: taken late, missed at once
    $display("tb_burst_in: window 5 already closed when taken");
    x_miss[f_cycle + 6] = 1'b1;

    // window 6 is taken late and searched over its rest; the solver of
    // burst 4 is still busy for the first part of it
    $display("tb_burst_in: window 6 searched over its rest");
    scratch = f_cycle + 10 - 1 - L_CORR;
    place(scratch + 2, 1'b1, 4'd7);
    burst(s[6] + 120, 4'd9, 8'h66, 10'd80, 5, f_cycle);

    // window 7: a full record queue blocks the hit, so the window is a miss
    $display("tb_burst_in: window 7, hit while the record queue is full");
    place(s[7] + 10, 1'b1, 4'd2);
    for (int t = cor_cycle(s[7]) - 5; t < cor_cycle(s[7] + 40); t++) begin
      in_full[t] = 1'b1;
    end
    x_miss[s[7] + 32 + L_CORR + 2] = 1'b1;

    wait (cycle == s[7] + 60);
    $display("tb_burst_in: %0d descriptors accepted", accept_edges.size());
    if (accept_edges.size() != 7) begin
      $display("FAIL: expected 7 accepted descriptors");
      errors++;
    end

    // flush while idle and start again
    $display("tb_burst_in: flush");
    @(posedge clk);
    #1 run = 1'b0;
    @(negedge clk);
    @(negedge clk);
    expect_bit("flushed ready", dsc_ready, 1'b0);
    expect_bit("flushed held", dsc_held == 3'd0, 1'b1);
    @(posedge clk);
    #1 run = 1'b1;
    repeat (3) @(negedge clk);
    accept_edges.delete();
    mac_queue.push_back(descriptor(8'h88, 10'd100, 10'd5, 4'd2));
    wait (accept_edges.size() != 0);
    @(negedge clk);
    s[8] = accept_edges[0] + 8 * 5;
    $display("tb_burst_in: after the flush, window start %0d", s[8]);
    burst(s[8] + 3, 4'd3, 8'h88, 10'd100, 0, f_cycle);

    // flush while the solver works on burst 8, so its fill must not appear
    fill_at = -1;
    for (int t = s[8]; t < N; t++) begin
      if (x_fill[t]) begin
        fill_at = t;
      end
    end
    x_fill[fill_at] = 1'b0;
    wait (cycle == fill_at - 20);
    $display("tb_burst_in: flush while the solver runs, its fill is due in cycle %0d", fill_at);
    #1 run = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #1 run = 1'b1;

    repeat (400) @(posedge clk);

    // flush, then missed windows with the next window opening at once
    $display("tb_burst_in: windows that open as a missed window closes");
    @(posedge clk);
    #1 run = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #1 run = 1'b1;
    repeat (3) @(negedge clk);
    accept_edges.delete();
    for (int i = 0; i < CHAIN; i++) begin
      mac_queue.push_back(descriptor(8'(8'hA0 + 2 * i), 10'd32, (i == 0) ? 10'd5 : 10'd16, 4'd8));
      if (i == CHAIN - 1) begin
        mac_queue.push_back(descriptor(8'hB0, 10'd32, 10'd8, 4'd8));
      end
      mac_queue.push_back(descriptor(8'(8'hA1 + 2 * i), 10'd33, 10'(burst_units[i]), 4'd8));
    end
    wait (accept_edges.size() != 0);
    @(negedge clk);
    chain_start = accept_edges[0];
    for (int i = 0; i < CHAIN; i++) begin
      chain_start = chain_start + ((i == 0) ? 8 * 5 : 8 * 16);
      chain_close = chain_start + 64;
      x_miss[chain_close + L_CORR + 2] = 1'b1;
      if (i == CHAIN - 1) begin
        chain_start = chain_start + 8 * 8;
        chain_close = chain_start + 64;
        x_miss[chain_close + L_CORR + 2] = 1'b1;
      end
      chain_start = chain_start + 8 * burst_units[i];
      $display("tb_burst_in: window %0d edges after the miss at %0d, hit word %0d edges after it",
               chain_start - chain_close, chain_close, hit_at[i]);

      // A hit between the miss and a later window start is ignored.
      if (chain_start > chain_close) begin
        place(chain_start - 1, 1'b1, 4'd6);
      end
      burst(chain_close + hit_at[i], 4'(i), 8'(8'hA1 + 2 * i), 10'd33, 0, f_cycle);
    end
    wait (cycle == chain_start + 300);
    $display("tb_burst_in: %0d descriptors accepted", accept_edges.size());
    if (accept_edges.size() != 2 * CHAIN + 1) begin
      $display("FAIL: expected %0d accepted descriptors", 2 * CHAIN + 1);
      errors++;
    end

    if (errors == 0) begin
      $display("tb_burst_in: %0d checks, PASS", checks);
    end else begin
      $display("tb_burst_in: %0d errors in %0d checks, FAIL", errors, checks);
    end
    $finish;
  end

endmodule
