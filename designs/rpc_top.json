{
  "top": "rpc_top",
  "files": [
    "rtl/rpc_pkg.sv",
    "rtl/rpc_axil.sv",
    "rtl/rpc_clock_gate.sv",
    "rtl/rpc_filter_way.sv",
    "rtl/rpc_htx_pipe.sv",
    "rtl/rpc_mac_hash.sv",
    "rtl/rpc_mc_arbiter.sv",
    "rtl/rpc_mc_bank.sv",
    "rtl/rpc_mc_bitmap.sv",
    "rtl/rpc_mc_queue.sv",
    "rtl/rpc_overflow.sv",
    "rtl/rpc_policy.sv",
    "rtl/rpc_pool_config.sv",
    "rtl/rpc_port.sv",
    "rtl/rpc_port_intake.sv",
    "rtl/rpc_port_result.sv",
    "rtl/rpc_port_tables.sv",
    "rtl/rpc_reg_bridge.sv",
    "rtl/rpc_sram_256x64.sv",
    "rtl/rpc_sram_64x64_2p.sv",
    "rtl/rpc_top.sv",
    "rtl/rpc_vlan_match.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rpc_tb",
    "files": [
      "tb/rpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mc_group",
      "+test=mc_conflict",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=3",
      "+test=status",
      "+test=overflow_commit",
      "+test=registers",
      "+test=directed",
      "+test=mc_random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rpc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "rpc_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpc_top/rules.mk",
    "sdc": [
      "flow/constraints/rpc_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
