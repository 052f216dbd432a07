M7 tracks for the chip
======================

The specification keeps a third of the M7 tracks over the block for the
chip's port-to-port routes. Until now the top only gave the global router
half of M7's capacity, which holds no track: the detailed router may use
any of them, and the abstract obstructs M7 over the whole outline.

First attempt
-------------

A hook before global routing placed routing blockages on M7 over the full
height, in the gaps between the supply stacks, whose pads reach M7 above
every M5 strap pair, 5.4 um apart. Over the banks the stacks leave no gap.
The first try placed the stripes in the floorplan, ahead of the supply
grid, and the grid generator then found no way up from three partitions'
M5 pins (PDN-0233). Placed after the grid, with the stripes widened in
0.2 um steps until they took a third of the width, the hook held 73
stripes of up to 2.2 um, 36.0% of the width. The views' abstract wrote the
M7 obstruction as the outline less the stripes, and a project check
(``checks/own_m7_stripes.py``, ``make own-m7``) found no M7 wire or via
pad of the top in them.

.. code-block:: text

   M7 stripes: 73 stripes of up to 2.2 um kept for the chip, 36.0% of the width
   fail setup/func/SS: -0.13803 ns (at least 0), u_config.select_partition[6]$_DFF_P_/QN
        to u_config.access_rdata[9]$_DFFE_PP_/D; 267 of 26666 endpoints miss, by 7.481 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - M7 open, half its capacity held
     - stripes on 36% of M7
   * - setup slack, func, SS (sign-off, slack only)
     - +36.6 ps
     - -138.0 ps, 267 endpoints
   * - hold slack (sign-off)
     - +4.4 ps
     - +5.7 ps
   * - M7 stripes free of the top's wiring (own check)
     - none kept
     - 36.0% of the width, clean

The failing paths are the configuration read path and others with long
nets, each strung with several repair buffers whose wires run at slews of
0.15 ns. The routed repair did not win them back. With a third of M7 gone,
the router's vertical tracks above M5 were too few for the nets that cross
the strip and the row.

The stripes were taken out again, and the layout kept M7 open to the
top's router.

Second attempt
--------------

Two causes of the first attempt's miss were read from its run. The hook
placed the blockages, but the global router also kept its halved M7
capacity from the layout without stripes, so it saw about a third of M7's
tracks. And the configuration read return crossed the whole width in one
core_clk cycle: ``select_partition`` fanned out to the eight columns'
captured answers and their AND-OR came back to ``access_rdata``.

The second attempt keeps the same stripes (``flow/scripts/m7_stripes_top.tcl``,
sourced with the routing layers) and gives M7 the usual 0.15 adjustment.
The RTL registers the partition answer once before it loads
``access_rdata`` (a partition register access takes one more core_clk
cycle, which the register handshake absorbs), and each column captures
only the selected partition's answer, so only an OR of eight crosses the
width. The specification, the plan and the assertions follow the change,
and the bench passes unchanged.

A placement trial with each lane's registers pinned over its column was
judged at global route on the way (runs record "Lane registers over their
columns") and not kept.

The table reads each layout's global routes at SS in func. The columns
after the first also use the partition's views with their derates, which
the release layout did not have.

.. list-table::
   :header-rows: 1

   * - figure, at global route (SS, func)
     - no stripes, M7 halved (release)
     - stripes, M7 at 0.15, lane bands
     - stripes, M7 at 0.15
     - stripes, M7 at 0.15, staged read
   * - worst setup
     - -164.4 ps
     - -344.5 ps
     - -252.1 ps
     - -179.1 ps
   * - failing endpoints
     - 802
     - 1,327
     - 714
     - 939

The last layout's routed repair ended at +1.6 ps of setup and +10.0 ps of
hold. Sign-off's timing groups on it (``--only slack,clocks,electrical,...``)
gave +9.5 ps of setup at SS in func, against +0.8 ps for the release
layout without stripes, but two faults that the stripes did not cause:
hold at FF of -1.6 ps on the eight ``pcs_readyK`` inputs into the
partitions, which the flow's two-mode constraints never timed, and six
pins over their slew and load limits on scan-out links that the clock-tree
stage's scan order had left 177 to 368 um long without buffers, which
the routed repair did not reach, since its buffers there did not route
among the stripes and were put back. Repairing both at the clock-tree
stage instead (c148192) changed the placement enough that the same flow
ended its routed repair at -150 ps, which no round recovered, so that
change was taken back. Both faults are now mended by a scripted stage on
the routed database at the end of the routed repair
(``flow/scripts/eco_fix_top.tcl``): buffers every 80 um on each scan-out
link and two kept buffers ahead of each ``pcs_ready`` pin, with every
other cell locked and only the changed nets routed again.
The abstract now obstructs M7 outside the stripes only, and the M7 check
reads it as well as the layout.

With that stage, the trial layout passed sign-off's timing and electrical
groups (setup +9.6 ps, hold +8.2 ps), and the release run of 5dce4f4
built the same layout from a clean checkout.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release attempt, M7 open (a56c77d)
     - release 1.0, stripes kept (5dce4f4)
   * - setup slack, SS (sign-off)
     - +0.8 ps
     - +9.6 ps
   * - hold slack (sign-off)
     - +4.6 ps
     - +8.2 ps
   * - M7 wire of the top
     - 80,385 um
     - 68,867 um
   * - M7 stripes for the chip (own check)
     - none kept
     - 73 stripes, 36.0% of the width, no wire or via pad of the top in
       them, open in the abstract

The second attempt met the requirement, so no third was made. The stripes
lie only where the supply stacks leave a gap; none crosses a bank.
