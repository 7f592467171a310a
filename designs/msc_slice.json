{
  "top": "msc_slice",
  "files": [
    "rtl/common/msc_pkg.sv",
    "rtl/common/msc_clock_gate.sv",
    "rtl/common/msc_ram_data.sv",
    "rtl/common/msc_ram_tag.sv",
    "rtl/common/msc_ram_wbuf.sv",
    "rtl/common/msc_reset_sync.sv",
    "rtl/common/msc_sync.sv",
    "rtl/common/msc_sync_falling.sv",
    "rtl/bank/*.sv",
    "rtl/sched/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "msc_tb",
    "files": [
      "tb/msc_tb_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=prefetch",
      "+test=backpressure",
      "+test=credits",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=ordering",
      "+test=starvation",
      "+test=model_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "msc_bank",
    "msc_sched"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msc_slice/config.mk",
    "sdc": [
      "sdc/msc_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
