{
  "top": "fra_phy",
  "files": [
    "rtl/common/fra_sync.sv",
    "rtl/common/fra_clock_gate.sv",
    "rtl/common/fra_clock_mux.sv",
    "rtl/phy/fra_calendar.sv",
    "rtl/phy/fra_overhead.sv",
    "rtl/phy/fra_subst.sv",
    "rtl/phy/fra_efifo.sv",
    "rtl/phy/fra_phy_out.sv",
    "rtl/phy/fra_phy.sv"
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
      "rtl/top/fra_top.sv",
      "macros/fakeregfile_64x64.sv",
      "build/bench/tb/fra_model.sv",
      "build/bench/tb/fra_tb.sv"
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
      "+test=rpf",
      "+test=shared_lane"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/bench/tb/fra_model.sv",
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
