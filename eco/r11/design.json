{
  "top": "uoq",
  "files": [
    "build/eco/r11/rtl/uoq_pkg.sv",
    "build/eco/r11/rtl/uoq_clock_gate.sv",
    "build/eco/r11/rtl/uoq_sync.sv",
    "build/eco/r11/rtl/uoq_reset_sync.sv",
    "build/eco/r11/rtl/uoq_sram_64x64.sv",
    "build/eco/r11/rtl/uoq_reset.sv",
    "build/eco/r11/rtl/uoq_fetch.sv",
    "build/eco/r11/rtl/uoq_byteq.sv",
    "build/eco/r11/rtl/uoq_align.sv",
    "build/eco/r11/rtl/uoq_steer.sv",
    "build/eco/r11/rtl/uoq_flush.sv",
    "build/eco/r11/rtl/uoq_uopq.sv",
    "build/eco/r11/rtl/uoq_head.sv",
    "build/eco/r11/rtl/uoq_merge.sv",
    "build/eco/r11/rtl/uoq_apb.sv",
    "build/eco/r11/rtl/uoq_tap.sv",
    "build/eco/r11/rtl/uoq_mbist.sv",
    "build/eco/r11/rtl/uoq.sv"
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
      "build/eco/r11/model/uoq_model.sv",
      "build/eco/r11/tb/uoq_tb_pkg.sv",
      "build/eco/r11/tb/uoq_apb_master.sv",
      "build/eco/r11/tb/uoq_tap_driver.sv",
      "build/eco/r11/tb/uoq_tb.sv"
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
      "+test=tap",
      "+test=steering",
      "+test=redirect",
      "+test=bist",
      "+test=errcount",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/r11/model/uoq_model.sv",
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
