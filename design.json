{
  "top": "tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu.sv",
    "rtl/tmu_accumulator.sv",
    "rtl/tmu_ahb_slave.sv",
    "rtl/tmu_bank.sv",
    "rtl/tmu_bank_gate_ctrl.sv",
    "rtl/tmu_bank_lane.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_core.sv",
    "rtl/tmu_core_gate_ctrl.sv",
    "rtl/tmu_core_regs.sv",
    "rtl/tmu_data_ram.sv",
    "rtl/tmu_desc_ram.sv",
    "rtl/tmu_expander.sv",
    "rtl/tmu_fp16_convert.sv",
    "rtl/tmu_front.sv",
    "rtl/tmu_miss_fill.sv",
    "rtl/tmu_quad_slots.sv",
    "rtl/tmu_queue_ram.sv",
    "rtl/tmu_request_input.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_result_buffer.sv",
    "rtl/tmu_scheduler.sv",
    "rtl/tmu_sync.sv",
    "rtl/tmu_tag_ram.sv",
    "rtl/tmu_tap_addrgen.sv",
    "rtl/tmu_tap_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "tmu_tb",
    "files": [
      "tb/tmu_tb_mem.sv",
      "tb/tmu_tb_ahb.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=misses +seed=2",
      "+test=backpressure +seed=3",
      "+test=descriptors +seed=4",
      "+test=nonaffine +seed=5",
      "+test=alias +seed=6",
      "+test=edges +seed=7",
      "+test=formats +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_fabric +seed=10",
      "+test=reset_both +seed=11 +verilator+rand+reset+2",
      "+test=ahb +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "tmu_bank",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmu/config.mk",
    "sdc": [
      "constraints/tmu.sdc"
    ]
  },
  "goal": {
    "figure": "bilinear_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
