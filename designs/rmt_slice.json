{
  "top": "rmt_slice",
  "files": [
    "rtl/rmt_slice.v",
    "rtl/rmt_command.v",
    "rtl/rmt_key_builder.v",
    "rtl/rmt_subif_way.v",
    "rtl/rmt_mac_way.v",
    "rtl/rmt_default_table.v",
    "rtl/rmt_masked_table.v",
    "rtl/rmt_masked_entry.v",
    "rtl/rmt_resolve.v",
    "rtl/rmt_merge.v",
    "rtl/rmt_sram_256x64.v",
    "rtl/rmt_sram_64x28.v",
    "rtl/rmt_clock_gate.v",
    "rtl/rmt_sync.v"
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
      "rtl/riverine_rmt.v",
      "rtl/rmt_reset_ctrl.v",
      "rtl/rmt_ahb_subordinate.v",
      "rtl/rmt_cmd_buffer.v",
      "rtl/rmt_read_return.v",
      "rtl/rmt_counter_bank.v",
      "model/rmt_model.sv",
      "tb/rmt_tb_pkg.sv",
      "tb/rmt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=bypass",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reads",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tables"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rmt_model.sv",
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