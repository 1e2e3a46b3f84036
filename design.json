{
  "top": "l2p_engine",
  "files": [
    "rtl/l2p_pkg.sv",
    "rtl/l2p_sync.sv",
    "rtl/l2p_reset_ctrl.sv",
    "rtl/l2p_clock_gate.sv",
    "rtl/l2p_async_fifo.sv",
    "rtl/l2p_fabric_side.sv",
    "rtl/l2p_steer.sv",
    "rtl/l2p_cfg_regs.sv",
    "rtl/l2p_queue.sv",
    "rtl/l2p_resp_merge.sv",
    "rtl/l2p_hub.sv",
    "rtl/l2p_outbox.sv",
    "rtl/l2p_spine.sv",
    "rtl/l2p_bank_fifo.sv",
    "rtl/l2p_spare_pool.sv",
    "rtl/l2p_sram_256x128.sv",
    "rtl/l2p_line_unpack.sv",
    "rtl/l2p_pending_buffer.sv",
    "rtl/l2p_reencode.sv",
    "rtl/l2p_bank.sv",
    "rtl/l2p_spill_queue.sv",
    "rtl/l2p_allocator.sv",
    "rtl/l2p_block_store.sv",
    "rtl/l2p_overflow.sv",
    "rtl/l2p_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2p_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/l2p_tb_pkg.sv",
      "tb/l2p_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/codec_vectors.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +more_seeds=17,25,26,29,31,35,46,48,49,112,149,191",
      "+test=codec +seed=2 +more_seeds=16,17,18,19,20,21",
      "+test=spill +seed=3",
      "+test=rate +seed=4",
      "+test=exhaust +seed=5",
      "+test=fill_race +seed=6",
      "+test=core_reset +seed=7 +more_seeds=12",
      "+test=fab_reset +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=random +seed=10 +more_seeds=11",
      "+test=overflow_mix +seed=13",
      "+test=ordering +seed=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l2p_model.py",
  "macros": [
    "fakeram_256x128",
    "l2p_bank",
    "l2p_overflow"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/l2p_engine.func.sdc"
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
