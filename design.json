{
  "top": "uoq",
  "files": [
    "rtl/uoq_pkg.sv",
    "rtl/uoq_clock_gate.sv",
    "rtl/uoq_sync.sv",
    "rtl/uoq_reset_sync.sv",
    "rtl/uoq_sram_64x64.sv",
    "rtl/uoq_reset.sv",
    "rtl/uoq_fetch.sv",
    "rtl/uoq_byteq.sv",
    "rtl/uoq_align.sv",
    "rtl/uoq_steer.sv",
    "rtl/uoq_flush.sv",
    "rtl/uoq_uopq.sv",
    "rtl/uoq_head.sv",
    "rtl/uoq_merge.sv",
    "rtl/uoq_apb.sv",
    "rtl/uoq_tap.sv",
    "rtl/uoq_mbist.sv",
    "rtl/uoq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uoq_tb",
    "files": [
      "model/uoq_model.sv",
      "tb/uoq_tb_pkg.sv",
      "tb/uoq_apb_master.sv",
      "tb/uoq_tap_driver.sv",
      "tb/uoq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=tap,tap_stopped",
      "+test=steering,prio_alternate",
      "+test=redirect,held_beat",
      "+test=bist,bist_status",
      "+test=errcount,stray_uop",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/uoq_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/uoq.sdc"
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
