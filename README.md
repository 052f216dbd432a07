# Dearborn-FRA

Dearborn-FRA is the transmit FlexE shim and client rate adapter of one
400G FlexE group, in ASAP7 at a 1.0625 GHz core clock. Up to 32 clients
arrive from the switch core as 64b/66b blocks on eight ingress lanes, wait
in client queues in eight SRAM banks, and leave through per-client
sigma-delta credits and a slot crossbar as one block per PHY cycle on
eight 50G PHY outputs. The top `fra_top` holds the shared logic and the
banks over eight copies `u_phy0` to `u_phy7` of the hardened partition
`fra_phy`, which holds the calendar, the overhead generator and the
elastic FIFO into its PHY clock.

![fra_top layout](runs/fra_top_final.png)

**Status: not signed off.** `fra_phy` passes its whole sign-off
(SIGNOFF PASS, recorded in `runs/signoff.csv`). `fra_top` is routed with
GDS and fails its whole sign-off on the items in `signoff/pending`: IR
drop, hold at the ingress inputs, a few picoseconds of setup, one M7
width rule, the core_clk skew to the banks, and the mutant score of its
bench. Figures below come from commit `9cb5561`.

## Targets and results

| target | limit | fra_phy | fra_top | run |
|---|---|---|---|---|
| Setup slack, SS, 5% OCV, both modes | >= 0 | +5.1 ps | -4.4 ps (2 endpoints) | signoff_phy, signoff_top |
| Hold slack, SS/TT/FF, both modes | >= 0 | +7.5 ps | -33.2 ps (43 to 56 ingress inputs) | signoff_phy, signoff_top |
| Group throughput (bench) | >= 6249 blocks/us | 6250 | 6250 | signoff_phy |
| core_clk insertion | <= 595 ps | 182 ps | at most 522 ps | signoff_phy, signoff_top |
| core_clk skew across the hierarchy | <= 100 ps | 51 ps | 177 ps (banks early) | signoff_top |
| phy_clk insertion, skew | <= 350 ps, <= 80 ps | 104 ps, under 3 ps | | signoff_phy |
| Hold buffers | <= 8% of cell area | 2.2% | 3.6% | phy_layout, route_top |
| SLVT share | <= 35% | 2.8% | 4.5% | synthesis |
| Static IR drop | 1.0% partition, 2.0% top | 0.17% | 5.8% VDD, 9.6% VSS | signoff_phy, signoff_top |
| Partition utilization | 58% | 58.1% | | phy_layout |
| Channels between partitions | <= 10 um | | 5 um | route_top |
| Outline | about 3:1 | 43.2 x 71.3 um | 391.8 x 151.2 um, 2.59:1 | route_top |
| Cells after synthesis | 18,000 and 20,000 planned | 8,362 | 59,881 | signoff_phy, route_top |
| DRC, LVS, routing | clean | clean | one M7 width rule, 10 markers | signoff_phy, signoff_top |

Each figure names its record under `runs/`. Figures that rest on the
banks' typical-only Liberty view are estimates.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan with its
budgets (`doc/plan.rst`), the review table (`doc/design_review.rst`), the
protocol models (`doc/protocol_model.rst`, `make model`), RTL of every
unit at full size, the self-checking testbench with its reference model,
constraints by mode, synthesis, placement, clock trees, routing and GDS
of both levels, the partition's views, and the partition's sign-off.

Open, each with its figure in `signoff/pending`: the top's IR drop (its
M8 grid joins the lower straps too rarely), ingress hold, two setup
endpoints, the M7 width rule at the supply vias, the core_clk skew to the
banks, and the top's mutant score. The project's own scripts
(`doc/signoff.rst`) have not run on the final top. RTL freeze is not
declared.

## Building

The project needs the installed `signoff` command, which is the
project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, rumur for `make model`, and the team's synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants of both levels, the partition through global placement with its checks and equivalence, and early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on `fra_phy` and `fra_top`, and the own checks |
| `make phy-gds`, `make top-gds` | one level to GDS, DEF and views |
| `make own-checks` | the project's own sign-off scripts |
| `make model` | the protocol models |

`build/` holds every result and is never committed.
