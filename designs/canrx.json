{
  "top": "canrx",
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
    "rtl/canrx_group.sv",
    "rtl/canrx_clock_mux.sv",
    "rtl/canrx_msg_ram.sv",
    "rtl/canrx_filter_ram.sv",
    "rtl/canrx_crossbar.sv",
    "rtl/canrx_gate_ctrl.sv",
    "rtl/canrx_axi_slave.sv",
    "rtl/canrx_cfg_bridge.sv",
    "rtl/canrx_regs.sv",
    "rtl/canrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "can_clk_0",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "can_clk_1",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "can_clk_2",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "can_clk_3",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "can_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "can_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "can_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "can_rst_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "canrx_tb",
    "files": [
      "model/canrx_model.sv",
      "tb/canrx_tb_axi.sv",
      "tb/canrx_tb_reg.sv",
      "tb/canrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=random +seed=7",
      "+test=arbitration",
      "+test=config_drop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/canrx_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "canrx_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/canrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_beat_gaps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}