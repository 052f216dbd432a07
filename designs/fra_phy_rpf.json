{
  "top": "fra_phy",
  "files": [
    "build/rpf/src/rtl/common/fra_sync.sv",
    "build/rpf/src/rtl/common/fra_clock_gate.sv",
    "build/rpf/src/rtl/common/fra_clock_mux.sv",
    "build/rpf/src/rtl/phy/fra_calendar.sv",
    "build/rpf/src/rtl/phy/fra_overhead.sv",
    "build/rpf/src/rtl/phy/fra_subst.sv",
    "build/rpf/src/rtl/phy/fra_efifo.sv",
    "build/rpf/src/rtl/phy/fra_phy_out.sv",
    "build/rpf/src/rtl/phy/fra_phy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "phy_clk",
      "period_ns": 1.27987,
      "target_ns": 1.27987
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fra_tb",
    "files": [
      "build/rpf/src/rtl/top/fra_register.sv",
      "build/rpf/src/rtl/top/fra_counter.sv",
      "build/rpf/src/rtl/top/fra_reg_if.sv",
      "build/rpf/src/rtl/top/fra_config.sv",
      "build/rpf/src/rtl/top/fra_delete.sv",
      "build/rpf/src/rtl/top/fra_ingress.sv",
      "build/rpf/src/rtl/top/fra_credit.sv",
      "build/rpf/src/rtl/top/fra_queue.sv",
      "build/rpf/src/rtl/top/fra_bank.sv",
      "build/rpf/src/rtl/top/fra_demand.sv",
      "build/rpf/src/rtl/top/fra_xbar.sv",
      "build/rpf/src/rtl/top/fra_top.sv",
      "macros/fakeregfile_64x64.sv",
      "build/rpf/src/tb/fra_model.sv",
      "build/rpf/src/tb/fra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_phy0",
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
      "+test=rpf"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/rpf/src/tb/fra_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fra_phy/config.mk",
    "sdc": [
      "constraints/fra_phy.sdc"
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
