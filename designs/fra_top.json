{
  "top": "fra_top",
  "files": [
    "rtl/common/fra_sync.sv",
    "rtl/common/fra_clock_gate.sv",
    "rtl/common/fra_clock_mux.sv",
    "rtl/phy/fra_calendar.sv",
    "rtl/phy/fra_overhead.sv",
    "rtl/phy/fra_subst.sv",
    "rtl/phy/fra_efifo.sv",
    "rtl/phy/fra_phy_out.sv",
    "rtl/phy/fra_phy.sv",
    "rtl/top/fra_register.sv",
    "rtl/top/fra_counter.sv",
    "rtl/top/fra_reg_if.sv",
    "rtl/top/fra_config.sv",
    "rtl/top/fra_delete.sv",
    "rtl/top/fra_last_sequence.sv",
    "rtl/top/fra_ingress.sv",
    "rtl/top/fra_credit.sv",
    "rtl/top/fra_queue.sv",
    "rtl/top/fra_bank.sv",
    "rtl/top/fra_demand.sv",
    "rtl/top/fra_xbar.sv",
    "rtl/top/fra_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "phy_clk0",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "phy_clk1",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "phy_clk2",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "phy_clk3",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "phy_clk4",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "phy_clk5",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "phy_clk6",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "phy_clk7",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fra_tb",
    "files": [
      "build/bench/tb/fra_model.sv",
      "build/bench/tb/fra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +phy_clocks=8",
      "+test=directed",
      "+test=conflict",
      "+test=fill",
      "+test=switch",
      "+test=resets",
      "+test=resets +seed=3",
      "+test=minimum_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=read_back",
      "+test=rotation",
      "+test=rpf",
      "+test=shared_lane"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/bench/tb/fra_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fra_phy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fra_top/config.mk",
    "sdc": [
      "constraints/fra_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_blocks_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
