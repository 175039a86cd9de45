// Ingress and egress behind two clock gates
module io_pair
  import acq_pkg::*;
(
  input  logic         next_rst,
  input  logic         next_run,
  input  logic         next_smp_valid,
  input  logic [383:0] next_smp_data,
  input  logic         next_line_valid,
  input  logic [383:0] next_line_data_a,
  input  logic [383:0] next_line_data_b,
  input  logic         next_out_first,
  input  logic [3:0]   next_out_lane_a,
  input  logic [3:0]   next_out_lane_b,
  input  logic         next_bus_valid,
  input  logic [191:0] next_bus_data_a,
  input  logic [191:0] next_bus_data_b,
  input  logic         next_dsc_ready,
  input  logic         next_rst_async_n,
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
  logic         smp_valid;
  logic [383:0] smp_data;
  logic         line_valid;
  logic [383:0] line_data_a;
  logic [383:0] line_data_b;
  logic         out_first;
  logic [3:0]   out_lane_a;
  logic [3:0]   out_lane_b;
  logic         bus_valid;
  logic [191:0] bus_data_a;
  logic [191:0] bus_data_b;
  logic         dsc_ready;
  logic         rst_async_n;
  logic         extra_a;
  logic         extra_b;

  always_ff @(posedge clk) begin
    rst <= next_rst;
    run <= next_run;
    smp_valid <= next_smp_valid;
    smp_data <= next_smp_data;
    line_valid <= next_line_valid;
    line_data_a <= next_line_data_a;
    line_data_b <= next_line_data_b;
    out_first <= next_out_first;
    out_lane_a <= next_out_lane_a;
    out_lane_b <= next_out_lane_b;
    bus_valid <= next_bus_valid;
    bus_data_a <= next_bus_data_a;
    bus_data_b <= next_bus_data_b;
    dsc_ready <= next_dsc_ready;
    rst_async_n <= next_rst_async_n;
    extra_a <= next_extra_a;
    extra_b <= next_extra_b;
  end

  // The run history is clocked by every edge that can change it, so it
  // follows run on the ungated clock.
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

  // Each gate passes every edge that the original gate passes. The extra
  // enables stand for flush_window stuck at 1 and any other idle edges.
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

  // the bad case builds both copies from a mutant
`ifdef INGRESS_MUTANT
`define INGRESS acq_ingress_mutant
`else
`define INGRESS acq_ingress
`endif

  logic         ing_valid_a;
  logic         ing_valid_b;
  logic [383:0] ing_data_a;
  logic [383:0] ing_data_b;

  `INGRESS ingress_a (
    .clk          (clk_a),
    .rst          (rst),
    .run          (run),
    .smp_in_valid (smp_valid),
    .smp_in_data  (smp_data),
    .ing_valid    (ing_valid_a),
    .ing_data     (ing_data_a)
  );

  `INGRESS ingress_b (
    .clk          (clk_b),
    .rst          (rst),
    .run          (run),
    .smp_in_valid (smp_valid),
    .smp_in_data  (smp_data),
    .ing_valid    (ing_valid_b),
    .ing_data     (ing_data_b)
  );

  logic         smp_out_valid_a;
  logic         smp_out_valid_b;
  logic [383:0] smp_out_data_a;
  logic [383:0] smp_out_data_b;
  logic         smp_out_first_a;
  logic         smp_out_first_b;
  logic [3:0]   smp_out_lane_a;
  logic [3:0]   smp_out_lane_b;
  logic         seed_valid_a;
  logic         seed_valid_b;
  logic [191:0] seed_data_a;
  logic [191:0] seed_data_b;
  logic         dsc_ready_a;
  logic         dsc_ready_b;

  acq_egress egress_a (
    .clk           (clk_a),
    .rst           (rst),
    .run           (run),
    .line_valid    (line_valid),
    .line_data     (line_data_a),
    .out_first     (out_first),
    .out_lane      (out_lane_a),
    .bus_valid     (bus_valid),
    .bus_data      (bus_data_a),
    .dsc_ready_q   (dsc_ready),
    .rst_async_n   (rst_async_n),
    .smp_out_valid (smp_out_valid_a),
    .smp_out_data  (smp_out_data_a),
    .smp_out_first (smp_out_first_a),
    .smp_out_lane  (smp_out_lane_a),
    .seed_valid    (seed_valid_a),
    .seed_data     (seed_data_a),
    .dsc_ready     (dsc_ready_a)
  );

  acq_egress egress_b (
    .clk           (clk_b),
    .rst           (rst),
    .run           (run),
    .line_valid    (line_valid),
    .line_data     (line_data_b),
    .out_first     (out_first),
    .out_lane      (out_lane_b),
    .bus_valid     (bus_valid),
    .bus_data      (bus_data_b),
    .dsc_ready_q   (dsc_ready),
    .rst_async_n   (rst_async_n),
    .smp_out_valid (smp_out_valid_b),
    .smp_out_data  (smp_out_data_b),
    .smp_out_first (smp_out_first_b),
    .smp_out_lane  (smp_out_lane_b),
    .seed_valid    (seed_valid_b),
    .seed_data     (seed_data_b),
    .dsc_ready     (dsc_ready_b)
  );

  // cycle history
  logic started;

  initial begin
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The first edge is a reset. The egress data of the two designs need
  // only agree where the egress takes them, with run at 1 and no reset.
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (run && !rst && line_valid) begin
      assume (line_data_a == line_data_b);
      if (out_first) begin
        assume (out_lane_a == out_lane_b);
      end
    end
    if (run && !rst && bus_valid) begin
      assume (bus_data_a == bus_data_b);
    end
  end

  // what the rest of the design reads
  always_comb begin
    if (started) begin
      assert (ing_valid_a == ing_valid_b);
      if (ing_valid_a) begin
        assert (ing_data_a == ing_data_b);
      end
      assert (smp_out_valid_a == smp_out_valid_b);
      assert (smp_out_data_a == smp_out_data_b);
      assert (smp_out_first_a == smp_out_first_b);
      assert (smp_out_lane_a == smp_out_lane_b);
      assert (seed_valid_a == seed_valid_b);
      assert (seed_data_a == seed_data_b);
      assert (dsc_ready_a == dsc_ready_b);
    end
  end

  // invariants for the induction
  always_comb begin
    if (started) begin
      assert (ingress_a.port_valid == ingress_b.port_valid);
      assert (egress_a.smp_valid_q == egress_b.smp_valid_q && egress_a.seed_valid_q == egress_b.seed_valid_q);
      if (ingress_a.port_valid) begin
        assert (ingress_a.port_data == ingress_b.port_data);
      end
      if (!run_history[0]) begin
        assert (!ingress_a.port_valid && !ingress_b.port_valid);
        assert (!egress_a.smp_valid_q && smp_out_data_a == '0 && !smp_out_first_a && smp_out_lane_a == '0);
        assert (!egress_b.smp_valid_q && smp_out_data_b == '0 && !smp_out_first_b && smp_out_lane_b == '0);
        assert (!egress_a.seed_valid_q && seed_data_a == '0);
        assert (!egress_b.seed_valid_q && seed_data_b == '0);
      end
      if (!flush_window) begin
        assert (!ing_valid_a && !ing_valid_b);
      end
    end
  end

endmodule
