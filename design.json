{
  "top": "sbec",
  "files": [
    "rtl/sbec_pkg.sv",
    "rtl/sbec_tables_pkg.sv",
    "rtl/sbec.sv",
    "rtl/sbec_apb.sv",
    "rtl/sbec_binarizer.sv",
    "rtl/sbec_bitout.sv",
    "rtl/sbec_cfg.sv",
    "rtl/sbec_coder.sv",
    "rtl/sbec_ctx_file.sv",
    "rtl/sbec_engine.sv",
    "rtl/sbec_fifo.sv",
    "rtl/sbec_grouper.sv",
    "rtl/sbec_icg.sv",
    "rtl/sbec_intake.sv",
    "rtl/sbec_merge.sv",
    "rtl/sbec_packer.sv",
    "rtl/sbec_rc.sv",
    "rtl/sbec_recdec.sv",
    "rtl/sbec_rq.sv",
    "rtl/sbec_revision.sv",
    "rtl/sbec_rst_sync.sv",
    "rtl/sbec_sram.sv",
    "rtl/sbec_store.sv",
    "rtl/sbec_sync.sv",
    "rtl/sbec_west.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbec_tb",
    "files": [
      "tb/sbec_tb_pkg.sv",
      "tb/sbec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=coincident",
      "+test=sparse",
      "+test=dense",
      "+test=reencode",
      "+test=fullness",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=settings",
      "+test=backpressure",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sbec_model/block.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sbec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_rate_pm",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
