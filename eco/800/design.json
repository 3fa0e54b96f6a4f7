{
  "top": "cre",
  "files": [
    "build/cre_800/src/rtl/cre_pkg.sv",
    "build/cre_800/src/rtl/cre_sram_256x64.sv",
    "build/cre_800/src/rtl/cre_clock_gate.sv",
    "build/cre_800/src/rtl/cre_sync.sv",
    "build/cre_800/src/rtl/cre_reset_sync.sv",
    "build/cre_800/src/rtl/cre_mod3.sv",
    "build/cre_800/src/rtl/cre_window.sv",
    "build/cre_800/src/rtl/cre_hold_queue.sv",
    "build/cre_800/src/rtl/cre_table.sv",
    "build/cre_800/src/rtl/cre_lane.sv",
    "build/cre_800/src/rtl/cre_pacer.sv",
    "build/cre_800/src/rtl/cre_buffer.sv",
    "build/cre_800/src/rtl/cre_copier.sv",
    "build/cre_800/src/rtl/cre_ring.sv",
    "build/cre_800/src/rtl/cre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cre_tb",
    "files": [
      "build/cre_800/src/tb/models/fakeram_256x64.v",
      "build/cre_800/src/tb/cre_tb.sv"
    ],
    "inc": [
      "build/cre_800/src",
      "build/cre_800/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=directed",
      "+test=start_zero",
      "+test=stripe_end",
      "+test=eight_streams",
      "+test=migration_end",
      "+test=resets",
      "+test=ring_resets",
      "+test=ring",
      "+test=copy_rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cre_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/cre_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
