First synthesis
===============

Both levels were synthesized from the RTL at commit 27346b0 with the slow
libraries of three thresholds, registers kept by name and polarity, and the
flow constraints of each level. The top read the partition as a black box
with the timing view of the placed partition.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - area (um2)
     - SLVT
     - plan
   * - ``fra_phy``, DEPTH 13
     - 4,499
     - 1,529
     - 763.0
     - 1.9%
     -
   * - ``fra_phy``, DEPTH 16
     - 5,052
     - 1,730
     - 863.7
     - 1.8%
     - 18,000
   * - ``fra_phy``, DEPTH 24
     - 6,453
     - 2,296
     - 1,135.4
     - 1.5%
     -
   * - ``fra_top``
     - 60,748
     - 11,985
     - 8,567.6
     - 3.6%
     - 20,000

Each FIFO entry costs about 175 cells, so no depth in the accepted range
brings the partition near the planned 18,000 cells. DEPTH 24 comes nearest,
at 6,453. The top is three times its plan, and its synthesized netlist
is at the 1.5 times 40,000 cells that the logic check allows for the top's
netlist (60,000, buffers and ties aside). The split between the levels no longer matches the
architecture: eight partitions hold 40,400 cells and the top 60,700, against
144,000 and 20,000 planned. The floorplan follows the synthesized sizes, so
the partitions are 33.7 um wide instead of 50 um, and the top's strip has
to grow, which takes the outline from 3:1 to 2.5:1 (see the placement
record).

Synthesis warned that ``test_mode`` reaches the clock or reset of many
registers by two paths that act against each other, through the
clock muxes and the reset synchronizers. Both are static in each mode, so
no pulse can occur in operation.

Not checked: the synthesis estimate's slack is not a sign-off figure; the
placement record holds the real figures.
