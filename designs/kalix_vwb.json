{
  "top": "kalix_vwb",
  "files": [
    "rtl/vwb_pkg.sv",
    "rtl/kalix_vwb.sv",
    "rtl/vwb_bank.sv",
    "rtl/vwb_bank_drain.sv",
    "rtl/vwb_bank_gate.sv",
    "rtl/vwb_bank_match.sv",
    "rtl/vwb_bank_port.sv",
    "rtl/vwb_bank_queue.sv",
    "rtl/vwb_bank_table.sv",
    "rtl/vwb_clock_gate.sv",
    "rtl/vwb_drain_arb.sv",
    "rtl/vwb_epoch_mgr.sv",
    "rtl/vwb_ingress.sv",
    "rtl/vwb_probe_xbar.sv",
    "rtl/vwb_reset_ctrl.sv",
    "rtl/vwb_reset_sync.sv",
    "rtl/vwb_ring_regs.sv",
    "rtl/vwb_ring_slave.sv",
    "rtl/vwb_sram.sv",
    "rtl/vwb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kalix_vwb_tb",
    "files": [
      "tb/vwb_tb_pkg.sv",
      "tb/vwb_tb_edge_check.sv",
      "tb/vwb_tb_matrix.sv",
      "tb/vwb_tb_core.sv",
      "tb/vwb_tb_l2.sv",
      "tb/vwb_tb_ring.sv",
      "tb/vwb_tb_scoreboard.sv",
      "tb/vwb_tb_trace.sv",
      "tb/kalix_vwb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.909",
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
    "fakeram7_64x256",
    "vwb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/kalix_vwb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
