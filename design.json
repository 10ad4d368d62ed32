{
  "top": "craton_gmp",
  "files": [
    "rtl/craton_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/clock_reset.sv",
    "rtl/caui_rx.sv",
    "rtl/pcs_gearbox.sv",
    "rtl/am_lock.sv",
    "rtl/deskew_write.sv",
    "rtl/deskew_read.sv",
    "rtl/deskew.sv",
    "rtl/descrambler.sv",
    "rtl/block_filter.sv",
    "rtl/scrambler.sv",
    "rtl/gmp_packer.sv",
    "rtl/gmp_fifo.sv",
    "rtl/gmp_mapper.sv",
    "rtl/rate_loop.sv",
    "rtl/cfg_bridge.sv",
    "rtl/csr.sv",
    "rtl/craton_gmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "craton_gmp_tb",
    "files": [
      "tb/craton_gmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=errors",
      "+test=lane_loss",
      "+test=fill_window",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=div_sync",
      "+test=regmap",
      "+test=framer_pause"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/craton_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
