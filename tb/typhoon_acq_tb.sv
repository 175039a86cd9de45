// Typhoon-ACQ top-level testbench
`timescale 1ns/1ps

module typhoon_acq_tb;

  localparam int MAX_CYCLES = 131072;
  localparam int MAX_OPS = 8192;
  localparam int MAX_SEEDS = 4096;
  localparam int MAX_DSC = 1024;
  localparam int MAX_SEGS = 32;
  localparam int MAX_TRUTH = 4096;

  // script opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_EITHER = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_SEGMENT = 8'h05;
  localparam logic [7:0] OP_WAIT_CYCLE = 8'h06;
  localparam logic [7:0] OP_WAIT_SEGMENT = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_RESET_IN_ACCESS = 8'h0A;
  localparam logic [7:0] OP_MODE = 8'h0B;
  localparam logic [7:0] OP_DISABLE = 8'h0C;
  localparam logic [7:0] OP_STEP = 8'h0D;
  localparam logic [7:0] OP_FIGURE = 8'h0E;
  localparam logic [7:0] OP_RESET_IN_DSC = 8'h0F;
  localparam logic [7:0] OP_TEST_MODE = 8'h10;
  localparam logic [7:0] OP_HOLD = 8'h11;
  localparam logic [7:0] OP_RESET_HELD = 8'h12;
  localparam logic [7:0] OP_HEADER = 8'hFF;

  // checker modes
  localparam int MODE_OFF = 0;
  localparam int MODE_ZERO = 1;
  localparam int MODE_SEGMENT = 2;
  localparam int MODE_DISABLE = 3;
  localparam int MODE_IDLE = 4;

  // ports
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         smp_in_valid = 1'b0;
  logic [383:0] smp_in_data = '0;
  logic         smp_out_valid;
  logic [383:0] smp_out_data;
  logic         smp_out_first;
  logic [3:0]   smp_out_lane;
  logic         seed_valid;
  logic [191:0] seed_data;
  logic         dsc_valid = 1'b0;
  logic [31:0]  dsc_data = '0;
  logic         dsc_ready;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  typhoon_acq dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .smp_in_valid  (smp_in_valid),
    .smp_in_data   (smp_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data),
    .smp_out_first (smp_out_first),
    .smp_out_lane  (smp_out_lane),
    .seed_valid    (seed_valid),
    .seed_data     (seed_data),
    .dsc_valid     (dsc_valid),
    .dsc_data      (dsc_data),
    .dsc_ready     (dsc_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench data from tests/cases/<run>/
  logic [384:0] smp_mem [MAX_CYCLES];
  logic [390:0] exp_mem [MAX_CYCLES];
  logic [223:0] seed_mem [MAX_SEEDS];
  logic [95:0]  dsc_mem [MAX_DSC];
  logic [127:0] op_mem [MAX_OPS];
  logic [319:0] seg_mem [MAX_SEGS];
  logic [351:0] truth_mem [MAX_TRUTH];

  string test_name;
  string period_text;
  real   period_ns = 0.941;
  real   high_ns;
  int    errors = 0;
  int    max_errors = 50;
  int    checked_cycles = 0;
  int    checked_seeds = 0;
  int    checked_events = 0;
  int    checked_truth = 0;
  int    missed_updates = 0;
  int    checked_reads = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0t ps", message, $time);
    if (errors >= max_errors) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endtask

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk_core = 1'b0;
      #(period_ns - high_ns) clk_core = 1'b1;
    end
  end

  initial begin
    forever begin
      #4.0 clk_reg = ~clk_reg;
    end
  end

  // Watchdog, from each script's header
  realtime deadline = 0;

  initial begin
    forever begin
      #1000;
      if (deadline > 0 && $realtime > deadline) begin
        $display("BENCH FAIL watchdog expired in run %s", test_name);
        $finish;
      end
    end
  end

  // Core-side state
  int     mode = MODE_OFF;
  int     segment = -1;
  bit     armed = 1'b0;
  bit     active = 1'b0;
  int     cycle = 0;
  int     seg_base;
  int     seg_len;
  int     seed_ptr;
  int     seed_end;
  int     dsc_ptr;
  int     dsc_end;
  int     dsc_first;
  int     fig_start;
  int     fig_len;
  int     fig_in_end;
  int     fig_words;
  real    fig_from_ns;
  real    fig_to_ns;
  int     end_mode;
  int     truth_ptr = 0;
  int     truth_count = 0;
  int     quiet_burst = -1;
  bit     dropped = 1'b0;
  int     disable_ack = -1;
  int     last_kind = 0;
  int     last_onu = -1;
  int     accepted = 0;
  logic   powered = 1'b0;
  logic   in_core_reset = 1'b0;
  logic   in_reg_reset = 1'b0;
  logic   idle_dsc_valid = 1'b0;
  logic [31:0] idle_dsc_data = '0;

  function automatic logic [31:0] word32(input logic [319:0] line, input int index);
    return line[32 * index +: 32];
  endfunction

  function automatic bit outputs_zero();
    return !smp_out_valid && smp_out_data == '0 && !smp_out_first && smp_out_lane == '0
      && !seed_valid && seed_data == '0;
  endfunction

  // Angle limits of an event, in 1/256 degree
  function automatic real degrees(input real limit);
    return limit / 256.0;
  endfunction

  // Check a seed or update against the channel that the generator used:
  // its derotation applied to the channel at lane 0 of the message's word
  // must leave a near-identity matrix. Limits come with each event.
  task automatic check_truth(input logic [191:0] data, input logic [351:0] event_line, input string what);
    real m_re [4];
    real m_im [4];
    real h_re [4];
    real h_im [4];
    real g_re [4];
    real g_im [4];
    real theta;
    real c;
    real s;
    real a_re;
    real a_im;
    real gain0;
    real gain1;
    real crosstalk;
    real diff;
    real common;
    real trace_re;
    real trace_im;
    real det_re;
    real det_im;
    real ratio;
    real rotation;
    real f_err;
    real f_limit;
    string misses;
    theta = real'(data[21:6]) / 65536.0 * 6.283185307179586;
    c = $cos(theta);
    s = $sin(theta);
    for (int k = 0; k < 4; k++) begin
      a_re = real'($signed(data[54 + 32 * k +: 16])) / 16384.0;
      a_im = real'($signed(data[70 + 32 * k +: 16])) / 16384.0;
      m_re[k] = a_re * c + a_im * s;
      m_im[k] = a_im * c - a_re * s;
      h_re[k] = real'($signed(event_line[128 + 32 * k +: 16])) / 16384.0;
      h_im[k] = real'($signed(event_line[144 + 32 * k +: 16])) / 16384.0;
    end
    for (int row = 0; row < 2; row++) begin
      for (int col = 0; col < 2; col++) begin
        g_re[2 * row + col] = m_re[2 * row] * h_re[col] - m_im[2 * row] * h_im[col]
                            + m_re[2 * row + 1] * h_re[2 + col] - m_im[2 * row + 1] * h_im[2 + col];
        g_im[2 * row + col] = m_re[2 * row] * h_im[col] + m_im[2 * row] * h_re[col]
                            + m_re[2 * row + 1] * h_im[2 + col] + m_im[2 * row + 1] * h_re[2 + col];
      end
    end

    // Residual figures
    gain0 = $sqrt(g_re[0] * g_re[0] + g_im[0] * g_im[0]);
    gain1 = $sqrt(g_re[3] * g_re[3] + g_im[3] * g_im[3]);
    crosstalk = $sqrt(g_re[1] * g_re[1] + g_im[1] * g_im[1]);
    if ($sqrt(g_re[2] * g_re[2] + g_im[2] * g_im[2]) > crosstalk) crosstalk = $sqrt(g_re[2] * g_re[2] + g_im[2] * g_im[2]);
    crosstalk = crosstalk / ((gain0 + gain1) / 2.0 + 1.0e-9);
    diff = $atan2(g_im[0] * g_re[3] - g_re[0] * g_im[3], g_re[0] * g_re[3] + g_im[0] * g_im[3]) * 57.29577951308232;
    trace_re = g_re[0] + g_re[3];
    trace_im = g_im[0] + g_im[3];
    common = $atan2(trace_im, trace_re) * 57.29577951308232;
    det_re = g_re[0] * g_re[3] - g_im[0] * g_im[3] - g_re[1] * g_re[2] + g_im[1] * g_im[2];
    det_im = g_re[0] * g_im[3] + g_im[0] * g_re[3] - g_re[1] * g_im[2] - g_im[1] * g_re[2];
    ratio = $sqrt(trace_re * trace_re + trace_im * trace_im)
          / (2.0 * $sqrt($sqrt(det_re * det_re + det_im * det_im)) + 1.0e-12);
    if (ratio > 1.0) ratio = 1.0;
    rotation = 2.0 * $acos(ratio) * 57.29577951308232;
    if (diff < 0) diff = -diff;
    if (common < 0) common = -common;
    f_err = real'($signed(data[53:22] - event_line[127:96])) * 6.283185307179586 / 4294967296.0;
    if (f_err < 0) f_err = -f_err;
    f_limit = real'(event_line[95:64]) * 6.283185307179586 / 4294967296.0;

    // Name every figure over its limit
    misses = "";
    if (crosstalk > real'(event_line[63:48]) / 65536.0)
      misses = {misses, $sformatf(", crosstalk %0.4f over %0.4f", crosstalk, real'(event_line[63:48]) / 65536.0)};
    if (diff > degrees(real'(event_line[47:32])))
      misses = {misses, $sformatf(", differential phase %0.2f deg over %0.2f", diff, degrees(real'(event_line[47:32])))};
    if (common > degrees(real'(event_line[31:16])))
      misses = {misses, $sformatf(", carrier phase %0.2f deg over %0.2f", common, degrees(real'(event_line[31:16])))};
    if (rotation > degrees(real'(event_line[15:0])))
      misses = {misses, $sformatf(", rotation %0.2f deg over %0.2f", rotation, degrees(real'(event_line[15:0])))};
    if (f_err > f_limit)
      misses = {misses, $sformatf(", frequency %0.3e rad a symbol over %0.3e", f_err, f_limit)};
    if (gain0 < 0.85 || gain0 > 1.25 || gain1 < 0.85 || gain1 > 1.25)
      misses = {misses, $sformatf(", gains %0.3f %0.3f outside 0.85 to 1.25", gain0, gain1)};
    checked_truth++;
    if (misses == "") return;

    // Report the first update that misses in each burst, count the rest
    if (event_line[298:296] == 3'd2) begin
      missed_updates++;
      if (int'(event_line[287:272]) == quiet_burst) return;
      quiet_burst = int'(event_line[287:272]);
    end
    fail($sformatf("%s against the channel: %s (frequency error %0.3e rad a symbol, rotation %0.2f deg)",
                   what, misses.substr(2, misses.len() - 1), f_err, rotation));
  endtask

  // Check the events that the case gives for this cycle: a seed or update
  // of the burst's ONU, or the first-payload marker at its lane
  task automatic check_events();
    logic [351:0] event_line;
    int           kind;
    string        what;
    while (truth_ptr < truth_count && int'(truth_mem[truth_ptr][319:304]) == segment
           && int'(truth_mem[truth_ptr][351:320]) == cycle) begin
      event_line = truth_mem[truth_ptr];
      kind = int'(event_line[298:296]);
      what = $sformatf("burst %0d (ONU %0d)", event_line[287:272], event_line[295:288]);
      checked_events++;
      if (kind == 3) begin
        if (smp_out_valid !== 1'b1 || smp_out_first !== 1'b1 || smp_out_lane !== event_line[259:256]) begin
          fail($sformatf("%s: no first-payload marker at lane %0d in cycle %0d, smp_out_valid %0b first %0b lane %0d",
                         what, event_line[259:256], cycle, smp_out_valid, smp_out_first, smp_out_lane));
        end
      end else begin
        what = kind == 1 ? {"seed of ", what} : $sformatf("update of %s at tracked word %0d", what, event_line[271:256]);
        if (seed_valid !== 1'b1 || seed_data[191:190] !== 2'(kind) || seed_data[189:182] !== event_line[295:288]) begin
          fail($sformatf("%s missing in cycle %0d, seed_valid %0b kind %0d ONU %0d", what, cycle,
                         seed_valid, seed_data[191:190], seed_data[189:182]));
        end else if (event_line[303]) begin
          check_truth(seed_data, event_line, what);
        end
      end
      truth_ptr++;
    end
  endtask

  // Check the order of the seed bus and the seed's lead: an update carries
  // the ONU of the last seed, and the first payload word is the next valid
  // word after the seed's word (the one after that when p = 11, lane 0).
  int words_since_seed = 0;

  task automatic check_order();
    if (smp_out_valid && last_kind == 1) begin
      words_since_seed++;
    end
    if (seed_valid) begin
      if (seed_data[191:190] == 2'd1) begin
        last_kind = 1;
        last_onu = int'(seed_data[189:182]);
        words_since_seed = 0;
      end else if (seed_data[191:190] == 2'd2) begin
        if (last_onu != int'(seed_data[189:182])) begin
          fail($sformatf("update of ONU %0d follows the seed of ONU %0d", seed_data[189:182], last_onu));
        end
        if (last_kind == 1) begin
          fail("update before the first payload word of its burst");
        end
        last_kind = 2;
      end else begin
        fail($sformatf("seed bus kind %0d", seed_data[191:190]));
      end
    end
    if (smp_out_valid && smp_out_first) begin
      if (last_kind != 1) begin
        fail("first payload word without a seed before it");
      end else if (words_since_seed != (smp_out_lane == 4'd0 ? 2 : 1)) begin
        fail($sformatf("first payload word %0d valid words after its seed, lane %0d", words_since_seed, smp_out_lane));
      end
      last_kind = 3;
    end
  endtask

  // Core driver and checker, one pass per cycle
  always @(negedge clk_core) begin
    logic [390:0] expect_out;
    logic [223:0] expect_seed;
    logic [95:0]  offer;
    bit           seed_due;
    bit           zero;

    if (armed && dsc_ready === 1'b1) begin
      armed = 1'b0;
      active = 1'b1;
      cycle = 0;
      mode = MODE_SEGMENT;
      dropped = 1'b0;
      disable_ack = -1;
      last_kind = 0;
      last_onu = -1;
    end

    if (active) begin
      // Compare the outputs of this cycle
      expect_out = exp_mem[seg_base + cycle];
      seed_due = seed_ptr < seed_end && int'(seed_mem[seed_ptr][223:192]) == cycle;
      expect_seed = seed_due ? seed_mem[seed_ptr] : '0;
      zero = outputs_zero();
      if (mode == MODE_DISABLE && (disable_ack >= 0 && cycle > disable_ack + 16)) begin
        if (!zero) fail($sformatf("outputs after the disable, cycle %0d", cycle));
      end else if (mode == MODE_DISABLE && (dropped || (zero && (expect_out[389] || seed_due)))) begin
        dropped = 1'b1;
        if (!zero) fail($sformatf("output after the engine stopped, cycle %0d", cycle));
      end else if (mode == MODE_SEGMENT || mode == MODE_DISABLE) begin
        checked_cycles++;
        if (smp_out_valid !== expect_out[389]) begin
          fail($sformatf("segment %0d cycle %0d smp_out_valid %0b, expected %0b", segment, cycle, smp_out_valid, expect_out[389]));
        end
        if (smp_out_first !== expect_out[388] || smp_out_lane !== expect_out[387:384]) begin
          fail($sformatf("segment %0d cycle %0d smp_out_first %0b lane %0d, expected %0b lane %0d", segment, cycle,
                         smp_out_first, smp_out_lane, expect_out[388], expect_out[387:384]));
        end
        if (smp_out_data !== expect_out[383:0]) begin
          fail($sformatf("segment %0d cycle %0d smp_out_data %h, expected %h", segment, cycle, smp_out_data, expect_out[383:0]));
        end
        if (seed_valid !== seed_due || seed_data !== expect_seed[191:0]) begin
          fail($sformatf("segment %0d cycle %0d seed %0b %h, expected %0b %h", segment, cycle,
                         seed_valid, seed_data, seed_due, expect_seed[191:0]));
        end
        if (mode == MODE_SEGMENT && dsc_ready !== expect_out[390]) begin
          fail($sformatf("segment %0d cycle %0d dsc_ready %0b, expected %0b", segment, cycle, dsc_ready, expect_out[390]));
        end
        if (seed_due) checked_seeds++;
        check_order();
      end
      if (seed_due) seed_ptr++;
      if (mode == MODE_SEGMENT || mode == MODE_DISABLE) check_events();

      // Measure the workload
      if (fig_len > 0 && cycle >= fig_start && cycle < fig_start + fig_len && smp_out_valid) begin
        fig_words++;
      end

      // Time the span in which both sides carry traffic. It opens with the
      // first burst word at smp_out and closes as the last one at smp_in ends.
      if (fig_len > 0 && cycle == fig_start) fig_from_ns = $realtime;
      if (fig_len > 0 && cycle == fig_in_end) fig_to_ns = $realtime;

      // Offer the next descriptor, holding it until it transfers
      if (mode == MODE_SEGMENT && dsc_ptr < dsc_end && int'(dsc_mem[dsc_ptr][95:64]) <= cycle) begin
        offer = dsc_mem[dsc_ptr];
        dsc_valid = 1'b1;
        dsc_data = offer[31:0];
        if (dsc_ready === 1'b1) begin
          if (dsc_ptr == dsc_first && int'(offer[95:64]) != cycle) begin
            fail($sformatf("first descriptor accepted at cycle %0d, offered at %0d", cycle, offer[95:64]));
          end
          if (cycle > int'(offer[63:32])) begin
            fail($sformatf("descriptor %0d accepted at cycle %0d, after its window opened at %0d", dsc_ptr - dsc_first, cycle, offer[63:32]));
          end
          accepted++;
          dsc_ptr++;
        end
      end else begin
        dsc_valid = 1'b0;
        dsc_data = '0;
      end

      // Drive the samples of this cycle
      if (mode == MODE_SEGMENT || mode == MODE_DISABLE) begin
        smp_in_valid = smp_mem[seg_base + cycle][384];
        smp_in_data = smp_mem[seg_base + cycle][383:0];
      end

      cycle++;
      if (cycle >= seg_len) begin
        active = 1'b0;
        smp_in_valid = 1'b0;
        smp_in_data = '0;
        dsc_valid = 1'b0;
        dsc_data = '0;
        if (mode == MODE_SEGMENT && dsc_ptr != dsc_end) begin
          fail($sformatf("segment %0d ended with %0d descriptors not accepted", segment, dsc_end - dsc_ptr));
        end
        while (truth_ptr < truth_count && int'(truth_mem[truth_ptr][319:304]) == segment) begin
          fail($sformatf("segment %0d ended before its event in cycle %0d", segment, truth_mem[truth_ptr][351:320]));
          truth_ptr++;
        end
        if (mode == MODE_SEGMENT) mode = end_mode;
        else if (mode == MODE_DISABLE) mode = MODE_IDLE;
      end
    end else begin
      smp_in_valid = 1'b0;
      smp_in_data = '0;
      dsc_valid = idle_dsc_valid;
      dsc_data = idle_dsc_data;
      if ((mode == MODE_ZERO || mode == MODE_IDLE) && !outputs_zero()) begin
        fail($sformatf("outputs not zero while idle, valid %0b seed %0b", smp_out_valid, seed_valid));
      end
      if (mode == MODE_IDLE && dsc_ready !== 1'b0) begin
        fail("dsc_ready high while the engine is disabled");
      end
    end
  end

  // Flags that the asynchronous resets gate. The data flops clear at the
  // first edge of the synchronous reset, so data is checked from the sixth
  // cycle of a core reset.
  int core_reset_cycles = 0;

  always @(negedge clk_core) begin
    if (powered && in_core_reset) begin
      core_reset_cycles++;
      if (dsc_ready !== 1'b0 || smp_out_valid !== 1'b0 || seed_valid !== 1'b0) begin
        fail($sformatf("port flag high in a core reset: dsc_ready %0b smp_out_valid %0b seed_valid %0b",
                       dsc_ready, smp_out_valid, seed_valid));
      end
      if (core_reset_cycles > 6 && !outputs_zero()) begin
        fail("output data not zero in a core reset");
      end
    end else begin
      core_reset_cycles = 0;
    end
  end

  // Register read data rules. The read data flop clears in the third edge
  // of a register-port reset, after reg_ack has fallen.
  logic [31:0] held_rdata;
  logic        held_ack = 1'b0;
  int          reg_reset_cycles = 0;

  always @(negedge clk_reg) begin
    if (in_reg_reset) begin
      reg_reset_cycles = 4;
    end else if (reg_reset_cycles > 0) begin
      reg_reset_cycles--;
    end
    if (powered) begin
      if (reg_ack === 1'b0 && reg_rdata !== '0 && reg_reset_cycles == 0 && !in_reg_reset) begin
        fail($sformatf("reg_rdata %h while reg_ack is 0", reg_rdata));
      end
      if (reg_ack === 1'b1 && held_ack && reg_rdata !== held_rdata) begin
        fail("reg_rdata changed while reg_ack is 1");
      end
      if (in_reg_reset && reg_ack !== 1'b0) begin
        fail("reg_ack high in a register-port reset");
      end
    end
    held_ack = reg_ack === 1'b1;
    held_rdata = reg_rdata;
  end

  // The acknowledge rises only in answer to a request
  always @(posedge clk_reg) begin
    logic ack_before;
    ack_before = reg_ack === 1'b1;
    #1;
    if (powered && !ack_before && reg_ack === 1'b1 && reg_req !== 1'b1) begin
      fail("reg_ack rises without a request");
    end
  end

  // Register port master. A slow host keeps reg_req high for req_hold more
  // clk_reg cycles after it sees reg_ack.
  int req_hold = 0;

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int wait_cycles;
    done = 1'b0;
    rdata = '0;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      wait_cycles++;
      if (in_reg_reset) begin
        reg_req = 1'b0;
        return;
      end
      if (wait_cycles > 2000) begin
        fail($sformatf("no reg_ack for address %h", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    repeat (req_hold) begin
      @(negedge clk_reg);
      if (in_reg_reset) return;
      if (reg_ack !== 1'b1) begin
        fail($sformatf("reg_ack fell while reg_req is held for address %h", addr));
      end
    end
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      wait_cycles++;
      if (in_reg_reset) return;
      if (wait_cycles > 2000) begin
        fail($sformatf("reg_ack stays high for address %h", addr));
        return;
      end
    end
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit done;
    reg_access(1'b1, addr, wdata, rdata, done);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit done;
    reg_access(1'b0, addr, '0, rdata, done);
  endtask

  // Resets
  task automatic apply_reset(input int kind, input real length_ns);
    if (kind[0]) begin
      rst_core_n = 1'b0;
      in_core_reset = 1'b1;
    end
    if (kind[1]) begin
      rst_reg_n = 1'b0;
      in_reg_reset = 1'b1;
      reg_req = 1'b0;
    end
    #0.01;
    if (powered && kind[0] && (dsc_ready !== 1'b0 || smp_out_valid !== 1'b0 || seed_valid !== 1'b0)) begin
      fail("port flag still high as the core reset is asserted");
    end
    if (powered && kind[1] && reg_ack !== 1'b0) begin
      fail("reg_ack still high as the register-port reset is asserted");
    end
    #(length_ns - 0.01);
    if (powered && kind[0] && reg_ack !== 1'b0) begin
      fail("reg_ack high at the end of a core reset");
    end
    if (kind[0]) begin
      rst_core_n = 1'b1;
      in_core_reset = 1'b0;
    end
    if (kind[1]) begin
      rst_reg_n = 1'b1;
      in_reg_reset = 1'b0;
    end
  endtask

  // Reset in one cycle of a register write: the reset is asserted the given
  // number of core cycles after the request rises.
  bit reset_done;
  bit ack_early;

  task automatic reset_in_access(input int kind, input logic [15:0] addr, input logic [31:0] wdata,
                                 input int offset, input real length_ns);
    int wait_cycles;
    reset_done = 1'b0;
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    ack_early = 1'b0;
    fork
      begin
        repeat (offset) @(posedge clk_core);
        #0.1;
        apply_reset(kind, length_ns);
        reset_done = 1'b1;

        // After a core reset alone, the core leaves reset on the 4th clk_core
        // edge, the bridge performs the access again by the 7th, and the
        // acknowledge crosses on two clk_reg edges and is registered on the
        // third. An acknowledge seen before then skipped a reset stage. Test
        // mode takes the reset from the pin, so the count holds only outside it.
        if (kind == 1 && !test_mode) begin
          ack_early = 1'b1;
          repeat (7) @(posedge clk_core);
          repeat (3) @(posedge clk_reg);
          ack_early = 1'b0;
        end
      end
    join_none

    // Follow the handshake; a register-port reset abandons the access.
    wait_cycles = 0;
    while (1) begin
      @(negedge clk_reg);
      wait_cycles++;
      if (in_reg_reset) begin
        reg_req = 1'b0;
      end else if (reg_req && reg_ack === 1'b1) begin
        if (ack_early) begin
          fail($sformatf("reg_ack too soon after the core reset at offset %0d", offset));
        end
        reg_req = 1'b0;
      end else if (!reg_req && reg_ack === 1'b0 && reset_done) begin
        break;
      end
      if (wait_cycles > 4000) begin
        fail($sformatf("access stuck around a reset at offset %0d", offset));
        reg_req = 1'b0;
        break;
      end
    end
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // Core reset while the host still holds the request of an acknowledged
  // read. The acknowledge must be low by the end of the reset, which
  // apply_reset checks.
  task automatic reset_held_access(input logic [15:0] addr, input int offset, input logic [31:0] expect_data,
                                   input logic [31:0] mask, input real length_ns);
    int wait_cycles;
    @(negedge clk_reg);
    reg_we = 1'b0;
    reg_addr = addr;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail($sformatf("no reg_ack for address %h", addr));
        reg_req = 1'b0;
        return;
      end
    end
    checked_reads++;
    if ((reg_rdata & mask) !== (expect_data & mask)) begin
      fail($sformatf("read %h gave %h, expected %h under mask %h", addr, reg_rdata, expect_data, mask));
    end

    // Reset the core some core cycles later, with the request still high
    repeat (offset) @(posedge clk_core);
    #0.1;
    apply_reset(1, length_ns);
    repeat (4) @(negedge clk_reg);
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail($sformatf("reg_ack stays high for address %h", addr));
        return;
      end
    end
    reg_addr = '0;
  endtask

  // Reset in one phase of a descriptor transfer
  task automatic reset_in_descriptor(input int phase, input real length_ns);
    @(negedge clk_core);
    #0.05;
    idle_dsc_data = 32'h1000_8001;
    idle_dsc_valid = 1'b1;
    dsc_data = idle_dsc_data;
    dsc_valid = 1'b1;
    repeat (phase / 2) @(negedge clk_core);
    if (phase[0]) @(posedge clk_core);
    #0.1;
    apply_reset(1, length_ns);
    idle_dsc_valid = 1'b0;
    idle_dsc_data = '0;
  endtask

  // Start a segment: the core thread takes the first edge with dsc_ready high as cycle 0
  task automatic arm_segment(input int index);
    logic [319:0] line;
    line = seg_mem[index];
    segment = index;
    seg_base = word32(line, 0);
    seg_len = word32(line, 1);
    seed_ptr = word32(line, 2);
    seed_end = seed_ptr + word32(line, 3);
    dsc_ptr = word32(line, 4);
    dsc_first = dsc_ptr;
    dsc_end = dsc_ptr + word32(line, 5);
    fig_start = word32(line, 6);
    fig_len = word32(line, 7);
    fig_in_end = word32(line, 9);
    fig_words = 0;
    fig_from_ns = 0.0;
    fig_to_ns = 0.0;
    end_mode = word32(line, 8);
    armed = 1'b1;
  endtask

  // Script interpreter
  task automatic run_script();
    logic [127:0] op;
    logic [7:0]   code;
    logic [23:0]  arg;
    logic [31:0]  data;
    logic [31:0]  other;
    logic [31:0]  param;
    logic [31:0]  rdata;
    int           pc;
    int           tries;
    pc = 0;
    while (pc < MAX_OPS) begin
      op = op_mem[pc];
      code = op[127:120];
      arg = op[119:96];
      data = op[95:64];
      other = op[63:32];
      param = op[31:0];
      pc++;
      case (code)
        OP_END: return;
        OP_HEADER: ;
        OP_WRITE: reg_write(arg[15:0], data);
        OP_READ: begin
          reg_read(arg[15:0], rdata);
          checked_reads++;
          if ((rdata & other) !== (data & other)) begin
            fail($sformatf("read %h gave %h, expected %h under mask %h (step %0d)", arg[15:0], rdata, data, other, param));
          end
        end
        OP_READ_EITHER: begin
          reg_read(arg[15:0], rdata);
          checked_reads++;
          if (rdata !== data && rdata !== other) begin
            fail($sformatf("read %h gave %h, expected %h or %h (step %0d)", arg[15:0], rdata, data, other, param));
          end
        end
        OP_POLL: begin
          tries = 0;
          do begin
            reg_read(arg[15:0], rdata);
            tries++;
          end while ((rdata & other) !== (data & other) && tries < int'(param));
          if ((rdata & other) !== (data & other)) begin
            fail($sformatf("poll of %h gave %h, waiting for %h under mask %h", arg[15:0], rdata, data, other));
          end
        end
        OP_SEGMENT: arm_segment(int'(arg));
        OP_WAIT_CYCLE: begin
          while (!(active && cycle > int'(data)) && (active || armed)) begin
            @(negedge clk_core);
            #0.05;
          end
        end
        OP_WAIT_SEGMENT: begin
          while (active || armed) begin
            @(negedge clk_core);
            #0.05;
          end
        end
        OP_RESET: begin
          apply_reset(int'(arg), real'(data) / 1000.0);
          powered = 1'b1;
        end
        OP_RESET_IN_ACCESS: reset_in_access(int'(arg[23:16]), arg[15:0], data, int'(other), real'(param) / 1000.0);
        OP_RESET_IN_DSC: reset_in_descriptor(int'(data), real'(param) / 1000.0);
        OP_RESET_HELD: reset_held_access(arg[15:0], int'(arg[23:16]), data, other, real'(param) / 1000.0);
        OP_TEST_MODE: begin
          @(negedge clk_reg);
          test_mode = arg[0];
        end
        OP_HOLD: req_hold = int'(arg);
        OP_MODE: mode = int'(arg);
        OP_DISABLE: begin
          mode = MODE_DISABLE;
          reg_write(16'h0001, 32'h0);
          disable_ack = cycle;
        end
        OP_STEP: $display("bench: step %0d of %s at %0t ps", data, test_name, $time);
        OP_FIGURE: begin
          $display("FIGURE symbols_per_cycle %0.2f", 12.0 * real'(fig_words) / real'(fig_len));
          $display("FIGURE smp_out_burst_start_ns %0.3f", fig_from_ns);
          $display("FIGURE smp_in_burst_end_ns %0.3f", fig_to_ns);
        end
        default: fail($sformatf("unknown script op %h", code));
      endcase
    end
  endtask

  // Load one case from tests/cases/<run>/ and clear the state of the last
  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    $readmemh({dir, "script.hex"}, op_mem);
    $readmemh({dir, "seg.hex"}, seg_mem);
    $readmemh({dir, "smp.hex"}, smp_mem);
    $readmemh({dir, "exp.hex"}, exp_mem);
    $readmemh({dir, "seed.hex"}, seed_mem);
    $readmemh({dir, "dsc.hex"}, dsc_mem);
    $readmemh({dir, "truth.hex"}, truth_mem);
    truth_count = 0;
    while (truth_count < MAX_TRUTH && truth_mem[truth_count][351:320] !== 32'hFFFF_FFFF
           && !$isunknown(truth_mem[truth_count])) begin
      truth_count++;
    end
    truth_ptr = 0;
    quiet_burst = -1;
    mode = MODE_OFF;
    segment = -1;
    armed = 1'b0;
    active = 1'b0;
    req_hold = 0;
    checked_cycles = 0;
    checked_seeds = 0;
    checked_events = 0;
    checked_truth = 0;
    missed_updates = 0;
    checked_reads = 0;
    accepted = 0;
    deadline = $realtime + real'(op_mem[0][95:64]);
  endtask

  // Run each case of +test=, several joined by "+", one after the other
  initial begin
    string names;
    int    from;
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("test=%s", names)) begin
      names = "workload";
    end
    from = 0;
    for (int k = 0; k <= names.len(); k++) begin
      if (k < names.len() && names[k] != "+") continue;
      test_name = names.substr(from, k - 1);
      from = k + 1;
      load_case(test_name);
      $display("bench: run %s, clk_core period %0.3f ns, %0d events", test_name, period_ns, truth_count);

      // Both resets are low from time 0, and the script's first reset releases
      // them. Outputs are judged only after that.
      run_script();

      $display("bench: %s: %0d cycles, %0d seeds, %0d events, %0d messages against the channel, %0d register reads, %0d descriptors checked",
               test_name, checked_cycles, checked_seeds, checked_events, checked_truth, checked_reads, accepted);
      if (missed_updates > 0) begin
        $display("bench: %s: %0d updates missed the channel, the first of each burst reported", test_name, missed_updates);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
