Integration notes
=================

Dearborn-FRA reaches the chip as one hard block, ``fra_top``, with its
eight ``fra_phy`` partitions and eight banks inside it. These notes are for
the chip team that places it. The ports and registers are in the Interface
specification, and the floorplan, clocks and budgets in the design plan.

These notes describe release 1.1, and releases 1.2 and 1.3 where their
own sections (Release 1.2, Release 1.3) say what changed. The figures below come from the release
run of ``f0359c4``, ``make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8``
from a fresh clone of ``f0359c4`` with an empty build folder. It builds
both levels from their sources, writes the hand-off views, runs the
sign-off command on each level and then ``make own-checks`` and the hold
report on the same layouts, with sign-off's parasitics. The sign-off
command ended with:

.. code-block:: text

   SIGNOFF PASS fra_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every one of our own checks passed as well (see Own sign-off checks), and
``make signoff`` ended with no failed step. ``make release`` then ran the
release bars on both levels in the same build. Its verdict is kept in the
release record, Release 1.1, section Release run.

Where a figure changed, some tables give release 1.0's figure beside it,
from the release run of 1.0 (``make signoff`` from a clean checkout of
``5dce4f4``). Others keep the figures of the older 2.59:1 layouts of
``c3b9239`` (top 391.8 x 151.2 um, partition 43.2 x 71.3 um). Figures
that rest on the banks' typical-only Liberty view are estimates.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - die, 1.1
     - area, 1.1
     - aspect
     - die, c3b9239
     - goal
   * - ``fra_top``
     - 422.928 x 140.400 um
     - 59,379 um2
     - 3.012:1
     - 391.824 x 151.200 um, 2.59:1
     - 59,500 um2, about 3:1
   * - ``fra_phy``
     - 47.088 x 65.340 um
     - 3,077 um2
     - 0.72:1
     - 43.200 x 71.280 um
     - 3,100 um2

Both outlines are those of release 1.0. Each core is inset 1.08 um from
its die. Inside the top, the partitions stand in one row 5.4 um from the
south and west edges and 5.8 um from the east edge, with channels of 4.9
to 5.0 um between them, and the banks stand in the strip above, one at the
east end of each column. Rows stop 2.5 um from every macro, so the channels
hold no cells, and the top's supply straps keep 2.0 um from each bank,
where the bank's own straps take over.

The top's LEF abstract obstructs the whole outline on every layer from M1
to M9, except for the M7 stripes kept for the chip, with the pins on top
of it. The chip places no cell over the block, runs no wire over it
outside those stripes, and reaches every signal pin from outside the
outline.

Pins
----

Every signal pin of both levels is on M5 and stands on the north or south
edge. A top pin is 0.024 um wide and 0.084 um deep. The pin placer keeps
each group together within its region, three tracks apart in the
partition and two in the top. The positions below are the pin centres in
the final DEF of each level of the release run of ``f0359c4``, in um from
the die's west edge.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - count
     - x
   * - ``fra_top``
     - north, west end
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[20:0]``,
       ``scan_out[20:0]``
     - 45
     - 17.6 to 21.9
   * - ``fra_top``
     - north, above column L
     - ``ing_valid[L]``, ``ing_client`` and ``ing_data`` of lane L,
       ``ing_ready[L]``
     - 73 a lane
     - lane 0 at 37.1 to 44.0, lane 1 at 82.1, 2 at 136.3, 3 at 183.5,
       4 at 252.9, 5 at 295.4, 6 at 346.8, 7 at 398.8, each 6.9 um long
   * - ``fra_top``
     - north centre
     - ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``, the
       register port
     - 87
     - 191.5 to 199.7
   * - ``fra_top``
     - south, below partition K
     - ``phy_dataK[65:0]``, ``phy_clkK``, ``phy_rst_nK``, ``pcs_readyK``
     - 69 a lane
     - lane 0 at 24.4 to 31.0, then every 52.1 um (lane 7 at 389.1 to
       395.6)
   * - ``fra_phy``
     - north, west end
     - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 6
     - 3.0 to 3.8
   * - ``fra_phy``
     - north
     - ``cfg_*``, then ``core_clk`` (22.19) and ``core_rst_n`` (22.33),
       then ``dmd_*``, ``part_ready`` and ``blk_*``
     - 152
     - 10.8 to 37.6
   * - ``fra_phy``
     - south
     - ``phy_data[32:0]``, then ``phy_clk`` (22.19), ``phy_rst_n`` and
       ``pcs_ready``, then ``phy_data[65:33]``
     - 69
     - 13.1 to 37.5

Against release 1.0, the ingress groups of lanes 0, 1, 2, 5, 6 and 7 moved
by 0.3 to 2.0 um along the north edge. Every other pin of both levels is
where it was.

The partition has no ``scan_clk`` pin. In test mode its PHY side takes
``scan_clk`` from its ``core_clk`` pin, which the top drives with
``scan_clk`` through its root mux. The layouts of c3b9239 still had that
pin.

Clocks
------

The eight PHY clocks, ``core_clk``, ``reg_clk`` and ``scan_clk`` are
asynchronous to each other. Port budgets count from the mean arrival of the
clock at the top's own registers on that clock, so the chip's registers on
the other side of a port must be clocked at the pin's arrival plus that
mean insertion. The top has no register on a PHY clock, so ``phy_dataK``
and ``pcs_readyK`` count from the edge at the ``phy_clkK`` pin itself. The
Liberty views carry these latencies in their arcs, and the resolved SDC
names the reference register of each budget.

.. list-table::
   :header-rows: 1

   * - clock pin
     - frequency
     - budgets count from
     - insertion, 1.1, SS / TT / FF
     - limit
     - release 1.0
   * - ``core_clk``
     - 1.0625 GHz
     - mean arrival at the top's 12,408 ``core_clk`` registers: 434.8 /
       312.0 / 242.2 ps
     - every sink at most 460.1 / 333.5 / 261.0 ps (a top register at
       each corner), the banks' clock pins at most 447.9 / 319.9 /
       247.4 ps, partitions' flops at most 451.1 / 326.5 / 257.0 ps, skew
       over all sinks 76.3 / 60.1 / 50.0 ps
     - 595 ps at every sink, 100 ps skew
     - mean at the top's registers 482.4 / 345.1 / 266.8 ps, every sink
       at most 520.6 / 368.3 / 282.8 ps, skew 72.0 / 50.6 / 39.7 ps
   * - ``phy_clkK``
     - 781.25 MHz, +/-100 ppm
     - the ``phy_clkK`` pin
     - 101.0 to 110.1 / 71.9 to 79.6 / 55.6 to 62.4 ps at partition K's
       100 flops, skew at most 8.8 ps
     - 350 ps, 80 ps skew
     - 107.3 to 109.7 / 77.4 to 79.3 / 60.8 to 62.7 ps, skew at most
       2.1 ps
   * - ``reg_clk``
     - 250 MHz
     - mean arrival at the top's 88 ``reg_clk`` registers: 148.5 / 103.5 /
       78.1 ps
     - 147.8 to 149.3 / 102.9 to 104.1 / 77.5 to 78.7 ps
     - none
     - mean 153.0 / 107.6 / 81.7 ps, 152.1 to 154.0 / 107.0 to 108.3 /
       80.8 to 82.6 ps
   * - ``scan_clk``
     - 100 MHz
     - mean arrival at the registers in shift mode
     - not measured, since the clock-tree check times the functional mode
       only
     - none
     - not measured

Insertion is the propagated arrival at each sink without derates, from the
flat design with both levels' extracted parasitics, as the clock-tree check
of the release run of ``f0359c4`` printed it. Every tree is within its
limits at each corner. The mean insertion that the ``core_clk`` budgets
count from is 47.6 / 33.1 / 24.6 ps shorter than in release 1.0, and that
of ``reg_clk`` 4.5 / 4.1 / 3.6 ps, so the chip's registers on those ports
must be clocked earlier by as much.

Two things changed in the top's ``core_clk`` tree in 1.1.

* Each bank's ``rclk`` and ``wclk`` are gated at the bank's ports by a
  clock gate of their own, which passes only the edges of cycles that
  read or write. In shift mode ``scan_en`` opens both gates. The enables
  still reach the bank's ``ren_in`` and ``wen_in``, so an edge passed with
  its enable low changes nothing. A real SRAM in place of a bank must take
  its clocks this way.
* The tree's upper levels, up to the nets that reach registers, the
  partitions and the banks, keep to M5 and M6 by a layer rule of the
  layout flow. In the final DEF of the release run of ``f0359c4`` the
  clock nets that drive no register or bank pin carry 82% of their wire
  on M5 and M6 and 7% on M7, none of it in the chip's M7 stripes. Like
  all of the top's wiring they lie under the abstract's obstruction.

Ingress data may change from 0 ps and must be stable 420 ps after the
edge, and ``ing_ready`` is valid 400 ps before the next edge. The register
port has 2.0 ns each way on ``reg_clk``, ``phy_dataK`` 450 ps and
``pcs_readyK`` 510 ps on ``phy_clkK``, and the scan ports 2.0 ns each way
on ``scan_clk``. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver
and every output with 10 fF of load.

Reset sequence
--------------

All resets are asynchronous at the pins and active low. Each level
synchronizes each reset in every domain that uses it, and the logic is
reset synchronously, so every reset needs its clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - the top's core logic and registers, and the core side of every
       partition with its FIFO and calendars
   * - ``reg_rst_n``
     - 16 ``reg_clk`` cycles
     - the register port front end
   * - ``phy_rst_nK``
     - 16 ``phy_clkK`` cycles
     - the PHY side of partition K, and through it its core side and FIFO

A reset takes effect within 4 cycles of its domain's clock after the pin
falls. A typical start is:

#. Hold all resets with all clocks running, release ``core_rst_n`` and
   ``reg_rst_n``, then release each ``phy_rst_nK`` when its SerDes clock
   is stable.
#. Wait for ``PART_STATUS[K]`` bit 0 before relying on PHY K's output.
   Until then, and whenever its FIFO is empty, PHY K sends LOCAL_FAULT.

The Interface specification, Resets, gives what each reset loses and how
soon each port recovers after a release. Each reset can be applied alone,
and a PHY reset loses only what was on its way to that PHY. In shift mode
the test controller drives the resets like the scan inputs, on
``scan_clk`` with 2.0 ns of budget, and holds them between patterns.

Programming
-----------

To bring up a client ``c`` on PHY K:

#. Write ``CLIENT_CFG[c]`` with enable 0, lane K, its base and size.
#. Write ``CLIENT_LEVEL[c]``, ``INC_A[c]`` and ``INC_B[c]``.
#. Write ``CLIENT_CFG[c]`` again with enable 1.
#. Name the client in the inactive calendar of partition K and request a
   switch in ``CAL_CTRL[K]``. The switch happens at the next overhead
   frame, at most 104.8 us later, and ``CAL_CTRL[K]`` bit 1 falls.

Queue regions of one bank must not overlap, and a region must not change
while its client is enabled. Size each region for the larger of the
client's two rates.

The increment sets the share of the client's slots that it may fill.
For a client whose rate is the slot rate less ``p`` ppm, an increment of
``65536 * (1 - p * 1e-6)`` rounded up is enough, and deletion removes the
excess when the client runs fast.

Pacing rule for the switch core
-------------------------------

The switch core must pace each client, and software must size its queue
region and levels, as the Interface specification states in Pacing rule
and Credit rules.

Scan
----

Scan is muxed-D with full scan, with no lockup latches, since no chain
crosses a functional clock domain. In shift mode (``test_mode`` and
``scan_en`` at 1) every flop shifts on ``scan_clk`` through the root muxes.
The chains run from ``scan_in[N]`` to ``scan_out[N]``.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - length, 1.1 and 1.0
     - c3b9239
   * - 0 to 3
     - the top's ``core_clk`` flops
     - 3,102 each
     - 3,094, 3,094, 3,094, 3,093
   * - 4
     - the top's ``reg_clk`` flops
     - 88
     - 88
   * - 5 + 2K
     - ``core_clk`` flops of partition K
     - 2,196
     - 2,196
   * - 6 + 2K
     - PHY-side flops of partition K
     - 100
     - 100

In the release run of ``f0359c4`` the 21 chains hold all 30,864 scan
flops, and the flush through all of them passed on the final netlists.
Every chain returns its pattern true, since each passes an even number of
inverting stages (each ``SDFH`` drives ``QN`` only). In c3b9239 chain 3
returned it inverted. A full load of the longest chain takes 3,102 cycles,
31.0 us at 100 MHz. The scan check traces the chains and shifts a pattern
through all of them on every final netlist, and its last table is the one
to use.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
   * - ``fra_top``
     - ``VDD`` and ``VSS`` on M9 straps 2.0 um wide across the whole
       height, alternating 3.0 um apart (69 ``VDD`` and 70 ``VSS`` in the
       abstract of the release run of ``f0359c4``, as in release 1.0, and
       64 and 65 in c3b9239)
   * - ``fra_phy``
     - ``VDD`` and ``VSS`` on M5 straps 0.12 um wide across the whole
       height, one pair every 5.4 um (nine of each), which the top's M6
       and M8 straps cross

The top is fed at bumps on M9 on a 50 um grid on each rail. Both rails
share nine columns, centred on the die, and their rows alternate 25 um
apart, so that both ends of the strip and its whole height have bumps of
each rail. Each bump lands on the M9 strap of its net nearest its centre
and feeds it at one point, which the table gives. The points are those of
release 1.0. ``make bumps`` writes them from the die into the sign-off
configuration of the top (``flow/scripts/bumps_top.tcl``), and ``make
signoff`` fails if the two differ. The chip must place its bumps at these
points, or the drop figures below no longer hold.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - x of the fed strap (um)
     - y (um)
   * - ``VDD``
     - 27
     - 9.08, 63.08, 111.08, 159.08, 213.08, 261.08, 309.08, 363.08, 411.08
     - 7.7, 57.7, 107.7
   * - ``VSS``
     - 27
     - 12.08, 60.08, 114.08, 162.08, 210.08, 264.08, 312.08, 360.08, 414.08
     - 32.7, 82.7, 132.7

The static IR drop is budgeted at 1.0% inside a partition and 2.0% at the
top, 3% in all, since a partition cell sees both. Each bank counts 2.0 mW.

.. list-table::
   :header-rows: 1

   * - rail
     - partition, 1.1
     - top, 1.1
     - sum, 1.1
     - partition, top and sum, release 1.0
   * - ``VDD``
     - 0.192%
     - 0.989%
     - 1.180%
     - 0.129%, 1.281%, 1.410%
   * - ``VSS``
     - 0.202%
     - 1.050%
     - 1.253%
     - 0.129%, 1.358%, 1.487%

The 1.1 figures are those of the two levels' sign-off reports in the
release run of ``f0359c4``, as our IR check added them. The partition's
drop is taken over its 21 pin shapes on each rail, and the top's at the 27
``VDD`` and 27 ``VSS`` bump points, with 66.73 mW of power in the sign-off
workload. The top's worst point on both rails is the same clock buffer of
its ``core_clk`` tree, at about x 210.0 um and y 95 um. The top counts each
partition with the 2.271 mW of the partition's own sign-off run, and each
bank with only what its Liberty view and the bank figure give, so the
top's power and drop are estimates. The figures of release 1.0 were taken
with the same bumps and 100.87 mW.

The top draws 66.73 mW in the sign-off workload (functional mode at TT,
``core_clk`` at 1.0625 GHz), with the eight partitions counted. Of this,
16.00 mW is the bank figure of the specification's limits, 2.0 mW for
each bank, and 50.73 mW comes from Liberty and the workload's activity.
``make power-record`` on the sign-off output of the release run of
``f0359c4`` splits it as follows.

.. list-table::
   :header-rows: 1

   * - group
     - 1.1 (mW)
     - release 1.0 (mW)
   * - banks, clock pins
     - 11.35
     - 45.73
   * - banks, other pins and leakage
     - 1.28
     - 1.28
   * - partitions, eight copies
     - 18.17
     - 18.29
   * - top cells
     - 19.93
     - 19.58
   * - bank figure of the limits
     - 16.00
     - 16.00
   * - total as signed off
     - 66.73
     - 100.87

The banks' clock pins fell by 34.38 mW because their port clock gates (see
Clocks) pass only the edges that the banks use. In the workload the
gated clock pins toggle 0.24 to 0.81 G edges a second, against 2.125 G for
every pin in release 1.0. The bank rows rest on the typical-only view and
on the workload's enable rates, so they are estimates, and the chip should
count its SRAM's own figures instead.

M7 tracks for the chip
----------------------

The plan keeps a third of the M7 tracks over the block for the chip's
port-to-port routes. The top routes M2 to M7 and carries no supply strap on
M7, but the via stacks from its M5 straps to its M8 straps leave pads on
M7 above every M5 strap pair, 5.4 um apart. The chip's tracks are kept as
73 upright stripes of up to 2.2 um, one in each gap between two stacks,
over the whole height, 36.0% of the width in all
(``flow/scripts/m7_stripes_top.tcl``). Over the banks the stacks leave no
gap, so no stripe crosses a bank. The stripes are routing blockages in
the top's database, so that neither wire nor via pad of the top lies in
them, and the abstract obstructs M7 everywhere but over them. The chip's
router can therefore use them from the abstract alone, with the stripes'
edges as the LEF's obstruction gives them.

The M7 check (``make own-m7``) finds the stripes in the top's final
database, checks that they take a third of the width, that no M7 wire or
via pad of the top's final DEF lies in them, and that the abstract leaves
each of them open. In the release run of ``f0359c4`` it found the same 73
stripes as in release 1.0, 36.0% of the width, with the abstract
obstructing M7 over the other 64.0%.

Hand-off views
--------------

``make views`` builds the views of both levels from their final databases
into ``build/views/fra_phy`` and ``build/views/fra_top``, the partition
first, and reads each back (pins of the LEF against every Liberty corner,
the netlist against the SPEF and each mode's constraints, and the GDS's
top cell and size against the LEF). ``VIEWS_PHY_DB``, ``VIEWS_TOP_DB`` and
``VIEWS_DIR`` point it at other layouts.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners and modes
   * - layout
     - ``LEVEL.gds``
     - the top's takes in the partition's GDS. The banks are empty cells, so
       the chip merges the SRAM's own layout
   * - abstract
     - ``LEVEL.lef``
     - pins and obstructions, as above
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT and FF, functional mode
   * - netlist
     - ``LEVEL.v``
     - without fill, tap and decap cells
   * - parasitics
     - ``LEVEL.spef``
     - one file for every corner, since ASAP7 has one RC set
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - each mode, resolved on the extracted layout at SS, port budgets with
       their reference registers

The timing views are extracted from the functional constraints without
port drivers and with the 5% OCV derates. The model takes the derates into
its setup and hold arcs only, whose internal paths the chip cannot derate,
and leaves its delay arcs underated, since the chip derates those itself.
Shift mode has no timing view, only its constraints. The top is signed off with
5% OCV at SS and FF.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - banks
   * - SS
     - 0.63 V, 100 C
     - typical view (0.70 V, 25 C), an estimate
   * - TT
     - 0.70 V, 25 C
     - typical view
   * - FF
     - 0.77 V, 0 C
     - typical view (0.70 V, 25 C), an estimate

In the release run of ``f0359c4`` both levels' views were made in
``build/views``, with every file of the table above, and each read back
clean. The partition's LEF and Liberty agree on 227 pins and the top's on
1,268. The partition's GDS holds 133 cells under ``fra_phy``, 47.088 by
65.34 um, and the top's 303 under ``fra_top``, 422.928 by 140.4 um. The
partition's LEF is the same as in release 1.0, while its netlist,
parasitics and Liberty views follow its 1.1 layout, so the views of 1.0
must not be mixed with those of 1.1.

Release 1.2
-----------

Release 1.2 adds the remote PHY fault, ``rpf``, in ``OH_ID[K]`` bit 16 and
in bit 24 of each OVERHEAD payload, and the read-only ``REVISION`` register
at 0x0002, which reads 0x00000102 in this release (see the Interface
specification, Overhead and Register port). Software that finds 0 at 0x0002 is talking to 1.1, which has
no ``rpf``. No port, pin or clock changes.

The change is an ECO on the 1.1 layouts of both levels, so every figure
of these notes that comes from the floorplan, the clock trees or the power
grid holds for 1.2 too. No start cell moved, and the new cells sit in
free sites beside the cells that they connect to. The ECO's own figures
are in the release record, Release 1.2.

.. list-table::
   :header-rows: 1

   * - view
     - 1.2 against 1.1
   * - partition LEF, top LEF
     - unchanged, byte for byte
   * - partition Liberty
     - ``cfg_wdata[16]`` gains setup and hold arcs to ``core_clk``, as the
       other write data bits have. ``cfg_rdata[16]`` keeps its clock arc,
       now from a register that can be 1
   * - netlists, SPEF, GDS
     - the new cells, and the nets that the ECO routed again
   * - constraints
     - unchanged

``make rpf-views`` builds the 1.2 views into ``build/rpf/views`` and reads
them back as ``make views`` does for 1.1. The two sets must not be mixed.
Each top goes with the partition views of its own release, since the 1.2
top was timed against the 1.2 arcs on ``cfg_wdata[16]`` and the 1.1 top
without them.

Release 1.3
-----------

Release 1.3 is a new layout of both levels from the RTL, which now holds
``rpf`` and ``REVISION`` itself. ``REVISION`` reads 0x00000103. Two things
change in the design.

* Deletion judges a repeated sequence ordered set against the last block
  queued for the same client, whatever the lane queued for other clients
  in between (see the Interface specification, Deletion). In 1.2 a
  client whose repeats were interleaved on its lane with another client's
  blocks had none of them dropped, and could fill its region and stall
  the lane within the pacing rule.
* The partition's FIFO has 16 entries instead of 24. The sequencer keeps
  the FIFO full, so every PHY output sends a block about 8 PHY cycles
  (10 ns) sooner after its slot.

No port, pin edge or clock changes. The partitions keep their width, and
each is as high as its cells need. The figures of the sections above come
from the 1.1 layouts and do not hold for 1.3. The table gives those of
the new layouts that the chip needs first.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.3
   * - ``fra_top`` die
     - 422.928 x 140.400 um
     - 422.928 x 140.400 um
   * - ``fra_phy`` die
     - 47.088 x 65.340 um
     - 47.088 x 49.680 um
   * - cells after synthesis, ``fra_phy`` and ``fra_top``
     - 8,354 and 60,267 (1.2's patched RTL)
     - 6,307 and 74,328
   * - the top's ``core_clk`` registers
     - 12,408
     - 13,641
   * - scan chains 0 to 3, 4, 5 + 2K and 6 + 2K
     - 3,102 each, 88, 2,196 and 100
     - 3,411, 3,411, 3,411 and 3,408, 88, 1,637 and 95
   * - scan flops in the 21 chains
     - 30,864
     - 27,585

What the integrator has to do
-----------------------------

* Place ``fra_top`` in its 422.9 x 140.4 um slot, with the PHY pins to
  the south, and keep every cell and wire of the chip off its outline, apart
  from M7 wires in the kept stripes.
* Reach the M5 pins on the north and south edges from outside the outline.
* Place the supply bumps at the listed points on the M9 straps, and keep
  the chip's own drop to those points out of the block's 3%.
* Clock the chip's registers on ``core_clk`` and ``reg_clk`` ports at the
  pin's arrival plus the mean insertion above, and the PCS registers from
  the ``phy_clkK`` pin. Time the block with its Liberty views or resolved
  constraints, with the chip's own derates.
* Hold the resets for their minimum length with the clocks running, in the
  order above.
* Connect the 21 chains with ``test_mode`` and ``scan_en``, and expect each
  chain's length and inversion from the last scan table.
* Merge the real SRAM layout into the empty bank cells, and replace the
  banks' typical-only timing by the SRAM's own corners. The SRAM's
  ``rclk`` and ``wclk`` come from the port clock gates, so it must accept
  a gated clock with its enables still on its pins.
* Route over the block on M7 only in the stripes that the abstract leaves
  open.
