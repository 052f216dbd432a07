Top routing
===========

The top was taken from the clock tree of the one-piece record through
global and detailed routing on M2 to M7, with the M7 capacity cut by half
at global routing (a third held back for the chip, and the usual share).
Four runs decided the floorplan and the repair steps around routing.

Outline
-------

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - rows used after the tree
     - global route overflow
     - detailed route
   * - 40% growth
     - 371 x 133 um, 2.79:1
     - 72.5%
     - 22,424, then 7,732 with the adjustments applied
     - stopped at 69,269 violations
   * - 70% growth
     - 371 x 145 um, 2.55:1
     - about 60%
     - 2,087
     - 42 violations
   * - 70% growth, rows below the partitions
     - 371 x 149 um, 2.50:1
     - about 60%
     - not kept
     - 0 violations

* The flow's own adjustments are stored at the floorplan, so the layer
  adjustments of our routing script never reached global routing. They
  are now applied again before it.
* At 2.79:1 the overflow sat in the middle columns (x 120 to 240 um), where
  every lane's crossbar bus and demand meet, and along the register port's
  pins, which were spread over 18 um. The pin span is now 40 um, and the
  strip is sized for 70% of growth over the scanned cells, which is what
  the tree, repair and hold buffers added.
* 38 of the 42 violations at 2.55:1 were shorts with the partitions'
  obstruction at their south pins. The PHY ports' buffers had no row near
  the south edge, so each ``phy_data`` net climbed 70 um into the strip
  and came back down, and its last via landed past the 0.084 um pin.
  Six rows below the partitions now hold these buffers.

Repair around routing
---------------------

With repair at global route, the last run spent 12.6% of the cell area on
hold buffers, against 4.4% at the tree. Extracted after routing, the tree
was no longer even:

.. code-block:: text

   registers, branch 0           147    251.7    255.9    258.1
   registers, branch 6           147    291.4    339.4    349.6
   registers, trunk            10743    270.7    306.1    344.4
   partition flops (view)          8    330.9    339.3    351.3
   flat: 180.7 to 351.3 ps, spread 170.6 ps

The estimates had put every group within 30 ps. Repair on the global
routes therefore padded for skew that the tree builder had not seen. The
flow now makes no repair at global route; the ECO on the routed database
evens out the tree on extracted parasitics first and then repairs setup
and hold.

ECO and final layout
--------------------

The ECO (``flow/scripts/eco_top.tcl``) ran on the routed database of the
run with rows below the partitions, no repair having been made at global
route. The tree builder's own evening-out on extracted parasitics took the
core_clk skew from 204 to 180 ps by its count, and two rounds of routed
repair left setup at +0.4 ps and hold at -28.8 ps. Fill, the final report
and the GDS with the partition's GDS merged followed.

Final layout, 391.8 x 151.2 um (2.59:1, since the partition grew to
43 um), timed on sign-off's slow-corner parasitics of the whole run
(``make clock-top`` with its SPEF):

.. code-block:: text

   bank pins                      16    344.9    402.3    487.2
   partition flops (view)          8    480.7    494.0    505.3
   registers, trunk            11640    475.2    499.3    522.3
   flat: 344.9 to 522.3 ps, spread 177.4 ps      (fast: 110.5 ps)

   fra_top hold buffers, against 10962.8 um2 of standard cells
   partition_ports                149      14.30    0.13%
   macro_pins                      36       2.65    0.02%
   shift_domain_boundaries        159      12.87    0.12%
   other                         3988     364.27    3.32%
   total                                  394.10    3.59% of the 8.00% budget

Insertion is at most 522 ps against 595, and the hold buffers take 3.6%
against 8%. The registers and the partitions' flops lie within 47 ps of
each other, as the tree stage planned. The skew limit of 100 ps is missed
by the banks alone, which come 35 to 130 ps early: their buffers were fed
90 ps ahead of the nearest register by the estimates, and each drives
50 fF and a wire that the estimates priced low. Feeding them about 40 ps
ahead, which still eases the bank inputs' hold, is the next change.

The router's own extraction puts the top's leaves some 170 ps earlier
than sign-off's parasitics do, which misled the evening-out in the ECO
and a second ECO tried on it. That one moved each partition's
``core_clk`` pin up to the net that feeds its tap and each bank buffer one
level down. By sign-off's timing its hold got worse (214 and 151 failing
endpoints at FF in func and shift, against 56 and 1), so the flow keeps
the first ECO.
