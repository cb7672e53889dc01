{
  "top": "canrx_group",
  "files": [
    "rtl/canrx_clock_gate.sv",
    "rtl/canrx_sync.sv",
    "rtl/canrx_rule_arm.sv",
    "rtl/canrx_reset_sync.sv",
    "rtl/canrx_ingest.sv",
    "rtl/canrx_filter.sv",
    "rtl/canrx_store.sv",
    "rtl/canrx_bank_port.sv",
    "rtl/canrx_group_regs.sv",
    "rtl/canrx_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "can_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "can_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "canrx_tb",
    "files": [
      "rtl/canrx_clock_mux.sv",
      "rtl/canrx_msg_ram.sv",
      "rtl/canrx_filter_ram.sv",
      "rtl/canrx_crossbar.sv",
      "rtl/canrx_gate_ctrl.sv",
      "rtl/canrx_axi_slave.sv",
      "rtl/canrx_cfg_bridge.sv",
      "rtl/canrx_regs.sv",
      "rtl/canrx.sv",
      "model/canrx_model.sv",
      "tb/canrx_tb_axi.sv",
      "tb/canrx_tb_reg.sv",
      "tb/canrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_group_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=filters",
      "+test=fifos",
      "+test=frames",
      "+test=contention",
      "+test=axi",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/canrx_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/canrx_group_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_filter_decision_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}