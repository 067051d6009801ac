{
  "top": "quena_rcs",
  "files": [
    "build/r12/src/rtl/rcs_clock_gate.sv",
    "build/r12/src/rtl/rcs_sync.sv",
    "build/r12/src/rtl/rcs_reset_sync.sv",
    "build/r12/src/rtl/rcs_sram_fp.sv",
    "build/r12/src/rtl/rcs_sram_queue.sv",
    "build/r12/src/rtl/rcs_sram_wheel.sv",
    "build/r12/src/rtl/rcs_fp_buffer.sv",
    "build/r12/src/rtl/rcs_requeue.sv",
    "build/r12/src/rtl/rcs_shaper.sv",
    "build/r12/src/rtl/rcs_calendar.sv",
    "build/r12/src/rtl/rcs_arbiter.sv",
    "build/r12/src/rtl/rcs_output.sv",
    "build/r12/src/rtl/rcs_regs.sv",
    "build/r12/src/rtl/rcs_apb.sv",
    "build/r12/src/rtl/quena_rcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "quena_rcs_tb",
    "files": [
      "build/r12/src/tb/quena_rcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic",
      "+test=fp_rate",
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_access",
      "+test=calendar",
      "+test=enable",
      "+test=overload",
      "+test=burst",
      "+test=jitter",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rcs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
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
    "figure": "bench_grants_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
