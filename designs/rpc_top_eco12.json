{
  "top": "rpc_top",
  "files": [
    "build/eco12/src/rtl/rpc_pkg.sv",
    "build/eco12/src/rtl/rpc_axil.sv",
    "build/eco12/src/rtl/rpc_clock_gate.sv",
    "build/eco12/src/rtl/rpc_filter_way.sv",
    "build/eco12/src/rtl/rpc_htx_pipe.sv",
    "build/eco12/src/rtl/rpc_mac_hash.sv",
    "build/eco12/src/rtl/rpc_mc_arbiter.sv",
    "build/eco12/src/rtl/rpc_mc_bank.sv",
    "build/eco12/src/rtl/rpc_mc_bitmap.sv",
    "build/eco12/src/rtl/rpc_mc_queue.sv",
    "build/eco12/src/rtl/rpc_overflow.sv",
    "build/eco12/src/rtl/rpc_policy.sv",
    "build/eco12/src/rtl/rpc_pool_config.sv",
    "build/eco12/src/rtl/rpc_port.sv",
    "build/eco12/src/rtl/rpc_port_intake.sv",
    "build/eco12/src/rtl/rpc_port_result.sv",
    "build/eco12/src/rtl/rpc_port_tables.sv",
    "build/eco12/src/rtl/rpc_reg_bridge.sv",
    "build/eco12/src/rtl/rpc_sram_256x64.sv",
    "build/eco12/src/rtl/rpc_sram_64x64_2p.sv",
    "build/eco12/src/rtl/rpc_top.sv",
    "build/eco12/src/rtl/rpc_vlan_match.sv"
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
      "build/eco12/src/tb/rpc_tb.sv"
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
      "+test=mc_random +seed=2",
      "+test=release_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco12/src/model/rpc_model.py",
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
