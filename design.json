{
  "top": "typhoon_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_burst_dsc.sv",
    "rtl/acq_burst_in.sv",
    "rtl/acq_burst_out.sv",
    "rtl/acq_burst_rec.sv",
    "rtl/acq_corr.sv",
    "rtl/acq_corr_argmax.sv",
    "rtl/acq_corr_count.sv",
    "rtl/acq_corr_metric.sv",
    "rtl/acq_diff.sv",
    "rtl/acq_diff_dot.sv",
    "rtl/acq_dly.sv",
    "rtl/acq_egress.sv",
    "rtl/acq_ingress.sv",
    "rtl/acq_mbist.sv",
    "rtl/acq_reg_bridge.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_seed.sv",
    "rtl/acq_seed_cordic.sv",
    "rtl/acq_seed_lane.sv",
    "rtl/acq_seed_norm.sv",
    "rtl/acq_seed_seq.sv",
    "rtl/acq_state.sv",
    "rtl/acq_stokes.sv",
    "rtl/acq_stokes_power.sv",
    "rtl/acq_track.sv",
    "rtl/acq_track_lane.sv",
    "rtl/acq_track_mac.sv",
    "rtl/acq_track_sincos.sv",
    "rtl/acq_track_terms.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_256x128.sv",
    "rtl/mem_256x32.sv",
    "rtl/mem_256x64.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/typhoon_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_reg",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "typhoon_acq_tb",
    "files": [
      "tb/typhoon_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=reset_core",
      "+test=reset_reg+reset_min",
      "+test=registers",
      "+test=bist",
      "+test=polarization",
      "+test=onu_state",
      "+test=ordering+disable",
      "+test=delay",
      "+test=missed_window+tracking",
      "+test=seed_phase"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/typhoon_acq.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
