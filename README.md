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
GDS and its whole sign-off is open on the items in `signoff/pending`:
setup from the `core_rst_n` port to two partitions' reset pins in shift
mode, one ingress port without a buffer, and the project's own checks of
core_clk skew to the banks and of flat timing. Figures below come from
commit `f1dfd3c`. RTL freeze is declared at commit `3e82e3a`; an
RTL change after it needs a reason from a report, a review or a failing
test, named in its commit. At 58% partition utilization the partition is
43.2 x 71.3 um and the top 391.8 x 151.2 um.

## Targets and results

| target | limit | fra_phy | fra_top | run |
|---|---|---|---|---|
| Setup slack, SS, 5% OCV, func | >= 0 | +5.1 ps | met | signoff_phy, signoff_top_final |
| Setup slack, SS, shift | >= 0 | met | -46.9 ps (2 reset pins) | signoff_top_final |
| Hold slack, SS/TT/FF, both modes | >= 0 | +7.5 ps | met | signoff_phy, signoff_top_final |
| Flat timing across the hierarchy (own) | >= 0 | | setup -22.3 ps func, hold -53 to -68 ps shift | own checks |
| Group throughput (bench) | >= 6249 blocks/us | 6250 | 6250 | signoff_phy, signoff_top_final |
| core_clk insertion (own, flat) | <= 595 ps | met | met | own checks |
| core_clk skew across the hierarchy (own) | <= 100 ps | | 117.2 ps at SS (banks early) | own checks |
| phy_clk insertion, skew (own) | <= 350 ps, <= 80 ps | met | | own checks |
| Hold buffers (own) | <= 8% of cell area | 1.96% | 6.46% | own checks |
| SLVT share | <= 35% | 2.8% | 4.5% | synthesis |
| Static IR drop | 1.0% partition, 2.0% top | 0.17% | 1.89% VDD, 1.53% VSS | signoff_phy, signoff_top_final |
| Partition utilization, channels (own) | 58%, <= 10 um | 58.1%, 5 um | | own checks |
| Outline | about 3:1 | | 2.59:1 | top_grid_hold |
| Cells after synthesis | 18,000 and 20,000 planned | 8,362 | 59,881 | signoff_phy, signoff_top_final |
| DRC, LVS, routing | clean | clean | clean | signoff_phy, signoff_top_final |
| Mutants caught (all, control) | >= 85%, >= 70% | pass, 2 survivors | 28/30, 18/20 | signoff_phy, signoff_top_final |

Each figure names its record under `runs/`; "own checks" are the
project's own scripts (`doc/signoff.rst`, `make own-checks`). Figures that
rest on the banks' typical-only Liberty view are estimates.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan with its
budgets (`doc/plan.rst`), the review table (`doc/design_review.rst`), the
protocol models (`doc/protocol_model.rst`, `make model`), RTL of every
unit at full size, the self-checking testbench with its reference model,
constraints by mode, synthesis, placement, clock trees, routing and GDS
of both levels, the partition's views, and the partition's sign-off.

Open, each with its figure in `signoff/pending`: the top's shift-mode
setup on the reset net to two partitions, one unbuffered ingress port,
core_clk skew to three banks, flat hold at the partitions' FIFO pointer
synchronizers in shift mode, the outline (2.59:1 against about 3:1), and
the CI equivalence check of the placed partition, which ends undecided.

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
