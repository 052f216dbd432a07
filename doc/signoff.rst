Own sign-off checks
===================

Dearborn-FRA is signed off level by level with the sign-off command, which
times the top with the partition's Liberty view and judges each level's
tree, hold and IR drop on its own. The targets that only show across the
hierarchy, or that the command does not measure, are checked by our own
scripts in ``checks/own_*``. ``make own-checks`` runs all of them, each to
its end, and lists those that failed. Each script prints its figures and a
PASS or FAIL line, exits non-zero on a miss, and fails when an input is
missing or a report cannot be read, so a miss or a missing view fails
``make own-checks``.

Inputs
------

The checks read the final views of both levels, as the sign-off runs leave
them.

.. list-table::
   :header-rows: 1

   * - view
     - default
   * - netlists
     - ``build/signoff/LEVEL/layout/final.v``
   * - parasitics
     - ``build/signoff/LEVEL/parasitics/SS.spef``, ``TT.spef``, ``FF.spef``
   * - layouts
     - ``6_final.odb`` of each level's flow
   * - IR drop
     - ``build/signoff/LEVEL/report.json``
   * - constraints
     - ``constraints/``

Each is a make variable (``PHY_FINAL_NETLIST``, ``TOP_PARASITICS``,
``PHY_LAYOUT``, ``TOP_REPORT``, ``OWN_CONSTRAINTS`` and so on), and
``OWN_DIR`` takes the logs elsewhere. Layouts of an older commit are
checked with that commit's constraints, written out with ``git show`` into
a folder that ``OWN_CONSTRAINTS`` names, because the constraints follow
the netlist's pins. Before the levels are routed,
``make own-estimated-views`` writes netlists and placement-estimated
parasitics from earlier stages (``PHY_STAGE``, ``TOP_STAGE``), and
``make own-checks OWN_VIEWS=estimated`` runs the checks on them. Such
figures are estimates.

The flat design links the top's netlist with the partition's and reads
each partition's parasitics onto every copy (``read_spef -path``). The
partitions are found by their module, not by name.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 18 26

   * - target
     - script
     - limit
     - bad case
     - last figure
   * - flat setup and hold
     - ``own_flat_timing.tcl``
     - no negative slack, in ``func`` and ``shift`` at SS, TT and FF
     - ``own_flat_timing_late.tcl``
     - PASS: worst setup 11.6 ps (SS, func), worst hold 8.2 ps (FF,
       func and shift)
   * - ``core_clk`` tree
     - ``own_clock_tree.tcl``
     - insertion 595 ps and skew 100 ps over the top's registers, the
       banks and the partitions' flops, at each corner
     - ``own_clock_tree_late.tcl``, ``own_clock_tree_bank_leaf.tcl``
     - PASS: insertion 358.6, 274.6 and 232.4 ps (a bank's ``rclk`` at
       SS, a top register at TT and FF), skew 73.7, 70.2 and 72.9 ps at
       SS, TT and FF
   * - ``phy_clkK`` trees
     - ``own_clock_tree.tcl``
     - insertion 350 ps and skew 80 ps at partition K's flops, at each
       corner
     - ``own_clock_tree_phy_leaf.tcl``
     - PASS: insertion at most 95.4, 69.1 and 54.6 ps, skew at most 4.6,
       4.2 and 4.1 ps
   * - clock-path slew
     - ``own_clock_slew.tcl``
     - the constraints' ``set_max_transition -clock_path``, at every tree
       pin in each mode at each corner
     - ``own_clock_slew_tight.tcl``
     - PASS with a note: the constraints set no such limit
   * - hold buffers by cause
     - ``own_hold_budget.tcl``
     - 8% of the level's standard-cell area
     - ``own_hold_every_cell.tcl``
     - PASS: 2.07% in the partition (334 buffers), 1.29% at the top
       (2,292)
   * - die area
     - ``own_floorplan_targets.tcl``
     - 3,100 um2 for the partition, 59,500 um2 for the top
     - ``own_floorplan_tall.tcl``
     - PASS: 2,339.3 and 59,379.1 um2
   * - outline aspect
     - ``own_floorplan_targets.tcl``
     - 2.9:1 to 3.1:1 at the top, from the database's die
     - ``own_floorplan_wide.tcl``
     - PASS: 3.012:1 (422.928 x 140.400 um)
   * - SLVT share
     - ``own_floorplan_targets.tcl``
     - 35% of the level's cells
     - ``own_floorplan_slvt.tcl``
     - PASS: 2.1% in the partition, 11.0% at the top
   * - partition utilization
     - ``own_floorplan_targets.tcl``
     - 58%, within a point
     - ``own_floorplan_sparse.tcl``
     - PASS: 57.6%
   * - channels
     - ``own_floorplan_targets.tcl``
     - 10 um between neighbouring partitions
     - ``own_floorplan_wide_channel.tcl``
     - PASS: widest 5.04 um
   * - M7 tracks for the chip
     - ``own_m7_stripes.tcl``, ``own_m7_stripes.py``
     - a third of the top's width held on M7 by routing blockages, with no
       M7 wire or via pad of the top inside them
     - ``own_m7_stripes_wire.def``, ``own_m7_abstract_closed.lef``
     - PASS: 73 stripes, 36.0% of the width, each open in the abstract
   * - IR drop over both levels
     - ``own_ir_sum.tcl``
     - 3% on each rail
     - ``own_ir_partition.json``, ``own_ir_top.json``
     - PASS: 1.081% on ``VDD``, 0.932% on ``VSS``
   * - control outputs after reset
     - ``own_reset_tb.sv``
     - no unknown ``ing_ready``, ``reg_ack`` or ``phy_dataK[1:0]``
     - ``own_reset_unknown_phy.v``
     - PASS: ``ing_ready`` 11111111, ``reg_ack`` 0, every sync header 10
   * - scan shift
     - ``own_scan_chains.tcl``, ``own_scan_flush_tb.sv``
     - every flop on one chain, each chain's length and inversion as
       traced
     - ``own_scan_stuck_phy.v``
     - PASS: 21 chains hold all 27,585 scan flops, and every chain shifts

The figures are those of the release run of ``0828863`` (release 1.3),
``make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8`` in a fresh clone
of ``0828863`` with a build folder of its own. Its ``make own-checks``
read the final views of that clone (top 422.9 x 140.4 um, partition 47.1
x 49.7 um) with the clone's constraints and sign-off's parasitics, and
every check passed. Flat timing's worst setup slack, 11.6 ps at SS in
``func`` on ``core_clk``, is close to the 12.1 ps that the sign-off
command gave with the partition's Liberty view, and its worst hold slack,
8.2 ps at FF on ``core_clk``, equals the command's. The IR check reads
both levels' figures from that run's sign-off reports, whose verdicts were
SIGNOFF PASS at both levels. The release bars (``make release``) were not
part of that run.

Notes on each check:

* Flat timing reads the top's constraints of each mode as the command
  does. The FIFO crossings between ``core_clk`` and each PHY clock lie
  inside the partitions, where the top's constraints do not reach, so the
  check bounds them again as the partition's constraints do (one
  ``core_clk`` period, no hold check). It also fails when a loaded net has
  no parasitics or a partition has no timed register, so that a black box
  cannot pass. Tie cells and unloaded outputs carry no parasitics and are
  left out.
* Clock insertion is the propagated arrival at each sink with the timing
  derates removed, so it is the tree's own delay at that corner. For
  ``core_clk`` the check prints the top's registers, the banks' ``rclk``
  and ``wclk`` pins and the partitions' flops as groups of their own, with
  their least, mean and most arrival. It holds the latest sink of all
  three groups to the insertion limit, names it, and takes the skew over
  the three groups together. Each
  ``phy_clkK`` must reach the flops of exactly one partition and no top
  register, and every partition must be reached by exactly one PHY clock.
  ``reg_clk`` is printed for the port budgets, without a limit. In 1.1 the
  banks' ``rclk`` and ``wclk`` pins sit behind the banks' port clock gates,
  and the check times them through the gates. At ``0828863`` the top's
  registers spread over 67.7 ps at SS, the bank clock pins over 50.8 ps
  and the partitions' flops over 42.6 ps, and the skew of 73.7 ps runs
  from a top register at 284.9 ps to the ``rclk`` of ``g_bank[3]`` at
  358.6 ps. In release 1.0 at ``5dce4f4`` the
  skew was 72.0 ps, from a top register at 448.5 ps to the ``rclk`` of
  ``g_bank[1]`` at 520.6 ps. At c3b9239 it was 117.2 ps, because bank
  clock pins arrived as early as 384.9 ps.
* The clock-slew check records each ``set_max_transition -clock_path`` as
  the constraints are read and walks each such clock from its port through
  buffers, gates, muxes and the partitions' pins to the register and bank
  clock pins. Our constraints set no such limit today, and the check then
  passes with a note.
* Hold buffers are classed by ``flow/scripts/hold_report.tcl``, the same
  classification as ``make hold-report``: partition ports, macro pins,
  shift-mode domain boundaries and other. The check prints the classes and
  holds their total share of the level's standard-cell area to the budget.
  At ``0828863`` the partition's 334 buffers are 332 at partition ports
  and 2 other, and the top's 2,292 are 278 at partition ports, 63 at
  macro pins, 88 at shift-mode boundaries and 1,863 other.
* The M7 check reads the stripes from the routing blockages on M7 in the
  top's final database, since the final DEF does not carry them. It
  requires them to take a third of the die's width, finds every M7 wire
  and every via with an M7 pad in the final DEF, regular and supply nets
  alike, and fails on any that overlaps a stripe. In the abstract it
  requires the M7 obstruction to leave every stripe open and to cover the
  rest of the width.
* Die area and aspect are taken from the die of the final database. Taps
  count toward utilization but not toward the SLVT share. Fillers and
  decaps count toward neither.
* Each level's own IR-drop share (1.0% in a partition, 2.0% at the top)
  is judged by its sign-off run. A partition cell sees both drops, so our
  check adds the two levels' figures for each rail.
* The reset run starts every register unknown, holds each reset for its
  minimum length of 16 cycles of its own clock, and then watches the
  control outputs for 64 ``reg_clk`` cycles with every other input at 0
  and ``pcs_readyK`` high. It runs on the flat netlist with the kit's cell
  models. The kit has models for RVT cells only, so the LVT and SLVT cells
  take the same models under their own names.
* The scan check first traces each chain from ``scan_in`` through
  buffers, inverters and scan inputs to ``scan_out``, counting inversions,
  since ``SDFH`` drives ``QN`` only. It then shifts 256 random bits
  through all 21 chains at once from an unknown start (``test_mode`` and
  ``scan_en`` at 1, ``scan_clk`` running) and finds the delay and polarity
  at which each pattern comes back.

Bad cases
---------

``make own-check-cases`` runs each check on a case in ``tests/cases`` and
requires it to fail with the message that the case is made for. The
failures below were seen on the layouts of c3b9239 at commit ``705afea``.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - failure seen
   * - ``own_flat_timing_late.tcl``
     - setup uncertainty of half the ``core_clk`` period
     - setup at SS in func misses at 26,365 endpoints, against 2 without
       the case
   * - ``own_clock_tree_late.tcl``
     - ``core_clk`` 300 ps late at its port
     - insertion 796.9 ps at the partitions' flops, against 496.9 ps
   * - ``own_clock_tree_bank_leaf.tcl``
     - the wire into ``g_bank[0]``'s ``wclk`` given 300 ps of delay
     - insertion 627.8 ps at its ``wclk`` and skew 342.9 ps at SS (release
       layouts of 0828863)
   * - ``own_clock_tree_phy_leaf.tcl``
     - one leaf driver of ``phy_clk3`` given 300 ps of delay
     - ``phy_clk3`` insertion 378.6 ps and skew 267.0 ps, against 114.5 ps
       and 2.8 ps
   * - ``own_clock_slew_tight.tcl``
     - a 10 ps limit on ``core_clk`` paths
     - 35,694 clock pins over the limit at SS in func
   * - ``own_hold_every_cell.tcl``
     - every cell taken for a hold buffer
     - 100% of the partition's area
   * - ``own_floorplan_tall.tcl``
     - the die grown to a quarter over the area fixed for its level
     - 3,875.0 um2 for the partition and 74,374.8 um2 for the top (release
       layouts of 0828863)
   * - ``own_floorplan_wide.tcl``
     - the die a fifth wider and a fifth lower, at the same area
     - 3.732:1 at the top. The top of c3b9239 misses the aspect without the
       case too, so the case was also run on the new top's floorplan
       database, where it gives 4.338:1 against 3.012:1
   * - ``own_floorplan_slvt.tcl``
     - every other cell swapped to SLVT
     - SLVT cells 50.4% of the partition's cells
   * - ``own_floorplan_sparse.tcl``
     - every third logic cell of the partition removed
     - utilization 38.8%
   * - ``own_floorplan_wide_channel.tcl``
     - the eastern partition moved 12 um east
     - a channel of 16.99 um
   * - ``own_m7_stripes_wire.def``
     - an M7 wire inside the one stripe of a 6 x 6 um layout
     - 1 M7 wire or via pad in the stripes (at ``5dce4f4``)
   * - ``own_m7_abstract_closed.lef``
     - an abstract obstructed on M7 over its whole width, with the same
       layout and stripe
     - the abstract obstructs 1 of the stripes, M7 obstructed over 100.0%
       of the width (at ``5dce4f4``)
   * - ``own_ir_partition.json``, ``own_ir_top.json``
     - 1.4% and 1.8% on ``VDD``
     - 3.2% over both levels
   * - ``own_reset_unknown_phy.v``
     - a partition whose sync header register has no reset
     - ``phy_data0`` sync header unknown after reset
   * - ``own_scan_stuck_phy.v``
     - a partition flop on a chain with its scan enable tied low
     - the partitions' core-side chains (5, 7 and so on to 19) do not
       shift

We ran the cases again on the release 1.1 layouts (the release run of
``f0359c4``). Every case but one failed with the message that it is made
for. ``own_clock_tree_bank_leaf.tcl`` did not. In 1.1 the driver of
``g_bank[0]``'s ``wclk`` is the bank's write clock gate, and the case's
200 ps replaces that gate's own delay instead of adding to it, so the pin
arrives at 561.0 ps, under the 595 ps limit. The check still fails, but on
skew (177.3 ps across the hierarchy at SS), so ``make own-check-cases``
reports the case as failing otherwise and stops there. The case is kept as
it is and listed as a miss. The cases after it were run with ``make -i``.

For release 1.2 the case delays the wire into the bank's ``wclk`` pin by
200 ps (``set_assigned_delay -net``), so that the delay adds to the write
clock gate's. We ran every case on the 1.2 ECO layouts of the release run
of ``bc8a032`` (``make -i rpf-own-check-cases``, pointed at that build).
Each failed with the message that it is made for, the bank leaf with
``FAIL: core_clk insertion 623.9 ps at u_queue.g_bank[0].u_bank.u_macro/wclk
(bank clock pins) at slow is over 595 ps``. The own checks themselves
passed on those layouts in the release run (``make rpf-own-checks``); their
figures are in the release record, Release 1.2.

We ran every case on the 1.3 layouts of the release run of ``0828863``
(``make -i own-check-cases`` in that build). Two did not fail as they
are made to. The partition of 1.3 is a quarter lower than before, and a quarter
more of its height (2,924 um2) stays under the 3,100 um2 limit, so
``own_floorplan_tall.tcl`` passed the partition's check. The bank's clock
pin now arrives at about 328 ps, and 200 ps more stays under the 595 ps
insertion limit, so ``own_clock_tree_bank_leaf.tcl`` failed otherwise
than on insertion. The tall case now grows each die to a quarter over the
area fixed for its level, and the bank-leaf case gives the wire 300 ps;
rerun on the same layouts, they failed with ``FAIL: fra_phy die area
3875.0 um2 is over 3100 um2``, ``FAIL: fra_top die area 74374.8 um2 is over
59500 um2`` and ``FAIL: core_clk insertion 627.8 ps at
u_queue.g_bank[0].u_bank.u_macro/wclk (bank clock pins) at slow is over
595 ps``. Every other case failed with the message that it is made for.
