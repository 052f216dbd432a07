Integration notes
=================

These notes are for the chip team that places Dearborn-FRA. The ports and
registers are in the Interface specification, and the floorplan, clocks
and budgets in the design plan.

Hand-off views
--------------

``make handoff`` builds, for ``fra_phy`` and ``fra_top``, the GDS, the
LEF abstract, Liberty views at SS, TT and FF, the final netlist, SPEF and
the SDC of each mode. The top's LEF carries power pins on M8 and M9 and
blockages for the signal routing up to M7.

Clocks
------

* ``core_clk`` must come from the chip PLL tree at 1.0625 GHz. Its
  insertion inside the block is at most 595 ps to any flop or macro pin.
* ``phy_clkK`` comes from the SerDes of PHY K at 781.25 MHz, +/-100 ppm.
  The eight PHY clocks and ``core_clk`` are asynchronous to each other.
* ``reg_clk`` (250 MHz) and ``scan_clk`` (100 MHz) are asynchronous to
  all other clocks.

Port timing is budgeted from the mean arrival of the clock at the block's
own port registers, not from the clock pin. The switch core's launch and
capture registers must be balanced to that arrival. The block's Liberty
view gives the same timing against the clock pin, latency included. Ingress data may change from 0 ps
and must be stable 420 ps after the edge, and ``ing_ready`` is valid
400 ps before the next edge.

Reset sequence
--------------

All resets are asynchronous at the pins, active low, and need their
clocks running for their minimum length (16 cycles of the domain's
clock). A typical start is:

#. Hold all resets with all clocks running, release ``core_rst_n`` and
   ``reg_rst_n``, then release each ``phy_rst_nK`` when its SerDes clock
   is stable.
#. Wait for ``PART_STATUS[K]`` bit 0 before relying on PHY K's output.
   Until then, and whenever its FIFO is empty, PHY K sends LOCAL_FAULT.

Each reset can be applied alone. A PHY reset loses only what was on its
way to that PHY.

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

Each client must be paced to its slot rate within a burst allowance
``B``, as the Interface specification states. Choose ``hwm`` and ``size``
so that ``hwm + B + 2 <= size``, and ``start_level`` at least the number
of block times by which a block may be late within a burst. A client that
breaks the rule stalls its whole ingress lane, and its ``STALL`` counter
shows it.

Scan
----

``scan_in`` and ``scan_out`` are 21 chains, each in one functional clock
domain. In shift mode, with ``test_mode`` and ``scan_en`` at 1, every flop
shifts on ``scan_clk`` with 2.0 ns of input and output budget. The chain
lengths are in the runs record of the last layout.

Power
-----

The top carries power on M8 and M9 and is to be fed at bumps on M9 every
50 um on each rail. The static IR drop inside the block is budgeted at
2.0% at the top and 1.0% in each partition, 3% in all. Each bank counts
2.0 mW. A third of the M7 tracks over the block are left free for the
chip's port-to-port routes.
