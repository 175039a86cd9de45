// Correlator behind two clock gates
module corr_pair
  import acq_pkg::*;
(
  input  logic         next_rst,
  input  logic         next_run,
  input  logic         next_ing_valid,
  input  logic [383:0] next_ing_data_a,
  input  logic [383:0] next_ing_data_b,
  input  logic [9:0]   next_thresh,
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
  logic [9:0]   thresh;
  logic         extra_a;
  logic         extra_b;

  always_ff @(posedge clk) begin
    rst <= next_rst;
    run <= next_run;
    ing_valid <= next_ing_valid;
    ing_data_a <= next_ing_data_a;
    ing_data_b <= next_ing_data_b;
    thresh <= next_thresh;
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

  // the bad case builds both copies from a mutant
`ifdef CORR_MUTANT
`define CORR acq_corr_mutant
`else
`define CORR acq_corr
`endif

  logic                cor_valid_a;
  logic                cor_valid_b;
  logic                cor_hit_a;
  logic                cor_hit_b;
  logic [3:0]          cor_phase_a;
  logic [3:0]          cor_phase_b;
  logic [(E+1)*32-1:0] cor_lanes_a;
  logic [(E+1)*32-1:0] cor_lanes_b;

  `CORR a (
    .clk       (clk_a),
    .rst       (rst),
    .run       (run),
    .ing_valid (ing_valid),
    .ing_data  (ing_data_a),
    .thresh    (thresh),
    .cor_valid (cor_valid_a),
    .cor_hit   (cor_hit_a),
    .cor_phase (cor_phase_a),
    .cor_lanes (cor_lanes_a)
  );

  `CORR b (
    .clk       (clk_b),
    .rst       (rst),
    .run       (run),
    .ing_valid (ing_valid),
    .ing_data  (ing_data_b),
    .thresh    (thresh),
    .cor_valid (cor_valid_b),
    .cor_hit   (cor_hit_b),
    .cor_phase (cor_phase_b),
    .cor_lanes (cor_lanes_b)
  );

  // cycle history
  logic started;

  initial begin
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The first edge is a reset. The samples agree whenever ing_valid is 1,
  // which io_pair proves.
  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (ing_valid) begin
      assume (ing_data_a == ing_data_b);
    end
  end

`define SAME(name) (a.name == b.name)

  // The quarter counts and the metrics are cut in both copies, since the
  // solver cannot compare two copies of the count trees in time. Each cut
  // output takes any value, the same in both copies whenever the inputs are
  // the same.
`define SAME_COUNT(name) \
  if (`SAME(name.bits)) begin \
    assume (`SAME(name.count)); \
  end

`define SAME_METRIC(name) \
  if (`SAME(name.count_p) && `SAME(name.count_q)) begin \
    assume (`SAME(name.magnitude)); \
  end

  for (genvar p = 0; p < LANES; p++) begin : g_phase_cuts
    always_comb begin
      `SAME_METRIC(g_metric[p].u_x)
      `SAME_METRIC(g_metric[p].u_y)
    end

    for (genvar h = 0; h < 4; h++) begin : g_part_cuts
      always_comb begin
        `SAME_COUNT(g_phase[p].g_part[h].u_px)
        `SAME_COUNT(g_phase[p].g_part[h].u_qx)
        `SAME_COUNT(g_phase[p].g_part[h].u_py)
        `SAME_COUNT(g_phase[p].g_part[h].u_qy)
      end
    end
  end

  // what the input sequencer reads
  always_comb begin
    if (started) begin
      assert (cor_valid_a == cor_valid_b);
      assert (cor_hit_a == cor_hit_b);
      if (cor_valid_a) begin
        assert (cor_lanes_a == cor_lanes_b);
        assert (cor_phase_a == cor_phase_b);
      end
    end
  end

  // invariants for the induction
  always_comb begin
    if (started) begin
      assert (`SAME(hist_xi) && `SAME(hist_xq) && `SAME(hist_yi) && `SAME(hist_yq));
      assert (`SAME(valid_pipe));
      if (!run_history[0]) begin
        assert (a.valid_pipe == '0 && !cor_valid_a && !cor_hit_a);
        assert (a.hist_xi == '0 && a.hist_xq == '0 && a.hist_yi == '0 && a.hist_yq == '0);
        assert (b.valid_pipe == '0 && !cor_valid_b && !cor_hit_b);
        assert (b.hist_xi == '0 && b.hist_xq == '0 && b.hist_yi == '0 && b.hist_yq == '0);
      end
      if (a.valid_pipe[0]) begin
        assert (`SAME(lanes_pipe[0]));
        assert (`SAME(part_px) && `SAME(part_qx) && `SAME(part_py) && `SAME(part_qy));
      end
      if (a.valid_pipe[1]) begin
        assert (`SAME(lanes_pipe[1]));
        assert (`SAME(count_px) && `SAME(count_qx) && `SAME(count_py) && `SAME(count_qy));
      end
      if (a.valid_pipe[2]) begin
        assert (`SAME(lanes_pipe[2]) && `SAME(metric));
      end
      if (a.valid_pipe[3]) begin
        assert (`SAME(lanes_pipe[3]) && `SAME(reach_any));
        assert (`SAME(u_argmax.group_metric) && `SAME(u_argmax.group_phase));
      end
    end
  end

endmodule
