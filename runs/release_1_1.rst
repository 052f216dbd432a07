Release 1.1
===========

Release 1.1 is to cut the top's power to 75 mW or less and the hold-buffer
area to 2.0% at the top and 1.0% in the partition, with no larger cell
area and every target of the specification still met. Its changes are the
bank port clock gates (``runs/power.rst``), func and shift as scenes of
their own in the layout flow, hold fixed at its causes in both levels'
clock plans (``runs/phy_hold.rst``, ``runs/top_hold_1_1.rst``), and, at the
top, wire estimates from the extraction rules, clock trunks on M5 and M6,
and a routed stage that trims the ingress taps and the partition clock
pins and mends slews on the test nets (below).

Release run
-----------

Release 1.1 is signed off at commit ``f0359c4``. From a fresh clone of
that commit with an empty build folder, ``make signoff
SIGNOFF_ARGS="--record -j 8" THREADS=8`` built both levels to GDS and
their hand-off views, ran the sign-off command with ``--record`` on
``fra_phy`` and, once that run had ended, on ``fra_top``, and then the own
checks (``make own-checks``) and the hold report (``make hold-report``).
It ended without a failed step. In the same build, ``make release
RELEASE_ARGS="-j 8"`` then ran the sign-off command with ``--release`` on
``fra_phy`` and then on ``fra_top``, each with its own output folder.

Recorded runs:

.. code-block:: text

   SIGNOFF PASS fra_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_group_blocks_per_us=6250 synth_cells=8357 die_area_um2=3076.7 core_area_um2=2838.6 cell_area_um2=1608.7 wire_length_um=58604 power_mw=2.2709 period_ns=0.94118 setup_slack_ns=0.026859 hold_slack_ns=0.000984 timed_endpoints=9322 exceptions=23 excepted_endpoints=740 max_delays_ns=5.6765
   SIGNOFF PASS fra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_group_blocks_per_us=6250 synth_cells=59876 die_area_um2=59379 core_area_um2=58167 cell_area_um2=11141 wire_length_um=9.8121e+05 power_mw=66.73 period_ns=0.94118 setup_slack_ns=0.015655 hold_slack_ns=0.005108 timed_endpoints=54676 exceptions=20 excepted_endpoints=3952 max_delays_ns=17.147

Release runs (``make release``):

.. code-block:: text

   SIGNOFF PASS fra_phy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS fra_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed
   PASS  record       16 of 16 items passed

Only the routed stage's closing lines separate this flow from that of
``f578868`` (below): the stage now names its database only after its
final checks. The final DEFs of both levels came out equal to those of
the ``f578868`` build line for line, header aside. Every figure that the
sign-off command reports for either level is equal too, except the RTL
simulation times and the top's figures that follow from its power: the
``f578868`` top record had taken its power without the partitions
(48.56 mW, 28.63 mW of it macros), and this one counts them (66.73 mW,
46.80 mW of macros, as the ``f578868`` ``--release`` run did). The top's
workload energy (876.9 against 638.1 nJ) and its static IR drop, which
the sign-off computes from that power, follow: 1.05% (7.35 mV) against
the 1.00% of the ``f578868`` record, and equal to that of its
``--release`` run. This record also gives the top ``all_levels_cells``
(126,634), which the ``f578868`` record, taken before the partition's
run, lacked.

Own checks of this build, all passed: flat timing at SS, TT and FF in
both modes (worst setup +15.4 ps at SS in func, worst hold +4.8 ps at SS
in func); core_clk skew across the hierarchy 76.3, 60.1 and 50.0 ps at
SS, TT and FF, worst insertion 460.1 ps at SS on a top register; phy_clk
at 101.0 to 110.1 ps at SS with 8.8 ps of skew in each partition; clock
slew in every mode and corner; partition utilization 57.3% and channels
of 5.04 um at most; SLVT 0.6% in the partition and 9.1% at the top; the
M7 stripes (73, 36.0% of the width); IR drop summed over both levels
1.180% on VDD and 1.253% on VSS (0.192% and 0.202% in the partition,
0.989% and 1.050% at the top; the ``f578868`` record summed 1.139% and
1.202% with the partition-less top power); control outputs known after
reset; every scan chain flushed. Hold buffers, from ``make hold-report``
(``runs/hold_buffers.rst``): 2,456 at the top (1.80% of 11,141.3 um2)
and 171 in the partition (0.86% of 1,608.7 um2).

Power by group against release 1.0, from ``make power-record
POWER_BEFORE=<release 1.0 build>/signoff`` on this build
(``runs/power.rst``):

.. code-block:: text

   ==============================  =========  ========  =========
   group                           before mW  after mW  change mW
   ==============================  =========  ========  =========
   total as signed off               100.867    66.730    -34.137
   budget beyond Liberty              16.000    16.000     +0.000
   measured                           84.867    50.730    -34.137
   banks, clock pins                  45.730    11.354    -34.375
   banks, other pins and leakage       1.276     1.275     -0.001
   fra_phy, all copies                18.285    18.167     -0.118
   fra_phy, all copies, clock          4.347     4.504     +0.157
   fra_phy, all copies, registers      9.517     9.496     -0.021
   fra_phy, all copies, logic          4.421     4.167     -0.254
   top cells                          19.576    19.934     +0.358
   top cells, clock                    5.934     6.567     +0.632
   top cells, registers                7.497     7.499     +0.002
   top cells, logic                    6.145     5.869     -0.277
   top cells, leakage                  0.111     0.114     +0.003
   ==============================  =========  ========  =========

The layouts of the release build are ``runs/fra_top_1_1.png`` and
``runs/fra_phy_1_1.png`` (``make picture-top picture-phy`` on this
build; the images are byte for byte those drawn from ``f578868``).

The routed stage's final checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's routed stage used to write its database before its last slew
check, so that a ``make`` repeated after that check had stopped the stage
found the database and took the stage as done. The stage now writes its
database as ``5_2_route_unchecked.odb``, checks the final layout after
its last repair rounds (no pin over the slew limit with the test nets'
case values lifted, every ingress entry group within 44.0 ps of the mean
core_clk arrival at SS, no partition clock pin more than 12.0 ps before
the median of the eight at SS, a buffer at every port), and only then
renames it ``5_2_route.odb``. It deletes both names when it starts. In
the release build the final checks read 42.8 ps for the ingress groups,
6.8 ps for the partition clock pins, no pin over the slew limit, and a
buffer at every port.

We saw the stage stop on a bad input once: on the routed database of the
``f578868`` build, in a scratch copy whose final ingress bound was set to
40.0 ps (below the 42.8 ps that the layout ends at), at 4 threads, the
stage stopped with ``eco: an entry group leads the mean by 42.8 ps on the
final layout, over 40.0``, its folder held only
``5_2_route_unchecked.odb`` and the spef files, and ``make -n`` for the
same target listed the stage's command again. No test of the build
scripts was added.

Build of ``f578868``
--------------------

Commit ``f578868`` was the first release candidate; it was not signed
off, through the run order below. From a clean clone with an
empty build folder, ``make signoff SIGNOFF_ARGS="--record --release -j 8"
THREADS=8`` built both levels to GDS and their hand-off views; its
sign-off steps stopped at once, since the sign-off command takes
``--record`` and ``--release`` only in runs of their own. In the same
checkout and build we then ran ``signoff run signoff/fra_top.toml --record
-j 8`` and, five seconds later, ``signoff run signoff/fra_phy.toml
--record -j 4``, then the own checks (``make own-checks``) and the hold
report (``make hold-report``), and then ``signoff run ... --release`` on
each level with its own ``--out``.

.. code-block:: text

   SIGNOFF PASS fra_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fra_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  levels  fail fra_phy: no run of its own has judged this GDS
   figures: cell_area_um2=11141 power_mw=48.563 setup_slack_ns=0.015655 hold_slack_ns=0.005108

The top's recorded run failed only on ``levels``: it judged the partition's
GDS at its start, when the partition's own run, started after it, had not
yet passed. Every other check of the top passed there. The ``--release``
runs, made after the partition's run had passed, are below.

Then, with the partition's run passed:

.. code-block:: text

   SIGNOFF PASS fra_phy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF FAIL fra_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults   (--release)
   FAIL  record  fail power_mw: 66.73, recorded as 48.563 (within 0.971)

The top's release run passed every check but the comparison with the
record. Its power, 66.73 mW, counts the eight partitions (18.17 mW in the
``83d6520`` run); the recorded 48.56 mW is 18.17 mW less, since the
recorded top run read the partition's power before the partition's own
run had written it, the same run-order fault that failed ``levels``
there. The recorded figures in ``runs/signoff.csv`` then held a top
power without the partitions, until the release run above recorded the
top again after the partition.

Own checks of that build, all passed: flat timing at SS, TT and FF in both
modes (worst setup +15.4 ps at SS in func, worst hold +4.8 ps at SS in
func); core_clk skew across the hierarchy 76.3, 60.1 and 50.0 ps at SS, TT
and FF, worst insertion 460.1 ps at SS; partition utilization 57.3%;
IR drop 1.139% VDD and 1.202% VSS summed over both levels; hold buffers
2,456 at the top (1.80% of 11,141.3 um2) and 171 in the partition (0.86%
of 1,608.7 um2), from ``make hold-report`` (``runs/hold_buffers.rst``).

The partition's inputs are those of ``83d6520``, and its layout and
figures came out the same as in that run.

The top's sign-off power in the release run is 66.73 mW against
66.67 mW in the ``83d6520`` attempt, on the same netlist. ``make
power-record`` was not run on this build; the release run above splits
the same figure.

Attempt at ``83d6520``
----------------------

We ran ``make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8`` once from a
clean clone of commit ``83d6520`` with an empty build folder. It signed
off the partition and not the top.

.. code-block:: text

   SIGNOFF PASS fra_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fra_top (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  slack   fail setup/func/SS: -0.12455 ns (at least 0), u_demand.demand_client[37]$_DFF_P_/QN to
                 u_demand.step_table[21]$_DFF_P_/D; 110 of 26748 endpoints miss, by 4.017 ns in all
   FAIL  clocks  fail port_skew/func/SS/core_clk: 0.050788 ns (at most 0.047059),
                 g_lane[7].u_ingress.first_client[1]$_DFF_P_/CLK at 0.3483, mean 0.3991; 129 of 1160 port registers over
   FAIL  electrical  fail slew/func/SS: 12 pins over; worst wire33624/A 0.7356 ns (at most 0.32)

An earlier attempt at ``091a56b``, which kept the routed tree as built,
failed the same way (setup -122.4 ps at SS, 13 pins over the slew limit).
Its partition signed off with the same figures, since the partition's
inputs did not change between the two commits.

Release 1.0 against 1.1
-----------------------

Figures of 1.0 are from its release run at ``5dce4f4``, those of the 1.1
attempt from the run at ``83d6520`` above, and those of 1.1 from its
release run at ``f0359c4`` above, power split by ``make power-record``.

=====================================  ==================  ==================  ==================  ==============
figure                                 1.0                 1.1 at 83d6520      1.1 at f0359c4      1.1 target
=====================================  ==================  ==================  ==================  ==============
top power, partitions counted          100.87 mW           66.67 mW            66.73 mW            75 mW or less
  banks, clock pins                    45.73 mW            11.35 mW            11.35 mW
  partitions, eight copies             18.29 mW            18.17 mW            18.17 mW
  top cells                            19.58 mW            19.88 mW            19.93 mW
top hold buffers                       5,089, 3.60%        2,236, 1.55%        2,456, 1.80%        2.0% or less
  partition ports                      68                  47                  65
  macro pins                           951                 466                 489
  shift-mode domain boundaries         304                 72                  142
  other (mostly ingress ports)         3,766               1,651               1,760
partition hold buffers                 370, 1.94%          171, 0.86%          171, 0.86%          1.0% or less
top cell area                          11,340.3 um2        11,366.2 um2        11,141.3 um2        no larger
partition cell area                    1,632.8 um2         1,608.7 um2         1,608.7 um2         no larger
top setup, SS                          +9.6 ps             -124.6 ps           +15.7 ps            met
top hold                               +8.2 ps             +3.5 ps             +5.1 ps             met
partition setup, SS                    +2.2 ps             +26.9 ps            +26.9 ps            met
partition hold                         +2.3 ps             +1.0 ps             +1.0 ps             met
core_clk skew, SS / TT / FF (own)      72.0 / 50.6 / 39.7  88.1 / 66.9 / 64.9  76.3 / 60.1 / 50.0  100 ps or less
core_clk insertion, worst at SS (own)  520.6 ps            445.6 ps            460.1 ps            595 ps or less
top port registers off the mean, SS    within 47.06 ps     50.8 ps             within 47.06 ps     47.06 ps
top slew over the limit                none                12 pins             none                none
top static IR drop, worst rail         1.36%               1.01%               1.05%               2.0%
flat timing (own)                      met                 setup fails at SS   met                 met
=====================================  ==================  ==================  ==================  ==============

Hold buffers are counted by ``make hold-report`` (``runs/hold_buffers.rst``)
and power is split by ``make power-record`` (``runs/power.rst``).

The layouts of the release build are ``runs/fra_top_1_1.png`` and
``runs/fra_phy_1_1.png``, drawn by ``make picture-top picture-phy``
(which write ``runs/fra_top_final.png`` and ``runs/fra_phy_final.png``)
and copied. The partition's layout is the same as in the ``83d6520`` run,
and both are the same as in the ``f578868`` build.

.. image:: fra_top_1_1.png

Causes of the misses
--------------------

* Setup at the top. Routing left the registers that hang on the partition
  branches (the top's port-facing registers of each column) some 100 ps
  after the rest of the tree at SS. At the clock-tree stage the launch
  register of the failing path took its edge at 418 ps and its capture
  register at 389 ps, against a mean of 400 ps. On the routed database of
  the attempt at ``091a56b``, timed on our own extraction, they took it at
  455 ps and 351 ps. The paths from those registers into the demand table
  and the queue pointers then missed by up to 125 ps. The routed stage's
  evening of the tree kept no round on this layout, and the routed repair
  could not win the setup back by sizing or buffering. A trial that took
  the port-facing registers off the partition branches, so that each
  branch feeds its partition pin alone, routed to -130.4 ps and left the
  routed stage at -102.2 ps, so the branches are not the whole cause.
  Release 1.0 had
  169 ps of routed skew, which the evening brought to 119 ps before its
  repair met setup. The global router listed 7,664 congested cells against
  5,772 in release 1.0.
* Port window at the top. The ingress entry registers were set 38 ps ahead
  of the mean at SS on placement estimates. After routing, 129 of them came
  more than 47.06 ps ahead (50.8 ps at worst). The partition meets the same
  rule by reading its early groups again on extracted wires and pulling
  back any group beyond 44 ps. The top has no such step for its ingress
  taps yet.
* Slew at the top. Twelve pins stay over the 320 ps limit at SS, the
  worst the input of ``wire33624`` at 736 ps, on nets that the routed
  repair buffered and then put back because they did not route among the
  M7 stripes.
* Cell area at the top. 11,366.2 um2 against 11,340.3 um2 in 1.0, 0.2%
  over, from the bank gates, the taps and the test-net buffers.

Attempts on the top's setup
---------------------------

The setup miss was split into logic, wire and clock skew in
``runs/top_paths_1_1.rst``. Its main finding was that the failing data nets
ran 1.3 to 6.6 times their spanning tree on M6 and M7 while placement had
priced them with the kit's stock wire values, and that the tree was built
on one clock value for every net. Each attempt below was routed and
extracted on its own layout, and its clock-tree stage compared with its own
extraction, midway between early and late in func at SS
(``make clock-top``). The flow's own figures after the routed stage are
from its extraction with via resistance, not from sign-off.

1. Estimates from the extraction rules (flow of ``b4cb5d5``, on the
   netlist and partition views of ``83d6520``, routed stage of
   ``7ebcd40``). Placement, the clock tree and every repair estimate wires
   from the rules that the routed stage extracts with, and the M5 clock
   value is gone from both clock plans. The global router's report listed
   4,328 lines against 6,996 for ``83d6520``. Setup on the routed
   database before any routed repair was -22.7 ps. The launch registers of the worst paths came 18 to
   25 ps later than their clock-tree estimate and the capture registers 4
   to 6 ps later, so the attempt missed the 10 ps bar. Over the
   clock-tree registers, the largest gap was in the net below the second
   trunk level (``clkbuf_leaf_2``), whose wire took 17.5 ps more than its
   estimate. The routed stage closed setup (+0.25 ps) and hold (+10.1 ps)
   but spent 5,028 hold buffers (3.68% of 11,033.7 um2), and left five
   ``scan_en`` pins of the configuration's clock gates over the slew limit
   (up to 363 ps). Not taken to sign-off.
2. Clock trunk layers (clean run of ``4efe57c`` to the routed stage). On
   top of attempt 1, the tree's upper levels keep to M5 and M6 from the
   first estimate on (``set_routing_layers -clock``), and the eight
   partition branch nets get the same layers by a rule of their own. They
   already carry the tree builder's double-spacing rule, as do 865 of the
   1,802 clock nets. The global router's report listed 4,456 lines. The
   registers of the worst routed paths landed 7 to 17 ps after their
   clock-tree estimate, one ingress register 26 ps, and the mean of all
   registers 10 ps. The routed stage ended at +1.8 ps of setup and
   +6.8 ps of hold, with no pin over a limit, and the ingress groups at
   most 43.7 ps ahead of the mean at SS (27.3 ps at FF). It added 2,615
   hold buffers, 2.00% of 10,807.8 um2 of cells. The partition, which
   took the same estimates, routed at +21.0 ps of setup and +4.6 ps of
   hold with no routed trim of its early branch, and 201 hold buffers
   (0.97% of 1,598.4 um2). This attempt went on to sign-off.

==========================================  ==============  ==============  ==============
figure, top, func at SS                     ``83d6520``     attempt 1       attempt 2
==========================================  ==============  ==============  ==============
register mean, clock-tree stage             400 ps          479.8 ps        451.6 ps
register mean, routed                       not read        490.9 ps        461.7 ps
core_clk sinks, routed, earliest to latest  not read        441.4-516.8     411.3-489.7
worst setup, routed, before routed repair   not read        -22.7 ps        -100.2 ps
worst setup after the routed stage          -134.5 ps       +0.25 ps        +1.8 ps
hold after the routed stage                 +10.0 ps        +10.1 ps        +6.8 ps
hold buffers, share of cell area            2,236, 1.55%    5,028, 3.68%    2,615, 2.00%
cell area                                   11,343.7 um2    11,033.7 um2    10,807.8 um2
==========================================  ==============  ==============  ==============

Attempt 2 at sign-off
~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8`` ran once from a
clean clone of ``7ebcd40``, whose flow inputs are those of ``4efe57c`` for
both levels, with an empty build folder. The layouts came out identical to
the trial's.

.. code-block:: text

   SIGNOFF PASS fra_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fra_top (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  slack   fail pending/setup/func/SS: nothing fails under the pending row fra_top:slack:setup/func/SS: remove the row
   FAIL  clocks  fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row ...: remove the row
   OPEN  electrical  fail slew/func/SS: 3 pins over; worst u_credit.g_client[30].u_credit_gate.u_icg/SE 0.3669 ns (at most 0.32)
   figures: cell_area_um2=10830 power_mw=66.393 setup_slack_ns=0.015576 hold_slack_ns=0.004157

   FAIL: core_clk skew 103.5 ps across the hierarchy at slow is over 100 ps
   FAIL: partition utilization 57.0% is not 58% within a point

Setup at the top met at +15.6 ps, hold at +4.2 ps, and the ingress port
registers stayed inside the 47.06 ps window, so the pending rows of those
misses failed as stale. Three misses were new.

* The three pins over the slew limit are ``scan_en`` inputs of the credit
  clock gates, on a net whose kept BUFx2 drives 157 um of wire to gates
  up to 115 um from it. Case analysis holds
  ``scan_en`` constant in both scenes, so the flow's slew report did not
  list them, while sign-off reads them. The routed stage now lifts the
  case values for its slew reading, gives such a driver the strong size
  even where it is kept, and stops where any pin, test nets included,
  stays over the limit.
* The skew across the hierarchy ran from 392.1 ps, the early input branch
  of ``u_phy1``, to 495.6 ps, lane 7's write registers. The clock pins of
  ``u_phy0`` and ``u_phy1`` came 15 and 23 ps before the median of the
  eight after routing, each behind a driver of its own. The routed stage
  now sizes such a driver to bring its pin within 12 ps of the median
  (``flow/scripts/partition_clock_eco.tcl``). On the trial layout that
  took the earliest partition flop, read through the partition's view,
  from 411.3 to 429.2 ps.
* The partition, estimated from the extraction rules, left 1,617.5 um2 of
  cells in 2,838.6 um2, 56.98% against the 58% of the plan within a point,
  where its stock estimates had met it. The partition's timing did not
  need the new estimates (setup +26.9 ps at sign-off in the 83d6520 run),
  so it keeps its stock estimates and the M5 clock value, and only the
  top estimates from the extraction rules. Its flow inputs are then those
  of ``83d6520``.

The hold report of that run counted 2,615 hold buffers at the top, 1.99%
of 10,830.2 um2, and 201 in the partition, 0.97%. Freeing the delay cells
(HB) for the top's hold repair was tried and dropped, because the
placement repair then put one on the core reset net ahead of a partition
pin.

The hold-buffer counts and areas in this table are our own count of the
cells named as hold buffers in the routed stage's database, which gives
the same 1.55% as the hold report for ``83d6520``. The worst setup of
attempt 2 before its routed stage is on the write address of bank 1,
ahead of the bank clock's routed trim. The third attempt of the plan,
evening the tree on global routes, was not run.

Not run
-------

``signoff run --release`` on either level, since the top failed. The hold
report and the own checks ran as part of ``make signoff``; their figures
are in the table above.
