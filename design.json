{
  "top": "srlu",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x256.v",
    "rtl/regfile_64x64.v",
    "rtl/reset_control.v",
    "rtl/request_port.v",
    "rtl/coalescer.v",
    "rtl/residency_bank.v",
    "rtl/bank_crossbar.v",
    "rtl/lane_select.v",
    "rtl/resolve.v",
    "rtl/replay_queue.v",
    "rtl/miss_table.v",
    "rtl/l1_request_port.v",
    "rtl/return_merge.v",
    "rtl/inbound_fifo.v",
    "rtl/fault_queue.v",
    "rtl/mmu_link.v",
    "rtl/config_regs.v",
    "rtl/srlu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "mmu_clk",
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
      "port": "mmu_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srlu_tb",
    "files": [
      "models/fakeram_256x128.v",
      "models/fakeram_256x64.v",
      "models/fakeram7_64x256.v",
      "models/fakeregfile_64x64.v",
      "models/ICGx1_ASAP7_75t_L.v",
      "tb/srlu_model.sv",
      "tb/srlu_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=faults",
      "+test=invalidates",
      "+test=backpressure",
      "+test=tables",
      "+test=core_reset",
      "+test=mmu_reset",
      "+test=review",
      "+test=second_review",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/srlu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/srlu_func.sdc"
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
