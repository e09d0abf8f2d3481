{
  "top": "foglia_spp",
  "files": [
    "build/eco/source/rtl/common/spp_clock_gate.sv",
    "build/eco/source/rtl/common/spp_reset_sync.sv",
    "build/eco/source/rtl/common/spp_sram_256x128.sv",
    "build/eco/source/rtl/common/spp_sram_256x64.sv",
    "build/eco/source/rtl/common/spp_sync.sv",
    "build/eco/source/rtl/slice/spp_slice.sv",
    "build/eco/source/rtl/slice/spp_slice_admission.sv",
    "build/eco/source/rtl/slice/spp_slice_completion.sv",
    "build/eco/source/rtl/slice/spp_slice_context.sv",
    "build/eco/source/rtl/slice/spp_slice_hold_queue.sv",
    "build/eco/source/rtl/slice/spp_slice_ingress.sv",
    "build/eco/source/rtl/slice/spp_slice_update.sv",
    "build/eco/source/rtl/top/foglia_spp.sv",
    "build/eco/source/rtl/top/spp_credit_fifo.sv",
    "build/eco/source/rtl/top/spp_dispatcher.sv",
    "build/eco/source/rtl/top/spp_egress_merge.sv",
    "build/eco/source/rtl/top/spp_key_table.sv",
    "build/eco/source/rtl/top/spp_registers.sv",
    "build/eco/source/rtl/top/spp_timestamp_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "tmr_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tmr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foglia_spp_tb",
    "files": [
      "build/eco/source/model/spp_ref_model.sv",
      "build/eco/source/tb/foglia_spp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=psn_window",
      "+test=backlog",
      "+test=key_order",
      "+test=qpn_fault",
      "+test=atomic_length",
      "+test=core_reset",
      "+test=timer",
      "+test=registers",
      "+test=random +seed=7",
      "+test=fields"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/source/model/spp_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "spp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/foglia_spp/config.mk",
    "sdc": [
      "constraints/foglia_spp.sdc"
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
