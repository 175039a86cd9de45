// Write-back while looping
module track_writeback (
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

  // burst state of the output sequencer
  logic active;
  logic owns;
  logic training;
  logic tracking;
  logic looping;
  logic wait_late;
  logic start_next;

  assign active = original.u_burst_out.active;
  assign owns = original.u_burst_out.owns;
  assign training = original.u_burst_out.training;
  assign tracking = original.u_burst_out.tracking;
  assign looping = original.u_burst_out.looping;
  assign wait_late = original.u_burst_out.wait_late;
  assign start_next = original.u_burst_out.start_next;

  // A burst ends only while the loop runs it, so that track_reads covers every write-back.
  always_comb begin
    if (started && original.wb_req) begin
      assert (looping);
    end
  end

  // Without a loop, a burst is in training and owns its record, or it waits
  // for a late seed. These states hold without any timing, and they leave
  // the two cases that only the seed's timing excludes.
  always_comb begin
    if (started) begin
      assert (!(training && tracking) && !(wait_late && start_next));
      assert (!(training || tracking || looping) || active);
      assert (!(wait_late || start_next) || (tracking && !looping));
      assert (!(tracking && !looping) || wait_late || start_next);
      assert (!(training && !looping) || owns);
      assert (original.run_history[0] || !active);
    end
  end

endmodule
