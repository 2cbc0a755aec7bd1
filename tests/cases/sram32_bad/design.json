{
  "top": "pca_top",
  "files": [
    "rtl/ahb_bridge.sv",
    "rtl/bin_crossbar.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic.sv",
    "rtl/core_regs.sv",
    "rtl/derotator.sv",
    "rtl/despread_lane.sv",
    "rtl/estimate_buffer.sv",
    "rtl/ingress.sv",
    "rtl/lag_correlator.sv",
    "rtl/pass2_control.sv",
    "rtl/pca_top.sv",
    "rtl/port_transform.sv",
    "rtl/result_egress.sv",
    "rtl/sine_table.sv",
    "rtl/sram32/sram_256x128.sv",
    "tests/cases/sram32_bad/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tracking_filter.sv",
    "rtl/zc_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pca_tb",
    "files": [
      "tb/pca_registers_pkg.sv",
      "tb/pca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=basic +seed=1",
      "+test=backpressure +seed=1",
      "+test=gaps +seed=1",
      "+test=frame_clear +seed=1",
      "+test=saturation +seed=1",
      "+test=shifts +seed=1",
      "+test=settings_clear +seed=1",
      "+test=disable +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_fabric +seed=1",
      "+test=reset_both +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pca_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pca_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_branch",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
