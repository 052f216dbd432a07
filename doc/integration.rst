Integration notes
=================

Dearborn-FRA reaches the chip as one hard block, ``fra_top``, with its
eight ``fra_phy`` partitions and eight banks inside it. These notes are for
the chip team that places it. The ports and registers are in the Interface
specification, and the floorplan, clocks and budgets in the design plan.

These notes describe release 1.3. The figures of the layouts below come
from the release run of ``0828863``, ``make signoff SIGNOFF_ARGS="--record -j 8"
THREADS=8`` in a fresh clone of ``0828863`` with a build folder of its own.
It builds both levels from the RTL to GDS, writes the hand-off views, runs
the sign-off command on each level and then ``make own-checks`` and the
hold report on the same layouts, with sign-off's parasitics. The sign-off
command ended with:

.. code-block:: text

   SIGNOFF PASS fra_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every one of our own checks passed as well (see Own sign-off checks), and
``make signoff`` ended with no failed step. The release bars
(``make release``) were not part of that run. Figures that rest on the
banks' typical-only Liberty view are estimates.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - die
     - area
     - aspect
     - goal
   * - ``fra_top``
     - 422.928 x 140.400 um
     - 59,379 um2
     - 3.012:1
     - 59,500 um2, about 3:1
   * - ``fra_phy``
     - 47.088 x 49.680 um
     - 2,339 um2
     - 0.948:1
     - 3,100 um2

Each core is inset 1.08 um from its die. Inside the top, the partitions
stand in one row 5.4 um from the south and west edges and 5.8 um from the
east edge, with channels of 4.9 to 5.0 um between them. The banks stand in
the strip above, one at the east end of each column. Rows stop at least
2.5 um from every macro, so the channels hold no cells, and the top's M5
and M6 supply straps keep at least 2.0 um from each bank, where the bank's own
straps take over.

The top's LEF abstract obstructs the whole outline on every layer from M1
to M9, except for the M7 stripes kept for the chip (see M7 tracks for the
chip), with the pins on top of it.

Pins
----

Every signal pin of both levels is on M5, 0.024 um wide and 0.084 um deep,
and stands on the north or south edge. The pin placer keeps each group
together within its region, two tracks (0.096 um) apart in the top and
three (0.144 um) in the partition. The positions below are the pin centres
in the final DEF of each level, in um from the die's west edge.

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
     - lane 0 at 44.5 to 51.4, lane 1 at 96.6, 2 at 148.7, 3 at 183.5,
       4 at 251.3, 5 at 286.6, 6 at 319.0, 7 at 371.1, each 6.9 um long
   * - ``fra_top``
     - north centre
     - ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``, the
       register port
     - 87
     - 204.8 to 213.1
   * - ``fra_top``
     - south, below partition K
     - ``phy_dataK[65:0]``, ``phy_clkK``, ``phy_rst_nK``, ``pcs_readyK``
     - 69 a lane
     - lane 0 at 24.4 to 31.0, then every 52.0 to 52.1 um (lane 7 at 389.1
       to 395.6)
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
     - 8.4 to 37.6
   * - ``fra_phy``
     - south
     - ``phy_data[32:0]`` (17.0 to 21.6), then ``phy_clk`` (22.19),
       ``phy_rst_n`` and ``pcs_ready``, then ``phy_data[65:33]`` (36.2 to
       40.8)
     - 69
     - 17.0 to 40.8

Clocks
------

The eight PHY clocks, ``core_clk``, ``reg_clk`` and ``scan_clk`` are
asynchronous to each other. Port budgets count from the mean arrival of the
clock at the top's own registers on that clock. The top has no register on
a PHY clock, so ``phy_dataK`` and ``pcs_readyK`` count from the edge at the
``phy_clkK`` pin itself. The Liberty views carry these latencies in their
arcs, and the resolved constraints name the reference register of each
budget.

.. list-table::
   :header-rows: 1

   * - clock pin
     - frequency
     - budgets count from
     - insertion, SS / TT / FF
     - limit
   * - ``core_clk``
     - 1.0625 GHz
     - mean arrival at the top's 13,641 ``core_clk`` registers: 327.7 /
       247.9 / 204.8 ps
     - every sink at most 358.6 / 274.6 / 232.4 ps (a bank's ``rclk`` at
       SS, a top register at TT and FF), the banks' clock pins at most
       358.6 / 263.2 / 210.9 ps, partitions' flops at most 342.9 / 257.8 /
       210.9 ps, skew over all sinks 73.7 / 70.2 / 72.9 ps
     - 595 ps at every sink, 100 ps skew
   * - ``phy_clkK``
     - 781.25 MHz, +/-100 ppm
     - the ``phy_clkK`` pin
     - 90.8 to 95.4 / 64.8 to 69.1 / 50.4 to 54.6 ps at partition K's 95
       flops, skew at most 4.6 / 4.2 / 4.1 ps
     - 350 ps, 80 ps skew
   * - ``reg_clk``
     - 250 MHz
     - mean arrival at the top's 88 ``reg_clk`` registers: 152.9 / 111.9 /
       89.1 ps
     - 151.9 to 155.5 / 108.4 to 114.6 / 83.8 to 93.5 ps
     - none
   * - ``scan_clk``
     - 100 MHz
     - mean arrival at the registers in shift mode
     - 412.1 / 314.0 / 261.1 ps mean, from the top's sign-off report
     - none

Insertion is the propagated arrival at each sink without derates, from the
flat design with both levels' extracted parasitics, as our clock-tree check
printed it. Every tree is within its limits at each corner. The check times
functional mode only, so the ``scan_clk`` figure is the sign-off command's.
That command times the top with the partition's timing view and measures
its own mean, 319.6 / 242.4 / 200.6 ps for ``core_clk`` and 148.6 / 108.9 /
86.8 ps for ``reg_clk``. Against that mean it found the top's 1,160
``core_clk`` port registers at most 41.9 / 41.6 / 44.2 ps early, within
its 47.1 ps bound, the earliest being ingress entry registers, which take
their edge early by design.

The top's ``core_clk`` tree has two features that the chip will see.

* Each bank's ``rclk`` and ``wclk`` are gated at the bank's ports by a
  clock gate of their own (see the Interface specification, Bank clocks).
  In shift mode ``scan_en`` opens both gates. The enables still reach the
  bank's ``ren_in`` and ``wen_in``, so an edge passed with its enable low
  changes nothing.
* The tree's upper levels, up to the nets that reach registers, the
  partitions and the banks, keep to M5 and M6 by a layer rule of the
  layout flow. In the final DEF the clock nets that reach no register,
  bank or partition pin carry 84% of their wire on M5 and M6 and 5.5% on
  M7, none of it in the chip's M7 stripes. Like all of the top's wiring
  they lie under the abstract's obstruction.

Ingress data may change from 0 ps and must be stable 420 ps after the
edge, and ``ing_ready`` is valid 400 ps before the next edge. The register
port has 2.0 ns each way on ``reg_clk``, ``phy_dataK`` 450 ps and
``pcs_readyK`` 510 ps on ``phy_clkK``, and the scan ports 2.0 ns each way
on ``scan_clk``. In shift mode the test controller drives the resets like
the scan inputs, on ``scan_clk`` with 2.0 ns of budget, and holds them
between patterns. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver
and every output with 10 fF of load.

Start-up and programming
------------------------

The Interface specification, Resets, gives each reset's minimum length,
what it clears and how soon each port recovers. A typical start is:

#. Hold all resets with all clocks running, release ``core_rst_n`` and
   ``reg_rst_n``, then release each ``phy_rst_nK`` when its SerDes clock
   is stable.
#. Wait for ``PART_STATUS[K]`` bit 0 before relying on PHY K's output.
   Until then, and whenever its FIFO is empty, PHY K sends LOCAL_FAULT.

To bring up a client ``c`` on PHY K:

#. Write ``CLIENT_CFG[c]`` with enable 0, lane K, its base and size.
#. Write ``CLIENT_LEVEL[c]``, ``INC_A[c]`` and ``INC_B[c]``.
#. Write ``CLIENT_CFG[c]`` again with enable 1.
#. Name the client in the inactive calendar of partition K and request a
   switch in ``CAL_CTRL[K]``. The switch happens at the next overhead
   frame, at most 104.8 us later, and ``CAL_CTRL[K]`` bit 1 falls.

The queue regions, levels and increments, and the pacing that the switch
core owes each client, follow the Interface specification, Queues, Calendar
switch, Pacing rule and Credit rules. For a client whose rate is the slot
rate less ``p`` ppm, an increment of ``65536 * (1 - p * 1e-6)`` rounded up
is enough, and deletion removes the excess when the client runs fast.

Scan
----

The chains are numbered as in the Interface specification, Scan, and in
shift mode (``test_mode`` and ``scan_en`` at 1) every flop shifts on
``scan_clk`` through the root muxes.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - length
     - pattern at ``scan_out``
   * - 0 to 2
     - the top's ``core_clk`` flops
     - 3,411 each
     - inverted
   * - 3
     - the top's ``core_clk`` flops
     - 3,408
     - true
   * - 4
     - the top's ``reg_clk`` flops
     - 88
     - true
   * - 5 + 2K
     - ``core_clk`` flops of partition K
     - 1,637
     - inverted
   * - 6 + 2K
     - PHY-side flops of partition K
     - 95
     - inverted

The lengths are those that the layout flow stitched and that our scan
check traced on the final netlists. The 21 chains hold all 27,585 scan
flops, and the flush through all of them passed. A chain returns its
pattern inverted when it passes an odd number of inverting stages, since
each ``SDFH`` drives ``QN`` only. A full load of the longest chain takes
3,411 cycles, 34.1 us at 100 MHz.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
   * - ``fra_top``
     - ``VDD`` and ``VSS`` on M9 straps 2.0 um wide across the whole
       height, alternating 3.0 um apart (69 ``VDD`` and 70 ``VSS`` in the
       abstract)
   * - ``fra_phy``
     - ``VDD`` and ``VSS`` on M5 straps 0.12 um wide across the whole
       height, one pair every 5.4 um (nine of each), which the top's M6
       and M8 straps cross

The top is fed at bumps on M9 on a 50 um grid on each rail. Both rails
share nine columns, centred on the die, and their rows alternate 25 um
apart, so that both ends of the strip and its whole height have bumps of
each rail. Each bump lands on the M9 strap of its net nearest its centre
and feeds it at one point, which the table gives. ``make bumps`` writes
them from the die into the sign-off configuration of the top
(``flow/scripts/bumps_top.tcl``), and ``make signoff`` fails if the two
differ. In the release run they agreed.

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
top, 3% in all, since a partition cell sees both.

.. list-table::
   :header-rows: 1

   * - rail
     - partition
     - top
     - sum
   * - ``VDD``
     - 0.206%
     - 0.875%
     - 1.081%
   * - ``VSS``
     - 0.162%
     - 0.770%
     - 0.932%

These are the drops of the two levels' sign-off reports, as our IR check
added them. The partition's drop is taken over its 21 pin shapes on each
rail, and the top's at the 27 ``VDD`` and 27 ``VSS`` bump points. The top's
worst ``VDD`` point is the bank clock buffer ``bank_clock_buffer_3`` at
x 247.3 um, y 128.3 um, and its worst ``VSS`` point the ``core_clk`` tree
buffer ``clkbuf_2_0_0_core_clk_branch_1`` at x 168.3 um, y 61.6 um. In the
partition both are ``core_clk`` tree buffers, at x 28.3 um, y 44.0 um on
``VDD`` and x 28.4 um, y 4.3 um on ``VSS``.

The top draws 67.14 mW in the sign-off workload (functional mode at TT,
``core_clk`` at 1.0625 GHz). It counts each partition with the 2.12 mW of
the partition's own sign-off run, and each bank with only what its Liberty
view and the bank figure give, so the top's power and drop are estimates.
``make power-record``, pointed at the sign-off output of the release run,
splits the power as follows.

.. list-table::
   :header-rows: 1

   * - group
     - mW
   * - banks, clock pins
     - 11.35
   * - banks, other pins and leakage
     - 1.21
   * - partitions, eight copies
     - 16.96
   * - top cells
     - 21.61
   * - bank figure of the limits, 2.0 mW a bank
     - 16.00
   * - total as signed off
     - 67.14

The banks' clock pins toggle 0.24 to 0.81 G edges a second in the
workload, because their port clock gates pass only the edges that the
banks use. The bank rows rest on the typical-only view and on the
workload's enable rates.

M7 tracks for the chip
----------------------

The plan keeps a third of the M7 tracks over the block for the chip's
port-to-port routes. The top routes M2 to M7 and carries no supply strap on
M7, but the via stacks from its M5 straps to its M8 straps leave pads on
M7 above every M5 strap pair, 5.4 um apart. The chip's tracks are kept as
73 upright stripes of up to 2.2 um, one in each gap between two stacks,
over the whole height, 36.0% of the width in all
(``flow/scripts/m7_stripes_top.tcl``). Over the banks the stacks leave no
gap, so the stripes pass between the banks, and at most 0.17 um of a
stripe lies over a bank's edge. The stripes are routing blockages in the
top's database, so that neither wire nor via pad of the top lies in them,
and the abstract obstructs M7 everywhere but over them. The chip's router
can therefore use them from the abstract alone, with the stripes' edges as
the LEF's obstruction gives them.

The M7 check (``make own-m7``) finds the stripes in the top's final
database, checks that they take a third of the width, that no M7 wire or
via pad of the top's final DEF lies in them, and that the abstract leaves
each of them open. In the release run it found 73 stripes, 36.0% of the
width, with no wire or pad of the top in them and the abstract obstructing
M7 over the other 64.0%.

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
Shift mode has no timing view, only its constraints. The top is signed off
with 5% OCV at SS and FF.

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

In the release run both levels' views were made with every file of the
table above, and each read back clean. The partition's LEF and Liberty
agree on 227 pins and the top's on 1,268. The partition's GDS holds 139
cells under ``fra_phy``, 47.088 by 49.68 um, and the top's 324 under
``fra_top``, 422.928 by 140.4 um.

Changes between releases
------------------------

Release 1.2 added the remote PHY fault, ``rpf``, in ``OH_ID[K]`` bit 16 and
in bit 24 of each OVERHEAD payload, and the read-only ``REVISION`` register
at 0x0002, as an ECO on the 1.1 layouts (see the Interface specification,
Overhead and Register port). Software that finds 0 at 0x0002 is talking to
1.1.

Release 1.3 is a new layout of both levels from the RTL, which now holds
``rpf`` and ``REVISION`` itself. No port changes.

* ``REVISION`` reads 0x00000103.
* Deletion judges a repeated sequence ordered set against the last block
  queued for the same client, whatever the lane queued for other clients
  in between (see the Interface specification, Deletion). In 1.2 a client
  whose repeats were interleaved on its lane with another client's blocks
  had none of them dropped, and could fill its region and stall the lane
  within the pacing rule.
* The partition's FIFO has 16 entries instead of 24. The sequencer keeps
  the FIFO full, so every PHY output sends a block about 8 PHY cycles
  (10 ns) sooner after its slot.
* The partition is 47.088 x 49.680 um instead of 47.088 x 65.340 um. The
  top keeps its outline, bumps and port budgets, but the ingress and
  north-centre pin groups moved along the north edge, and the clock
  insertion, scan chains and every view are new.

The views of one release must not be mixed with those of another.

What the integrator has to do
-----------------------------

* Place ``fra_top`` in its 422.9 x 140.4 um slot, with the PHY pins to
  the south, and keep every cell and wire of the chip off its outline,
  apart from M7 wires in the stripes that the abstract leaves open.
* Reach the M5 pins on the north and south edges from outside the outline.
* Place the supply bumps at the listed points on the M9 straps, or the
  drop figures no longer hold, and keep the chip's own drop to those
  points out of the block's 3%.
* Clock the chip's registers on ``core_clk`` and ``reg_clk`` ports at the
  pin's arrival plus the mean insertion above, and the PCS registers from
  the ``phy_clkK`` pin. Time the block with its Liberty views or resolved
  constraints, with the chip's own derates.
* Hold the resets for their minimum length with the clocks running.
* Connect the 21 chains with ``test_mode`` and ``scan_en``, and expect
  each chain's length and polarity from the scan table.
* Merge the real SRAM layout into the empty bank cells, and replace the
  banks' typical-only timing and power by the SRAM's own figures. The
  SRAM's ``rclk`` and ``wclk`` come from the port clock gates, so it must
  accept a gated clock with its enables still on its pins.
