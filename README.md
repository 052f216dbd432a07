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

**Status: not signed off.** The design is synthesized and placed at full
size at both levels; layout beyond placement, the whole sign-off runs and
RTL freeze are open.

## Targets and results

Figures are from the runs named, recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at placement, SS, 5% OCV | >= -47 ps | fra_phy +75.1 ps, fra_top +32.6 ps | placement_first |
| Group throughput (bench) | >= 6249 blocks/us | open | |
| Partition utilization | 58% | 58% (floorplan) | placement_first |
| Channels between partitions | <= 10 um | 5 um | placement_first |
| Outline | about 3:1 | 2.49:1 | placement_first |
| SLVT share | <= 35% | <= 9.2% | placement_first |
| core_clk insertion, skew | <= 595 ps, <= 100 ps | open | |
| phy_clk insertion, skew | <= 350 ps, <= 80 ps | open | |
| Hold buffers per level | <= 8% of cell area | 8.3% (partition, trial) | cts_trial |
| Static IR drop | 1.0% partition, 2.0% top | open | |
| Cells, fra_phy (DEPTH 24) | 18,000 planned | 6,453 | synth_first |
| Cells, fra_top | 20,000 planned | 57,658 | synth_first |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
review table (`doc/design_review.rst`), RTL of every unit at full size,
constraints by mode, synthesis and placement of both levels.

Open: the testbench does not pass yet, routing and GDS, the whole sign-off
of both levels, the project's own sign-off scripts, and RTL freeze. The
open items of sign-off stand in `signoff/pending`.

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, and the team's
synthesis, layout, simulation and equivalence tools described in
`tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the bench and mutants at both levels, the partition through global placement with its checks and equivalence, and early sign-off of both levels |
| `make synth-phy`, `make synth-top` | synthesis of each level |
| `make place-phy`, `make abstract-phy`, `make place-top` | placement of the partition, its views, placement of the top |

`build/` holds every result and is never committed.
