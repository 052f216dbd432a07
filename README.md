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

![fra_top layout](runs/fra_top_1_2.png)

**Status: release 1.2 is signed off at commit `bc8a032`.** From a clean
clone of `bc8a032` with an empty build folder, `make signoff
SIGNOFF_ARGS="--record -j 8" THREADS=8` built release 1.1, found its final
DEFs equal to those of the 1.1 release run, applied the ECO to both levels
and gave SIGNOFF PASS on `fra_phy_rpf` (28 checks) and on `fra_top_rpf`
(30 checks), run in that order, with every own check passing on the ECO
layouts; `make release RELEASE_ARGS="-j 8"` in the same build then passed
on both (`runs/release_1_2.rst`, Release run). The figures below are from
that run. Later commits change documents, run records and one bad case of
the own checks only. RTL freeze is declared at commit `3e82e3a`; each
RTL change since names its reason in its commit, and release 1.2 changes
the RTL only through the patch in `eco/`.

Release 1.2 adds the remote PHY fault `rpf` to `OH_ID[K]` bit 16 and to
bit 24 of each OVERHEAD payload, and the read-only `REVISION` register at
0x0002, as a functional ECO on the routed databases of release 1.1
([Release 1.2](#release-12)). Release 1.1, signed off at commit
`f0359c4`, keeps its record (`runs/release_1_1.rst`) and its table below,
and release 1.0 (`5dce4f4`) keeps `runs/release_1_0.rst`. Each stays
buildable from its commit, and this checkout still builds 1.1 (see
Building).

## Targets and results

| target | limit | fra_phy | fra_top | run |
|---|---|---|---|---|
| Setup slack, SS, 5% OCV, func and shift | >= 0 | +23.7 ps | +18.1 ps | release 1.2 |
| Hold slack, SS/TT/FF, both modes | >= 0 | +0.9 ps | +4.7 ps | release 1.2 |
| Flat timing across the hierarchy (own) | >= 0 | | setup +17.6 ps at SS func, hold +4.8 ps at SS func; every mode and corner met | release 1.2 |
| New paths through the ECO's cells (own, `make rpf-paths`) | >= 0 | setup +23.8 ps, hold +10.5 ps | setup +22.5 ps, hold +24.3 ps | release 1.2 |
| Group throughput (bench) | >= 6249 blocks/us | 6250 | 6250 | release 1.2 |
| core_clk insertion at every sink (own) | <= 595 ps | | 460.1 ps at SS, a top register | release 1.2 |
| core_clk skew across the hierarchy (own) | <= 100 ps | | 76.3, 60.0, 49.9 ps at SS, TT, FF | release 1.2 |
| phy_clk insertion, skew (own) | <= 350 ps, <= 80 ps | 101.0 to 110.1 ps at SS, skew 8.8 ps at most | | release 1.2 |
| Hold buffers (own) | <= 8% of cell area; 1.0% partition, 2.0% top since 1.1 | 174, 0.88% as counted (176 with the ECO's two pads, about 0.89%) | 2,456, 1.80% | release 1.2 |
| SLVT share (own) | <= 35% | 0.7% | 9.1% | release 1.2 |
| Static IR drop | 1.0% partition, 2.0% top, 3% summed | 0.20% | 1.05% VSS, 0.99% VDD; sum 1.25% | release 1.2 |
| Partition utilization, channels (own) | 58%, <= 10 um | 57.4%, 5.04 um | | release 1.2 |
| Outline (own) | about 3:1 | | 3.01:1 | release 1.2 |
| Die area | <= 3,100 um2, <= 59,500 um2 | 3,076.7 um2 | 59,379 um2 | release 1.2 |
| ECO: cells added, moved (frozen) | <= 60 and <= 100, none moved | 23, 0 | 8, 0 | release 1.2 |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the new registers | pass | pass | release 1.2 |
| Cells after synthesis (reference netlist of the patched RTL) | 120,000 at the top | 8,354 | 60,267 | release 1.2 |
| M7 tracks kept for the chip (own) | a third | | 36.0% of the width in 73 stripes, open in the abstract | release 1.2 |
| DRC, LVS, routing | clean | clean | clean | release 1.2 |
| Equivalence (to the patched RTL's synthesis), RTL, crossings | pass | pass | pass | release 1.2 |
| Mutants caught (all, control) | >= 85%, >= 70% | 28/30, 20/20 | 28/30, 18/20 | release 1.2 |
| Power (workload) | <= 75 mW at the top since 1.1 | 2.27 mW | 66.75 mW, the partitions included | release 1.2 |

"Own" rows are the project's own scripts (`doc/signoff.rst`,
`make own-checks`). Figures that rest on the banks' typical-only Liberty
view are estimates. Each record is under `runs/`.

## Release 1.2

The change is a patch in `eco/` (RTL and testbench), applied by make to a
copy of `rtl/` and `tb/` in the build folder, and a scripted ECO stage on
each level's 1.1 routed database (`eco/rpf_eco.tcl` with
`eco/rpf_patch_phy.tcl` and `eco/rpf_patch_top.tcl`): every start cell
held in place, the patch cells in free sites beside the cells that they
connect to, the new registers in the nearest scan chain, only the touched
nets routed again, and the touched paths repaired by buffers and sizing.
The netlist patch is written from the RTL change (design plan, Release 1.2
ECO). The synthesis of the patched RTL is only the reference that the
final netlists are proved against. The partition goes first, and its 1.2
views go to `build/rpf/views`, which the top's ECO and its 1.2 sign-off
read; the 1.1 views and the top's 1.1 flow never see them. Each level has
its own sign-off configuration, `signoff/fra_phy_rpf.toml` and
`signoff/fra_top_rpf.toml`, with the locked limits, a `[frozen]` table
against the 1.1 final DEF and the ECO's goals (no start cell moved, at most
60 cells added in the partition and 100 at the top). `make formal-rpf`
proves on the patched overhead generator that payload bit 24 and the CRC
at a slot follow `rpf` of the cycle before, which the bench cannot place,
and its bad cases fail.

| figure | 1.1 | 1.2 |
|---|---|---|
| Setup at SS, top and partition | +15.7, +26.9 ps | +18.1, +23.7 ps |
| Hold, top and partition | +5.1, +1.0 ps | +4.7, +0.9 ps |
| Flat timing, worst setup and hold (own) | +15.4, +4.8 ps | +17.6, +4.8 ps |
| Top power, partitions counted | 66.73 mW | 66.75 mW |
| Cell area, top and partition | 11,141.3, 1,608.7 um2 | 11,142.3, 1,611.7 um2 |
| Hold buffers, top and partition | 2,456 (1.80%), 171 (0.86%) | 2,456 (1.80%), 174 (0.88%), 176 with the two pads |
| Cells added, removed, resized, moved; nets routed again | | partition 23, 2, 1, 0; 47. top 8, 0, 12, 0; 75 |

The own checks passed on the ECO layouts, and every bad case of them
failed with its message there. The bank-leaf case now delays the wire into
the bank's write clock pin, so it adds to the write clock gate instead of
replacing its delay, and the check fails on insertion (623.9 ps at SS) as
the case is made for (`doc/signoff.rst`, Bad cases).

The partition's new worst setup path is the new input, `cfg_wdata[16]` to
its capture register; the ECO's other figures, the frozen check's lines,
the new paths' slack at every corner and what failed on the way are in
`runs/release_1_2.rst`.

## Release 1.1

Release 1.1 is to take the top to 75 mW or less and the hold buffers to
2.0% of the cell area at the top and 1.0% in the partition, with no larger
cell area and every target of the specification met. Figures of 1.0 are
from its release run at `5dce4f4`, those of 1.1 from its release run at
`f0359c4` (`runs/release_1_1.rst`, Release run).

| figure | 1.0 | 1.1 | 1.1 target |
|---|---|---|---|
| Top power, partitions counted | 100.87 mW | 66.73 mW | <= 75 mW |
| Top hold buffers | 5,089, 3.60% | 2,456, 1.80% | <= 2.0% |
| of which ports, banks, shift boundaries, other | 68, 951, 304, 3,766 | 65, 489, 142, 1,760 | |
| Partition hold buffers | 370, 1.94% | 171, 0.86% | <= 1.0% |
| Cell area, top and partition | 11,340.3, 1,632.8 um2 | 11,141.3, 1,608.7 um2 | no larger |
| Setup at SS, top and partition | +9.6, +2.2 ps | +15.7, +26.9 ps | met |
| Hold, top and partition | +8.2, +2.3 ps | +5.1, +1.0 ps | met |
| Flat timing, worst setup and hold (own) | +8.3, +3.8 ps | +15.4, +4.8 ps | met |
| core_clk skew at SS, TT, FF (own) | 72.0, 50.6, 39.7 ps | 76.3, 60.1, 50.0 ps | <= 100 ps |
| core_clk insertion, worst at SS (own) | 520.6 ps | 460.1 ps | <= 595 ps |
| Top port registers off the mean at SS | within 47.06 ps | within 47.06 ps | <= 47.06 ps |
| Top pins over the slew limit | none | none | none |
| Static IR drop, summed over both levels (own) | 1.49% | 1.25% | <= 3% |

- Power: each bank's read and write clocks pass through a clock gate of
  their own (`doc/plan.rst`, Bank clock gating; `make formal-bank`
  proves that a gated bank reads and holds as a free-running one). By
  group against 1.0 (`make power-record`, `runs/power.rst`): the banks'
  clock pins -34.38 mW, the eight partitions -0.12 mW, the top's cells
  +0.36 mW (clock +0.63, logic -0.28), 34.14 mW less in all.
- Modes: the layout flow times func and shift as scenes of their own
  through every stage (`flow/scripts/mode_scenes.tcl`).
- Hold: the partition's core-side input registers hang on an early branch
  (`runs/phy_hold.rst`); at the top the ingress entry gates move to early
  taps, the banks take their edge just ahead of the registers that write
  them, and the register port's shift clock is matched to the core side
  (`runs/top_hold_1_1.rst`, `runs/hold_buffers.rst`).
- Setup at the top: the attempt at `83d6520` missed by 124.6 ps, from
  data wires that routing took round the crowded columns at up to 6.6
  times their length while placement priced them with stock values
  (`runs/top_paths_1_1.rst`). The top now estimates every wire from the
  extraction rules that its routed stage extracts with, and keeps the
  clock tree's upper levels on M5 and M6 (`runs/release_1_1.rst`,
  Attempts on the top's setup).

Targets at release 1.1, from its release run at `f0359c4`:

| target | limit | fra_phy | fra_top | run |
|---|---|---|---|---|
| Setup slack, SS, 5% OCV, func and shift | >= 0 | +26.9 ps | +15.7 ps | release 1.1 |
| Hold slack, SS/TT/FF, both modes | >= 0 | +1.0 ps | +5.1 ps | release 1.1 |
| Flat timing across the hierarchy (own) | >= 0 | | setup +15.4 ps at SS func, hold +4.8 ps at SS func; every mode and corner met | release 1.1 |
| Group throughput (bench) | >= 6249 blocks/us | 6250 | 6250 | release 1.1 |
| core_clk insertion at every sink (own) | <= 595 ps | | 460.1 ps at SS, a top register | release 1.1 |
| core_clk skew across the hierarchy (own) | <= 100 ps | | 76.3, 60.1, 50.0 ps at SS, TT, FF | release 1.1 |
| phy_clk insertion, skew (own) | <= 350 ps, <= 80 ps | 101.0 to 110.1 ps at SS, skew 8.8 ps at most | | release 1.1 |
| Hold buffers (own) | <= 8% of cell area | 171, 0.86% | 2,456, 1.80% | release 1.1 |
| SLVT share (own) | <= 35% | 0.6% | 9.1% | release 1.1 |
| Static IR drop | 1.0% partition, 2.0% top, 3% summed | 0.20% | 1.05% VSS, 0.99% VDD; sum 1.25% | release 1.1 |
| Partition utilization, channels (own) | 58%, <= 10 um | 57.3%, 5.04 um | | release 1.1 |
| Outline (own) | about 3:1 | | 3.01:1 | release 1.1 |
| Die area | <= 3,100 um2, <= 59,500 um2 | 3,076.7 um2 | 59,379 um2 | release 1.1 |
| Cells after synthesis | 120,000 at the top | 8,357 | 59,876 | release 1.1 |
| M7 tracks kept for the chip (own) | a third | | 36.0% of the width in 73 stripes, open in the abstract | release 1.1 |
| DRC, LVS, routing | clean | clean | clean | release 1.1 |
| Equivalence, RTL, crossings | pass | pass | pass | release 1.1 |
| Mutants caught (all, control) | >= 85%, >= 70% | 28/30, 20/20 | 28/30, 18/20 | release 1.1 |
| Power (workload) | | 2.27 mW | 66.73 mW, the partitions included | release 1.1 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, with every meeting point
of requests and its covering run or "not covered by the bench"), the plan
with its budgets and the 3:1 floorplan (`doc/plan.rst`), the review table
(`doc/design_review.rst`), the protocol models (`doc/protocol_model.rst`,
`make model`), RTL of every unit at full size, the self-checking testbench
with its reference model, constraints by mode, synthesis, scan, placement,
clock trees, routing, the routed repair and GDS of both levels, the chip's
third of M7 (`runs/m7_reservation.rst`), the bump pattern
(`runs/ir_bumps.rst`), the hand-off views (`make views`), the hold-buffer
report by cause (`runs/hold_buffers.rst`, and `runs/hold_buffers_1_2.rst`
for the ECO layouts), the integration notes (`doc/integration.rst`), CI,
releases 1.0 and 1.1, and release 1.2 as an ECO on 1.1 (its RTL and bench
patch, the proof `make formal-rpf`, the ECO stages of both levels, the 1.2
views and sign-off configurations).

Open: no target of the specification, and `signoff/pending` is empty.
The weaknesses below are open and listed as they stand.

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
  `no_read_write_collision` catches the two in `fra_queue`. Since the bank
  ports are gated, the fault at bank 3 sits on the macro's `ren_in` alone,
  and the read gate still passes only the edges with `read_enable` high,
  so it reads nothing extra outside shift.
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
- With the M7 stripes, the top's routed repair is sensitive to what comes
  before it. Repairing slew once more at the clock-tree stage moved the
  routed result from +1.6 ps to -150 ps, which no repair round recovered
  (`runs/m7_reservation.rst`). The scan-out links are therefore mended by
  a scripted stage on the routed database.
- The ECO's patch and repair are judged by the stage's own timing, which
  read the partition's hold 1.2 ps better than sign-off did in one working
  run (`runs/release_1_2.rst`). The stage therefore repairs to a 2 ps
  margin, and the partition's worst hold at sign-off is +0.9 ps, on a 1.1
  path.
- The ECO stage names its two hold pads `rpf_eco_hold_0` and
  `rpf_eco_hold_1`, and the hold report and the own hold-budget check
  count only cells named hold and a number, so both give the partition 174
  hold buffers (0.88%) where it has 176 (about 0.89%, under the 1.0%
  target).
- No drawn mutant fell on the new `rpf` or `REVISION` logic at either
  level, so the mutant score says nothing of it; the bench's `test=rpf`,
  the changed standard runs and `make formal-rpf` cover it, and the 1.1
  RTL fails 7 of the 11 runs of the 1.2 bench.
- The formal proof of the patched overhead generator assumes three rules
  of the calendar's slot timing (a slot never starts during reset or in
  the cycle after a reset or a slot, and the index changes only after a
  slot), read from `fra_calendar` and not proved.
- Capture (`test_mode` 1, `scan_en` 0, on `scan_clk`) is not one of the
  specification's modes, so neither the flow nor sign-off times it; its
  hold on the `scan_clk` tree is unchecked.
- How well the gated top routes follows synthesis: netlists of the same
  RTL gave 7,664 to 16,980 congested cells at global route, and the worst
  did not route cleanly (`runs/top_hold_1_1.rst`).
- The top's ingress taps and partition clock pins are trimmed on
  extracted wires in the routed stage by resizing their drivers, or by a
  buffer ahead of a tap; each trim stops the run where a group or pin
  stays outside its bound. The routed evening of the tree kept no round
  on any 1.1 layout: each round broke hold in shift (by 34 ps on one)
  and was taken back.
- The partition keeps the platform's stock wire values and an M5 clock
  value. Estimated from the extraction rules, its repair left 8 um2 fewer
  cells and its utilization fell to 56.98% against 58% within a point.
- Lanes 0 and 7 place their logic toward the middle columns rather than
  above their partitions (see the picture). Pinning each lane's output and
  ingress registers over its column cost 58 ns of total negative slack at
  global route and was not kept (`runs/lane_columns.rst`).
- The partition closes with 2.2 ps of setup and 2.3 ps of hold slack at
  release 1.0's sign-off, and the top with 9.6 ps and 8.2 ps. At release
  1.1 the partition's hold slack is 1.0 ps and the top's 5.1 ps, and at
  release 1.2 0.9 ps and 4.7 ps.

## Building

The project needs the installed `signoff` command, which is the
project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, rumur for `make model`, and the team's synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: the lock of every configuration, the bench, coverage and mutants of both 1.2 configurations on the patched copy, the partition through global placement with its checks and equivalence, and early sign-off of both levels. The 1.1 configurations' benches are left out to hold the run near 20 minutes (`make ci-bench-1.1` runs them), and the ECO stages are not run, since they need the routed 1.1 databases |
| `make signoff` | release 1.2: both levels of 1.1 from a clean checkout to GDS, their final DEFs checked against the 1.1 release run's (`eco/release_1_1.sha256`), the reference synthesis of the patched RTL, the ECO of the partition, its 1.2 views and `signoff run` on `fra_phy_rpf`, then the top's ECO, views and `signoff run` on `fra_top_rpf` (`SIGNOFF_ARGS=--record` records), the own checks and the hold-buffer report on the ECO layouts, and the slack of the new paths (`make rpf-paths`) |
| `make signoff-1.1` | release 1.1 as it was signed off: both levels to GDS, the 1.1 views, `signoff run` on `fra_phy` and `fra_top`, the own checks and the hold report |
| `make release` | after a recorded `make signoff` in the same build, `signoff run --release` on `fra_phy_rpf` and then `fra_top_rpf`, each with its own output folder under `build/release` (`make release-1.1` for the 1.1 configurations after `make signoff-1.1`) |
| `make rpf-sources`, `make rpf-synth`, `make formal-rpf` | the patched copy of `rtl/` and `tb/`, its synthesis, and the proof on the patched overhead generator |
| `make rpf-eco-phy`, `make rpf-eco-top`, `make rpf-views` | the ECO of one level to GDS and DEF, and the 1.2 hand-off views of both levels in `build/rpf/views` |
| `make rpf-own-checks`, `make rpf-own-check-cases`, `make rpf-paths`, `make rpf-pictures` | the own checks and their bad cases on the ECO layouts, the new paths' slack, and the layout pictures |
| `make phy-gds`, `make top-gds` | one level to GDS and DEF |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, of both levels of 1.1 |
| `make own-checks`, `make own-check-cases` | the project's own sign-off scripts, and their bad cases |
| `make hold-report` | hold buffers by cause of both levels |
| `make picture-top`, `make picture-phy`, `make ir-map` | the layout pictures, and the top's drop map from its sign-off run |
| `make bumps` | the top's bump points, planned from its die, into both top sign-off configurations |
| `make model` | the protocol models |
| `make formal-bank` | the proof that the bank port clock gates keep read data and contents, and its bad cases |
| `make bank-rates` | each bank's read and write cycles over the workload run, for the bank clock power |
| `make power-record` | power by group and instance class from both levels' sign-off runs, or two runs compared (`POWER_BEFORE=`) |

To build release 1.2, run `make signoff SIGNOFF_ARGS=--record` and then
`make release` in an empty build folder. Release 1.1 builds from this
checkout with `make signoff-1.1` and `make release-1.1`, or with `make
signoff` and `make release` at `f0359c4`; release 1.0 with `make signoff`
at `5dce4f4`. The 1.2 ECO stages need the routed 1.1 databases, which
`make signoff` builds first.

A level's flow starts again when the content of its inputs changes
(netlist, constraints, settings, scripts, the partition's views), through
a checksum stamp. `build/` holds every result and is never committed.
