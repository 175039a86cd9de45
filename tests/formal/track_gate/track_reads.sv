// Reads of the loop's outputs
module track_reads (
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         smp_in_valid,
  input  logic [383:0] smp_in_data,
  input  logic         dsc_valid,
  input  logic [31:0]  dsc_data,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  logic clk_core;

  clock_phase u_phase (
    .clk (clk_core)
  );

  typhoon_acq original (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .smp_in_valid  (smp_in_valid),
    .smp_in_data   (smp_in_data),
    .smp_out_valid (),
    .smp_out_data  (),
    .smp_out_first (),
    .smp_out_lane  (),
    .seed_valid    (),
    .seed_data     (),
    .dsc_valid     (dsc_valid),
    .dsc_data      (dsc_data),
    .dsc_ready     (),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (),
    .reg_rdata     (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      ()
  );


  // power-up reset
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (original.rst_core);
    end
  end

  // the cycle before, as the loop's clock gate and flops sample it
  logic rst_before;
  logic run_before;

  always_ff @(posedge clk_core) begin
    rst_before <= original.rst_core;
    run_before <= original.trk_run;
  end

  // loop controls and reads
  logic looping;
  logic use_solution;

  assign looping = original.u_burst_out.looping;
  assign use_solution = original.u_burst_out.use_solution;

  always_comb begin
    if (started) begin
      // a run of the loop begins with a start or follows a reset
      if (original.trk_run && !original.trk_start) begin
        assert (run_before || rst_before);
      end

      // A seed or an update that does not take the solution reads M, F and the phase.
      if (original.bus_valid && !use_solution) begin
        assert (run_before);
      end

      // a write-back while the loop runs its burst
      if (original.wb_req && looping) begin
        assert (run_before);
      end

      // The sequencer's clock stops only after an edge with run at 0, which
      // clears looping.
      assert (!looping || (run_before && !rst_before));
      if (!original.run_history[0]) begin
        assert (!looping);
      end
    end
  end

endmodule
