{
  "top": "rmt_slice",
  "files": [
    "build/a1/src/rtl/rmt_slice.v",
    "build/a1/src/rtl/rmt_command.v",
    "build/a1/src/rtl/rmt_key_builder.v",
    "build/a1/src/rtl/rmt_subif_way.v",
    "build/a1/src/rtl/rmt_mac_way.v",
    "build/a1/src/rtl/rmt_default_table.v",
    "build/a1/src/rtl/rmt_masked_table.v",
    "build/a1/src/rtl/rmt_masked_entry.v",
    "build/a1/src/rtl/rmt_resolve.v",
    "build/a1/src/rtl/rmt_merge.v",
    "build/a1/src/rtl/rmt_sram_256x64.v",
    "build/a1/src/rtl/rmt_sram_64x28.v",
    "build/a1/src/rtl/rmt_clock_gate.v",
    "build/a1/src/rtl/rmt_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rmt_tb",
    "files": [
      "build/a1/src/rtl/riverine_rmt.v",
      "build/a1/src/rtl/rmt_reset_ctrl.v",
      "build/a1/src/rtl/rmt_ahb_subordinate.v",
      "build/a1/src/rtl/rmt_cmd_buffer.v",
      "build/a1/src/rtl/rmt_read_return.v",
      "build/a1/src/rtl/rmt_counter_bank.v",
      "build/a1/src/model/rmt_model.sv",
      "build/a1/src/tb/rmt_tb_pkg.sv",
      "build/a1/src/tb/rmt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +revision=a1",
      "+test=lookup +revision=a1",
      "+test=bypass +revision=a1",
      "+test=core_reset +revision=a1",
      "+test=fabric_reset +revision=a1",
      "+test=reads +revision=a1",
      "+test=registers +revision=a1",
      "+test=random +seed=1 +revision=a1",
      "+test=random +seed=2 +revision=a1",
      "+test=tables +revision=a1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/a1/src/model/rmt_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rmt_slice/config.mk",
    "sdc": [
      "constraints/rmt_slice_func.sdc"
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
