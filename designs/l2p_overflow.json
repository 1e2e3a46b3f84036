{
  "top": "l2p_overflow",
  "files": [
    "rtl/l2p_pkg.sv",
    "rtl/l2p_clock_gate.sv",
    "rtl/l2p_spill_queue.sv",
    "rtl/l2p_allocator.sv",
    "rtl/l2p_sram_256x128.sv",
    "rtl/l2p_block_store.sv",
    "rtl/l2p_overflow.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2p_overflow_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/l2p_overflow_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=5",
      "+test=traffic +seed=1",
      "+test=exhaust +seed=2",
      "+test=reset +seed=3",
      "+test=spill_full +seed=4",
      "+test=alloc_sweep +seed=6"
    ]
  },
  "spec": "doc/partitions.rst",
  "model": "model/l2p_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/l2p_overflow.func.sdc",
      "constraints/partition_drive.sdc"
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
