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

**Status: not signed off, and release 1.0 is not signed off.**
`fra_phy` passes its whole sign-off and its release run (SIGNOFF PASS).
`fra_top` passes 27 sign-off checks, setup, hold, IR drop, DRC, LVS,
equivalence, crossings and mutants among them, and is open on the two
items and the two own checks listed below.

The figures below come from the release run (`runs/release_1_0.rst`):
`make signoff` from a clean checkout of commit `5e1a775`, which signed off
and released the partition; then, after the fixes that its top run called
for (a scan-order fault that rewired four partition inputs, and two
sign-off configuration entries), the partition and the top rebuilt in the
same checkout at commit `a56c77d` and the top signed off again. The own
checks and the hold report come from that run too. RTL freeze is
declared at commit `3e82e3a`; the one RTL change since (the partition's
test clock) names its reason in its commit.

## Targets and results

| target | limit | fra_phy | fra_top | run |
|---|---|---|---|---|
| Setup slack, SS, 5% OCV, func and shift | >= 0 | +2.2 ps | +0.8 ps | release |
| Hold slack, SS/TT/FF, both modes | >= 0 | +2.3 ps | +4.6 ps | release |
| Flat timing across the hierarchy (own) | >= 0 | | -14.2 ps setup at SS func, one path; others met | release |
| Group throughput (bench) | >= 6249 blocks/us | 6250 | 6250 | release |
| core_clk insertion at every sink (own) | <= 595 ps | | 525.7 ps at SS, a bank's wclk | release |
| core_clk skew across the hierarchy (own) | <= 100 ps | | 73.6, 60.0, 52.2 ps at SS, TT, FF | release |
| phy_clk insertion, skew (own) | <= 350 ps, <= 80 ps | 107.3 to 109.7 ps at SS, skew 2.4 ps at most | | release |
| Hold buffers (own) | <= 8% of cell area | 370, 1.94% | 7,301, 5.15% | release |
| SLVT share (own) | <= 35% | 1.2% | 7.5% | release |
| Static IR drop | 1.0% partition, 2.0% top, 3% summed | 0.13% | 1.99% VSS, 1.22% VDD; sum 2.12% | release |
| Partition utilization, channels (own) | 58%, <= 10 um | 58.1%, 5.04 um | | release |
| Outline (own) | about 3:1 | | 3.01:1 | release |
| Die area | <= 3,100 um2, <= 59,500 um2 | 3,076.7 um2 | 59,379 um2 | release |
| Cells after synthesis | 120,000 at the top | 8,357 | 59,753 | release |
| M7 tracks kept for the chip (own) | a third | | none kept | m7_reservation |
| DRC, LVS, routing | clean | clean | clean | release |
| Equivalence, RTL, crossings | pass | pass | pass | release |
| Mutants caught (all, control) | >= 85%, >= 70% | 28/30, 100% | 28/30, 18/20 | release |
| Power (workload) | | 2.29 mW | 82.6 mW | release |

"Own" rows are the project's own scripts (`doc/signoff.rst`,
`make own-checks`). Figures that rest on the banks' typical-only Liberty
view are estimates. Each record is under `runs/`.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, with every meeting point
of requests and its covering run or "not covered by the bench"), the plan
with its budgets and the 3:1 floorplan (`doc/plan.rst`), the review table
(`doc/design_review.rst`, R1 to F6), the protocol models
(`doc/protocol_model.rst`, `make model`), RTL of every unit at full size,
the self-checking testbench with its reference model, constraints by
mode, synthesis, scan, placement, clock trees, routing, the routed ECO
and GDS of both levels, the hand-off views (`make views`), the hold-buffer
report by cause (`runs/hold_buffers.rst`), the integration notes
(`doc/integration.rst`) and CI, including the partition's equivalence.

Open, each in `signoff/pending`:

- `fra_top:sdc:input_delay/shift`: the idle `phy_clk` pins in shift were
  bounded at the reference register of `scan_clk`'s mean arrival, which
  sign-off read against the mean with its maximum above 0. The
  constraints now define `phy_clkK` in shift and stop it at the partition
  pin (commit `cb8fd71`); CI's early sign-off passes them, and no whole
  run of the top has judged them yet.
- `fra_top:levels:fra_phy`: the partition was rebuilt after its own
  sign-off with the same DEF, LEF and Liberty but a new GDS file. Its own
  run on that GDS has since passed (SIGNOFF PASS, 28 checks); no top run
  has read it yet.
- `own_flat_timing`: flat setup at SS misses by 14.2 ps at one partition
  port path (`u_xbar.blk_data[65]` to `u_phy0/u_subst.answer_data[65]`),
  which the top's sign-off through the partition's view passes at +0.8 ps.
- `own_m7_stripes`: the chip's third of the M7 tracks is not kept. Routing
  blockages on 36% of M7 cost 138 ps of setup and were taken out
  (`runs/m7_reservation.rst`).

Weaknesses found and left as they are:

- Two mutants survive in the partition's draw (28 of 30 caught). In
  `fra_subst`, the guard `open_count != '0` stuck at 1 matters only when
  an answer arrives with no open top slot, which the top never sends: one
  answer per demand, in order, and resets of at least their minimum length
  clear both sides together. In `fra_calendar`, `running` stuck at 1 in
  `slot_start` only acts in the restart window after a flush, where it
  writes entry 0 a cycle early with the same value, so no port or register
  read differs; the RTL assertion `own_write_to_free_entry` catches it,
  but mutants are built without assertions.
- Four survive in the top's draw (28 of 30 and 18 of 20 caught). Three add
  reads to a bank: `read_enable` stuck at 1 at bank 3, and two faults of
  `read_enable_next` in `fra_queue` that read bank 5 whenever client 11
  steps and bank 4 in every cycle. The crossbar takes a bank's data only
  for a block that the credit step sent, and that step read the same
  address with the enable high two edges before, so the extra reads change
  only data that no output uses. With each of them applied, every run gave
  a trace of all ports equal to the RTL's. The RTL assertion
  `no_read_write_collision` catches the two in `fra_queue`.
- The fourth reads the first flop of the core reset synchronizer in
  `u_phy0`, so that partition enters and leaves the core reset one cycle
  earlier, together with the top. In the port traces its output sent one
  block fewer before LOCAL_FAULT, or restarted one PHY cycle earlier, and
  the rest of the stream followed shifted by that cycle. Both are within
  the reset rules, because a block sent within 4 cycles of the pin may be
  lost and no earliest restart is given, and a single flop's metastability
  does not show in simulation. `test=resets` resets the core alone under
  traffic with a partition write in flight and checks the ports in the
  first cycles after the reset, and it passes with this mutant.
- The bench runs `test=workload,phy_clocks=8` on eight independent PHY
  clocks over +/-100 ppm; the other runs keep two shared clocks.
- The equivalence job takes the reference's unknowns as don't care; a
  guard allows only the two FIFO reads past the last entry, which no
  address reaches. A fault in the CRC was seen to end undecided after
  5.8 minutes, which CI counts as a failure.
- Lanes 0 and 7 place their logic toward the middle columns rather than
  above their partitions (see the picture), and the ingress inputs carry
  about 3,400 hold buffers, which the zero minimum input delay with 5%
  derates on a 500 ps tree asks for.
- The partition closes with 2.2 ps of setup and 2.3 ps of hold slack at
  sign-off.

## Building

The project needs the installed `signoff` command, which is the
project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, rumur for `make model`, and the team's synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants of both levels, the partition through global placement with its checks and equivalence, and early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS, the hand-off views, `signoff run` on `fra_phy` and `fra_top` (`SIGNOFF_ARGS=--record` records), the own checks and the hold-buffer report |
| `make phy-gds`, `make top-gds` | one level to GDS and DEF |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, of both levels |
| `make own-checks`, `make own-check-cases` | the project's own sign-off scripts, and their bad cases |
| `make hold-report` | hold buffers by cause of both levels |
| `make picture-top`, `make picture-phy` | the layout pictures |
| `make model` | the protocol models |

A level's flow starts again when the content of its inputs changes
(netlist, constraints, settings, scripts, the partition's views), through
a checksum stamp. `build/` holds every result and is never committed.
