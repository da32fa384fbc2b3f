{
  "top": "tmu_bank",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_bank.sv",
    "rtl/tmu_bank_lane.sv",
    "rtl/tmu_data_ram.sv",
    "rtl/tmu_tag_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tmu_tb",
    "files": [
      "rtl/tmu.sv",
      "rtl/tmu_accumulator.sv",
      "rtl/tmu_ahb_slave.sv",
      "rtl/tmu_bank_gate_ctrl.sv",
      "rtl/tmu_clock_gate.sv",
      "rtl/tmu_core.sv",
      "rtl/tmu_core_gate_ctrl.sv",
      "rtl/tmu_core_regs.sv",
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
      "rtl/tmu_tap_addrgen.sv",
      "rtl/tmu_tap_queue.sv",
      "tb/tmu_tb_mem.sv",
      "tb/tmu_tb_ahb.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=alias +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmu_bank/config.mk",
    "sdc": [
      "constraints/tmu_bank.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
