Release 1.3
===========

Release 1.3 is a new layout of both levels from the RTL. Deletion now
judges a repeated sequence ordered set against the last block queued for
the same client (interface specification, Deletion), the partition's
FIFO has 16 entries instead of 24, and ``rpf`` and ``REVISION``, which
release 1.2 added by ECO, are part of the RTL, with ``REVISION`` reading
0x00000103. The register port's write flag moved to the qualified
crossing entry of the top's configuration, and the crossing check passed
on the new layout (9 of 9 items).

Release run
-----------

From a fresh clone of ``0828863`` with an empty build folder, ``make
signoff SIGNOFF_ARGS="--record -j 8" THREADS=8`` wrote the patched bench,
built both levels from the RTL to GDS, the partition first, wrote the
hand-off views, ran the sign-off command with ``--record`` on ``fra_phy``
and then ``fra_top``, the own checks (every one PASS) and the hold report
(``runs/hold_buffers.rst``). It ended without a failed step.

.. code-block:: text

   SIGNOFF PASS fra_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_group_blocks_per_us=6250 synth_cells=6307 die_area_um2=2339.3 core_area_um2=2135 cell_area_um2=1216.7 wire_length_um=39096 power_mw=2.1205 period_ns=0.94118 setup_slack_ns=0.008662 hold_slack_ns=0.006051 timed_endpoints=7068 exceptions=23 excepted_endpoints=732 max_delays_ns=5.6765
   SIGNOFF PASS fra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_group_blocks_per_us=6250 synth_cells=74328 die_area_um2=59379 core_area_um2=58167 cell_area_um2=14220 wire_length_um=1.169e+06 power_mw=67.137 period_ns=0.94118 setup_slack_ns=0.012062 hold_slack_ns=0.008183 timed_endpoints=59672 exceptions=20 excepted_endpoints=3952 max_delays_ns=17.147

Own checks of the same run::

   slow func setup: worst 11.6 ps, 0 failing endpoints
   fast func hold: worst 8.2 ps, 0 failing endpoints
   core_clk  slow   worst insertion 358.6 ps at u_queue.g_bank[3].u_bank.u_macro/rclk (bank clock pins)
   core_clk  slow   all                     26753     284.9     326.2     358.6     73.7
   PASS: fra_phy hold buffers (334) take 2.07% of standard-cell area
   PASS: fra_top hold buffers (2292) take 1.29% of standard-cell area
   fra_phy: 1229.5 um2 of cells in 2135.0 um2 of core outside macros, 57.6%
   fra_top: widest channel 5.04 um against 10 um
   VDD        0.206/1.0   0.875/2.0  1.081/3.0
   VSS        0.162/1.0   0.770/2.0  0.932/3.0
   21 chains hold 27585 of 27585 scan flops

In the same build, ``make release RELEASE_ARGS="-j 8"`` then ran the
sign-off command with ``--release`` on ``fra_phy`` and then on
``fra_top``, each with its own output folder:

.. code-block:: text

   SIGNOFF PASS fra_phy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS fra_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed
   PASS  record       16 of 16 items passed

Release 1.3 is signed off at commit ``0828863``. CI (``.ci/run``, ``make
ci THREADS=8``, with an empty ``HOME``) passed on a fresh clone of
``8e290f7``, whose later commits change only the partition's clock-tree
script and the top's routed stage, which CI does not run: 8 passed, 0
failed, in 11 min 54 s. It passed again on a fresh clone of ``361c7d3``,
the commit that records this run: 8 passed, 0 failed, in 13 min 54 s.

Layouts
-------

The partition keeps the 104-site core width of the earlier releases,
which the row of eight needs within a 3:1 outline of the area fixed at
RTL freeze, and is as high as its cells need at 58%: 47.088 x 49.680 um
(2,339.3 um2) instead of 47.088 x 65.340 um. The top keeps its die,
422.928 x 140.400 um, and the strip above the row grows from 68.6 to
84.2 um. The top synthesizes to 74,328 cells (60,267 for release 1.2's
reference netlist), and with scan twins and the banks its cells fill
38.3% of the strip by the floorplan's count. Its critical path at
placement is the deletion check into a lane's write-stage clock gate
(``g_lane[*].u_ingress.u_write_gate`` ``ENA``), which repair closed at
+10 ps there on estimates, and +39.7 ps after the tree.

Attempts
--------

Before the release run the new RTL was laid out in a working build and
in two release runs that stopped on the way. The partition's figures are
from ``signoff run`` on ``fra_phy`` (layout, logic and timing checks), the
top's from the same on ``fra_top``.

.. list-table::
   :header-rows: 1

   * - layout
     - partition setup, hold
     - partition hold buffers
     - top
   * - early branch behind a trunk buffer (as in 1.1)
     - +8.7, +6.1 ps
     - 334, 2.07%
     - setup +12.1 ps, hold +8.2 ps, every layout, logic and timing check
       passed
   * - group buffers of the early branch on the shared tree net
     - +22.2, +5.4 ps
     - 185, 1.16%
     - first run: the routed stage stopped on ``u_phy5/core_clk``, 12.1 ps
       before the median against 12.0; second run: ``slack`` failed
       ``min_period/func/SS`` by 27.5 ps at all eight partition clock pins
   * - early branch behind a trunk buffer, the release run
     - +8.7, +6.1 ps
     - 334, 2.07%
     - setup +12.1 ps, hold +8.2 ps; SIGNOFF PASS on every check

- With 16 FIFO entries the partition's tree is three buffers deep below
  its root. The early branch for the 92 core-side capture registers, a
  trunk buffer from the root's net and a buffer for each group of 12,
  is then as deep as the tree and clocks them only 5 to 9 ps before the
  mean at SS instead of the 41 ps aimed at, so hold repair put 334 buffers
  (2.07% of the cell area) on the core-side inputs, against 171 (0.86%)
  at 1.1.
- With the group buffers on the root's net the registers came 38.8 to
  42.7 ps before the mean and the partition had 185 hold buffers (1.16%).
  But its timing view at SS then gave ``core_clk`` a minimum period of
  968.7 ps, and the top's sign-off failed::

      fail min_period/func/SS: -0.027527 ns (at least 0), u_phy0/core_clk; 8 of 8 endpoints miss, by 0.2202 ns in all

  The view's minimum period grows with the spread of the partition's
  register clock arrivals. On the flow's parasitics at SS:

  .. list-table::
     :header-rows: 1

     * - early branch
       - report_clock_min_period
       - view's minimum_period
       - spread of register clock arrivals (late max to early min)
     * - behind a trunk buffer
       - 891.5 ps
       - 927.0 ps
       - 45.7 ps
     * - on the root's net
       - 916.1 ps
       - 976.9 ps
       - 90.0 ps

  We took the change back. The partition's hold buffers stand in the
  pending list against the 1.0% that release 1.1 set for it; the
  specification's 8% is met.
- The first release run of that layout stopped in the top's routed stage:
  ``u_phy5/core_clk`` came 12.1 ps before the median of the eight
  partition clock pins at SS, over the 12.0 ps bound, and its tap also
  clocks top registers, so the stage could not resize it. Such a pin now
  takes a buffer of its own from its tap's net, which is routed, and is
  then sized. On that run's routed database ``u_phy5/core_clk`` then came
  7.9 ps after the median and the worst pin 5.1 ps before it. The release
  run's layouts did not need it: their worst pin came 8.6 ps before the median.

1.2 against 1.3
---------------

Both columns are from the release runs: 1.2 at ``bc8a032`` and 1.3 at
``0828863``. Own checks are marked.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - Cells after synthesis, partition and top
     - 8,354, 60,267
     - 6,307, 74,328
   * - Cell area at sign-off, partition and top
     - 1,611.7, 11,142.3 um2
     - 1,216.7, 14,220.4 um2
   * - Partition die
     - 47.088 x 65.340 um, 3,076.7 um2
     - 47.088 x 49.680 um, 2,339.3 um2
   * - Cells of all levels
     - 127,013
     - 124,648
   * - Setup at SS, partition and top
     - +23.7, +18.1 ps
     - +8.7, +12.1 ps
   * - Hold, partition and top
     - +0.9, +4.7 ps
     - +6.1, +8.2 ps
   * - Flat timing, worst setup and hold (own)
     - +17.6, +4.8 ps
     - +11.6, +8.2 ps
   * - core_clk insertion, worst at SS (own)
     - 460.1 ps
     - 358.6 ps
   * - core_clk skew at SS, TT, FF (own)
     - 76.3, 60.0, 49.9 ps
     - 73.7, 70.2, 72.9 ps
   * - phy_clk insertion at SS, skew (own)
     - 101.0 to 110.1 ps, 8.8 ps
     - 90.8 to 95.4 ps, 4.6 ps
   * - Hold buffers, partition and top (own)
     - 174 (0.88%) as counted, 2,456 (1.80%)
     - 334 (2.07%), 2,292 (1.29%)
   * - SLVT share, partition and top (own)
     - 0.7%, 9.1%
     - 2.1%, 11.0%
   * - Power, partition and top with the partitions
     - 2.27, 66.75 mW
     - 2.12, 67.14 mW
   * - Summed IR drop, VDD and VSS (own)
     - 1.180%, 1.253%
     - 1.081%, 0.932%
   * - Mutants caught, partition and top (all, control)
     - 28/30 20/20, 28/30 18/20
     - 28/30 20/20, 28/30 18/20, the same survivors

The top gained the table of last sequence ordered sets (32 entries of 53
flops with their clock gates, the merge of the eight lanes' writes and a
32-way read in each lane), about 14,000 cells after synthesis, and its
cell area at sign-off grew by 3,078 um2. Its setup margin fell from +18.1 to
+12.1 ps. We did not trace the top's worst path at sign-off against
1.2's.

What failed on the way
----------------------

- The first sign-off of the partition failed ``structure`` on an
  allowance for ``cfg_wdata[16]`` as an unread input, which ``rpf`` now
  reads. The allowance was dropped.
- The first top sign-off in the working build gave ``power`` and ``ir`` as
  errors, because the design description named the patched bench before
  ``make bench-sources`` had written it. ``make signoff`` writes it first.
- The attempts above.
- The commit that brought in the per-client table quotes 74,422 cells
  for the top's synthesis. That synthesis ran before the partition's
  views existed and before ``REVISION`` took 0x00000103; with both, as
  every later run has them, the top synthesizes to 74,328 cells.

Bad cases of the own checks
---------------------------

Run on this run's layouts after the release (``make -i own-check-cases``
in the same build), every case failed with its message but two.
``own_floorplan_tall.tcl`` passed the partition's check, since a quarter
more of the lower partition's height (2,924 um2) stays under 3,100 um2,
and ``own_clock_tree_bank_leaf.tcl`` failed otherwise than on insertion,
since the bank's clock pin arrives at about 328 ps and 200 ps more stays
under 595 ps. The cases were made to grow the die to a quarter over the
area fixed for its level and to give the wire 300 ps, and then failed on
the same layouts::

   FAIL: fra_phy die area 3875.0 um2 is over 3100 um2
   FAIL: fra_top die area 74374.8 um2 is over 59500 um2
   FAIL: core_clk insertion 627.8 ps at u_queue.g_bank[0].u_bank.u_macro/wclk (bank clock pins) at slow is over 595 ps

Not checked
-----------

- No drawn mutant fell on the ``rpf`` or ``REVISION`` logic.
- A missing clear of the table of last sequence ordered sets on a
  disable cannot be seen at the ports, and no run checks the table's
  write hazard (review row D2) exactly, since the scoreboard accepts
  either outcome there.
