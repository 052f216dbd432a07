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

**Status: release 1.3 is signed off at commit `0828863`.** From a clean
clone of `0828863` with an empty build folder, `make signoff
SIGNOFF_ARGS="--record -j 8" THREADS=8` built both levels from the RTL to
GDS and gave SIGNOFF PASS on `fra_phy` (27 checks) and then on
`fra_top` (29 checks), with every own check passing; `make release
RELEASE_ARGS="-j 8"` in the same build then passed on both
(`fra_phy` 28 checks, `fra_top` 30, `runs/release_1_3.rst`, Release
run). The figures below are from that run, and later commits change
documents and run records only. One goal of an earlier release is missed and listed in
`signoff/pending`: the partition's hold buffers take 2.07% of its cell
area against the 1.0% that release 1.1 set (see What is closed and what
is open).

Release 1.3 is a new layout of both levels from the RTL, which now holds
the remote PHY fault `rpf` and the `REVISION` register of release 1.2
itself (`REVISION` reads 0x00000103). It changes two things in the design:

- Deletion judges a repeated sequence ordered set against the last block
  queued for the same client, whatever the lane queued for other clients
  in between. A table beside the lanes keeps each client's last queued
  sequence ordered set (`rtl/top/fra_last_sequence.sv`). Before, the
  check compared with the lane's last queued block, so a client whose
  repeats were interleaved on its lane with another client's blocks had
  none dropped, filled its region within the pacing rule and stalled the
  lane (`test=shared_lane`).
- The partition's elastic FIFO has 16 entries, from the plan's round-trip
  budget, instead of 24. It is a quarter smaller (6,307 cells after
  synthesis instead of 8,354), and every PHY output sends a block about 8
  PHY cycles sooner after its slot.

The register port's write flag is now checked as held request data with
the address and write data (the qualified crossing entry of
`signoff/fra_top.toml`), and the interface specification and integration
notes are clarified where a reader had to guess. Release 1.2's ECO
scripts, patches and configurations (`eco/`, `signoff/fra_*_rpf.toml`,
`designs/fra_*_rpf.json`) are no longer part of make or CI; they run at
`bc8a032`, where `make signoff` builds 1.2.

## Targets and results

| target | limit | fra_phy | fra_top | run |
|---|---|---|---|---|
| Setup slack, SS, 5% OCV, func and shift | >= 0 | +8.7 ps | +12.1 ps | release 1.3 |
| Hold slack, SS/TT/FF, both modes | >= 0 | +6.1 ps | +8.2 ps | release 1.3 |
| Flat timing across the hierarchy (own) | >= 0 | | setup +11.6 ps at SS func, hold +8.2 ps at FF func; every mode and corner met | release 1.3 |
| Group throughput (bench) | >= 6249 blocks/us | 6250 | 6250 | release 1.3 |
| core_clk insertion at every sink (own) | <= 595 ps | | 358.6 ps at SS, a bank's read clock pin | release 1.3 |
| core_clk skew across the hierarchy (own) | <= 100 ps | | 73.7, 70.2, 72.9 ps at SS, TT, FF | release 1.3 |
| phy_clk insertion, skew (own) | <= 350 ps, <= 80 ps | 90.8 to 95.4 ps at SS, skew 4.6 ps at most | | release 1.3 |
| Hold buffers (own) | <= 8% of cell area; 1.0% partition, 2.0% top since 1.1 | 334, 2.07% (over the 1.0% goal, pending) | 2,292, 1.29% | release 1.3 |
| SLVT share (own) | <= 35% | 2.1% | 11.0% | release 1.3 |
| Static IR drop | 1.0% partition, 2.0% top, 3% summed | 0.21% | 0.87% VDD, 0.77% VSS; sum 1.08% VDD, 0.93% VSS | release 1.3 |
| Partition utilization, channels (own) | 58%, <= 10 um | 57.6%, 5.04 um | | release 1.3 |
| Outline (own) | about 3:1 | | 3.01:1 | release 1.3 |
| Die area | <= 3,100 um2, <= 59,500 um2 | 2,339.3 um2 | 59,379 um2 | release 1.3 |
| Cells after synthesis | 36,000 partition, 120,000 top | 6,307 | 74,328 | release 1.3 |
| M7 tracks kept for the chip (own) | a third | | 36.0% of the width in 73 stripes, open in the abstract | release 1.3 |
| DRC, LVS, routing | clean | clean | clean | release 1.3 |
| Equivalence, RTL, crossings | pass | pass | pass | release 1.3 |
| Mutants caught (all, control) | >= 85%, >= 70% | 28/30, 20/20 | 28/30, 18/20 | release 1.3 |
| Power (workload) | <= 75 mW at the top since 1.1 | 2.12 mW | 67.14 mW, the partitions included | release 1.3 |

"Own" rows are the project's own scripts (`doc/signoff.rst`,
`make own-checks`). Figures that rest on the banks' typical-only Liberty
view are estimates. Each record is under `runs/`.

Against release 1.2, both from their release runs (1.2 at `bc8a032`):

| figure | 1.2 | 1.3 |
|---|---|---|
| Cells after synthesis, partition and top | 8,354, 60,267 | 6,307, 74,328 |
| Cell area at sign-off, partition and top | 1,611.7, 11,142.3 um2 | 1,216.7, 14,220.4 um2 |
| Partition die | 47.088 x 65.340 um, 3,076.7 um2 | 47.088 x 49.680 um, 2,339.3 um2 |
| Cells of all levels | 127,013 | 124,648 |
| Setup at SS, partition and top | +23.7, +18.1 ps | +8.7, +12.1 ps |
| Hold, partition and top | +0.9, +4.7 ps | +6.1, +8.2 ps |
| core_clk insertion, worst at SS (own) | 460.1 ps | 358.6 ps |
| core_clk skew at SS, TT, FF (own) | 76.3, 60.0, 49.9 ps | 73.7, 70.2, 72.9 ps |
| Hold buffers, partition and top (own) | 174 (0.88%), 2,456 (1.80%) | 334 (2.07%), 2,292 (1.29%) |
| Power, partition and top with partitions | 2.27, 66.75 mW | 2.12, 67.14 mW |
| Summed IR drop, VDD and VSS (own) | 1.180%, 1.253% | 1.081%, 0.932% |

## Earlier releases

- Release 1.2 (`bc8a032`, `runs/release_1_2.rst`) added `rpf` and
  `REVISION` as a functional ECO on the routed databases of 1.1.
- Release 1.1 (`f0359c4`, `runs/release_1_1.rst`) took the top to 66.7 mW
  with clock gates on the bank ports, and the hold buffers to 1.80% at the
  top and 0.86% in the partition.
- Release 1.0 (`5dce4f4`, `runs/release_1_0.rst`) was the first signed-off
  layout.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, with every meeting point
of requests and its covering run or "not covered by the bench"), the plan
with its budgets and the 3:1 floorplan (`doc/plan.rst`), the review table
(`doc/design_review.rst`), the protocol models (`doc/protocol_model.rst`,
`make model`), RTL of every unit at full size, the self-checking testbench
with its reference model and the project's bench patch
(`tests/bench/fra_tb.patch`), constraints by mode, synthesis, scan,
placement, clock trees, routing, the routed repair and GDS of both levels,
the chip's third of M7 (`runs/m7_reservation.rst`), the bump pattern
(`runs/ir_bumps.rst`), the hand-off views (`make views`), the hold-buffer
report by cause (`runs/hold_buffers.rst`), the integration notes
(`doc/integration.rst`), CI, and releases 1.0 to 1.3.

Open, in `signoff/pending`:

- `hold_buffers_partition`: the partition's hold buffers take 2.07% of its
  cell area (334 buffers, 25.2 um2) against the 1.0% that release 1.1 set
  for it; the specification's bound of 8% is met. At 16 FIFO entries the
  partition's clock tree is three buffers deep below its root, as deep as
  the early branch that takes the 92 core-side capture registers, so the
  branch clocks them only 5 to 9 ps before the mean instead of 41, and
  their inputs take the hold delay themselves. Hanging the branch's group
  buffers straight on the shared tree net brought them 39 to 44 ps early
  and the count to 185 (1.16%), but the partition's timing view then gave
  `core_clk` a minimum period of 968.7 ps against the 941.18 ps period,
  and the top's sign-off failed on it, so that change was taken back
  (`runs/release_1_3.rst`).

No target of the specification is open. The weaknesses below are open and
listed as they stand.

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
  only data that no output uses. The RTL assertion
  `no_read_write_collision` catches the two in `fra_queue`. Since the bank
  ports are gated, the fault at bank 3 sits on the macro's `ren_in` alone,
  and the read gate still passes only the edges with `read_enable` high,
  so it reads nothing extra outside shift.
- The fourth reads the first flop of the core reset synchronizer in
  `u_phy0`, so that partition enters and leaves the core reset one cycle
  earlier, together with the top. Both outcomes are within the reset
  rules, because a block sent within 4 cycles of the pin may be lost and
  no earliest restart is given, and a single flop's metastability does not
  show in simulation.
- No drawn mutant fell on the `rpf` or `REVISION` logic, so the mutant
  score says nothing of it; `test=rpf`, the standard runs' OVERHEAD checks
  and `make formal-rpf` cover it. The formal proof of the overhead
  generator assumes three rules of the calendar's slot timing (a slot
  never starts during reset or in the cycle after a reset or a slot, and
  the index changes only after a slot), read from `fra_calendar` and not
  proved.
- The table of last sequence ordered sets is cleared while a client is
  disabled, but no bench run can see a missing clear at the ports: the
  first block after an enable finds `avail` at 0, which is never above
  `hwm`. The check's hazard at the table's write (a block popped while the
  client's previous block is written) is reached in `test=workload`,
  `test=switch` and `test=resets`, whose scoreboard accepts either outcome
  there, so no run checks it exactly (review row D2).
- The bench's model still allows up to 24 FIFO entries, the largest depth
  that the specification accepts, so at depth 16 its bound on blocks lost
  in a PHY reset is looser than the specification's 17.
- The bench runs `test=workload,phy_clocks=8` on eight independent PHY
  clocks over +/-100 ppm; the other runs keep two shared clocks.
- The equivalence job takes the reference's unknowns as don't care; a
  guard fails the step on any unknown, undriven net, open case or read
  past an end in the reference's findings, and at depth 16 there is none.
  A fault in the CRC was seen to end undecided after 5.8 minutes, which CI
  counts as a failure.
- With the M7 stripes, the top's routed repair is sensitive to what comes
  before it. Repairing slew once more at the clock-tree stage moved the
  routed result from +1.6 ps to -150 ps, which no repair round recovered
  (`runs/m7_reservation.rst`). The scan-out links are therefore mended by
  a scripted stage on the routed database.
- Capture (`test_mode` 1, `scan_en` 0, on `scan_clk`) is not one of the
  specification's modes, so neither the flow nor sign-off times it; its
  hold on the `scan_clk` tree is unchecked.
- How well the gated top routes follows synthesis: netlists of the same
  RTL gave 7,664 to 16,980 congested cells at global route, and the worst
  did not route cleanly (`runs/top_hold_1_1.rst`).
- The top's ingress taps and partition clock pins are trimmed on
  extracted wires in the routed stage by resizing their drivers, or by a
  buffer of their own; each trim stops the run where a group or pin stays
  outside its bound. The routed evening of the tree kept no round on any
  1.1 layout: each round broke hold in shift (by 34 ps on one) and was
  taken back.
- The partition keeps the platform's stock wire values and an M5 clock
  value.
- Lanes 0 and 7 place their logic toward the middle columns rather than
  above their partitions (see the picture). Pinning each lane's output and
  ingress registers over its column cost 58 ns of total negative slack at
  global route and was not kept (`runs/lane_columns.rst`).

## Building

The project needs the installed `signoff` command, which is the
project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, rumur for `make model`, and the team's synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: the lock of both configurations, the bench, coverage and mutants of both levels on the patched bench, the partition through global placement with its checks and equivalence, and early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS, the partition first, the hand-off views, `signoff run` on `fra_phy` and then `fra_top` (`SIGNOFF_ARGS=--record` records), the own checks and the hold-buffer report |
| `make release` | after a recorded `make signoff` in the same build, `signoff run --release` on `fra_phy` and then `fra_top`, each with its own output folder under `build/release` |
| `make bench-sources` | the locked testbench with the project's patch (`tests/bench/fra_tb.patch`) in `build/bench/tb`, which both levels' design descriptions name |
| `make phy-gds`, `make top-gds` | one level to GDS and DEF |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, of both levels |
| `make own-checks`, `make own-check-cases` | the project's own sign-off scripts, and their bad cases |
| `make hold-report` | hold buffers by cause of both levels |
| `make picture-top`, `make picture-phy`, `make ir-map` | the layout pictures, and the top's drop map from its sign-off run |
| `make bumps` | the top's bump points, planned from its die, into its sign-off configuration |
| `make model` | the protocol models |
| `make formal-bank`, `make formal-rpf` | the proof that the bank port clock gates keep read data and contents, and the proof that each OVERHEAD payload and CRC carry `rpf` of the cycle before the slot, each with its bad cases |
| `make bank-rates` | each bank's read and write cycles over the workload run, for the bank clock power |
| `make power-record` | power by group and instance class from both levels' sign-off runs, or two runs compared (`POWER_BEFORE=`) |

To build release 1.3, run `make signoff SIGNOFF_ARGS=--record` and then
`make release` in an empty build folder. Earlier releases build from
their commits: 1.2 with `make signoff` and `make release` at `bc8a032`
(the ECO on 1.1, whose scripts, patches and configurations stay in
`eco/`, `signoff/fra_*_rpf.toml` and `designs/fra_*_rpf.json` but are no
longer part of make or CI), 1.1 with the same at `f0359c4`, and 1.0 with
`make signoff` at `5dce4f4`.

A level's flow starts again when the content of its inputs changes
(netlist, constraints, settings, scripts, the partition's views), through
a checksum stamp. `build/` holds every result and is never committed.
