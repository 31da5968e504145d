{
  "top": "vwb_bank",
  "files": [
    "build/eco1/src/rtl/vwb_pkg.sv",
    "build/eco1/src/rtl/vwb_clock_gate.sv",
    "build/eco1/src/rtl/vwb_sram.sv",
    "build/eco1/src/rtl/vwb_bank_table.sv",
    "build/eco1/src/rtl/vwb_bank_match.sv",
    "build/eco1/src/rtl/vwb_bank_queue.sv",
    "build/eco1/src/rtl/vwb_bank_port.sv",
    "build/eco1/src/rtl/vwb_bank_drain.sv",
    "build/eco1/src/rtl/vwb_bank.sv"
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
    "top": "kalix_vwb_tb",
    "files": [
      "build/eco1/src/rtl/kalix_vwb.sv",
      "build/eco1/src/rtl/vwb_bank_gate.sv",
      "build/eco1/src/rtl/vwb_drain_arb.sv",
      "build/eco1/src/rtl/vwb_epoch_mgr.sv",
      "build/eco1/src/rtl/vwb_ingress.sv",
      "build/eco1/src/rtl/vwb_probe_xbar.sv",
      "build/eco1/src/rtl/vwb_reset_ctrl.sv",
      "build/eco1/src/rtl/vwb_reset_sync.sv",
      "build/eco1/src/rtl/vwb_ring_regs.sv",
      "build/eco1/src/rtl/vwb_ring_slave.sv",
      "build/eco1/src/rtl/vwb_sync.sv",
      "build/eco1/src/tb/vwb_tb_pkg.sv",
      "build/eco1/src/tb/vwb_tb_edge_check.sv",
      "build/eco1/src/tb/vwb_tb_matrix.sv",
      "build/eco1/src/tb/vwb_tb_core.sv",
      "build/eco1/src/tb/vwb_tb_l2.sv",
      "build/eco1/src/tb/vwb_tb_ring.sv",
      "build/eco1/src/tb/vwb_tb_scoreboard.sv",
      "build/eco1/src/tb/vwb_tb_trace.sv",
      "build/eco1/src/tb/kalix_vwb_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=probes",
      "+test=epochs",
      "+test=rollback",
      "+test=drain",
      "+test=resets",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=drain_bound"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vwb_ref.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vwb_bank.sdc"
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
