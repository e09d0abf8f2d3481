{
  "top": "spp_slice",
  "files": [
    "rtl/common/spp_clock_gate.sv",
    "rtl/common/spp_reset_sync.sv",
    "rtl/common/spp_sram_256x64.sv",
    "rtl/common/spp_sync.sv",
    "rtl/slice/spp_slice.sv",
    "rtl/slice/spp_slice_admission.sv",
    "rtl/slice/spp_slice_completion.sv",
    "rtl/slice/spp_slice_context.sv",
    "rtl/slice/spp_slice_hold_queue.sv",
    "rtl/slice/spp_slice_ingress.sv",
    "rtl/slice/spp_slice_update.sv"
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
    "top": "foglia_spp_tb",
    "files": [
      "rtl/common/spp_sram_256x128.sv",
      "rtl/top/foglia_spp.sv",
      "rtl/top/spp_credit_fifo.sv",
      "rtl/top/spp_dispatcher.sv",
      "rtl/top/spp_egress_merge.sv",
      "rtl/top/spp_key_table.sv",
      "rtl/top/spp_registers.sv",
      "rtl/top/spp_timestamp_sync.sv",
      "model/spp_ref_model.sv",
      "tb/foglia_spp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=collisions +period_ns=1.0",
      "+test=psn_window +period_ns=1.0",
      "+test=backlog +period_ns=1.0",
      "+test=key_order +period_ns=1.0",
      "+test=qpn_fault +period_ns=1.0",
      "+test=atomic_length +period_ns=1.0",
      "+test=core_reset +period_ns=1.0",
      "+test=timer +period_ns=1.0",
      "+test=registers +period_ns=1.0",
      "+test=random +seed=7 +period_ns=1.0",
      "+test=fields +period_ns=1.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/spp_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spp_slice/config.mk",
    "sdc": [
      "constraints/spp_slice.sdc"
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
