Clock-tree trial
================

To try the clock-tree scripts before the stage is due, both placed levels
(see the placement record) went through the flow's tree step with their
clock plans, the constraints read again after the tree, and timing repair.

Partition
---------

The hold margin was 20 ps.

The tree is balanced: the 1,635 core_clk registers see 181 to 192 ps at the
slow corner, and the PHY side 90 to 111 ps. Setup is met after repair
(-2.2 ps on one path before the repair's last step).

Hold is the finding. Repair inserted 1,211 hold buffers, 8.3% of the
standard-cell area, over the 8% budget, and left 19 ps missing at the
``blk_data`` inputs:

.. code-block:: text

   fra_phy hold buffers, against 1158.4 um2 of standard cells
   cause                      buffers   area um2    share
   partition_ports                269      22.73    1.96%
   macro_pins                       0       0.00    0.00%
   shift_domain_boundaries          0       0.00    0.00%
   other                          942      73.40    6.34%
   956 of the buffers feed a scan input

Most of them sit on scan links, where one flop's QN drives the next flop's
SI with no logic between, and the 20 ps margin that the partition ports need
was given to every endpoint. The next run of this stage must keep the margin
to the core-side ports, and order each chain so that neighbours share a
leaf of the tree where they can; both are for the clock-tree stage.

Top
---

The top's plan put each partition's ``core_clk`` pin and its 109
port-facing registers (lane, demand and configuration registers of its
column) on a tap of their own, and named every gated net to the tree
builder, since a net behind a gate gets a tree only if it is named. The
hold margin was 5 ps.

That is where it failed: nets that are named are built apart and not
balanced against each other, and the top has 761 clock gates. The
registers' latencies spread from 299 to 667 ps, the partitions' pins sat
at 475 to 510 ps and the banks' at 355 ps. Repair then needed 14,337 hold
buffers, 9.9% of the area:

.. code-block:: text

   fra_top hold buffers, against 12123.3 um2 of standard cells
   cause                      buffers   area um2    share
   partition_ports                 74       6.88    0.06%
   macro_pins                    2087     174.92    1.44%
   shift_domain_boundaries          0       0.00    0.00%
   other                        12186    1019.90    8.41%
   4109 of the buffers feed a scan input

Setup (+3.2 ps) and hold (+10.8 ps) were met after repair, at that cost.

A second trial left the gated nets unnamed, so that the tree builder took
the whole clock from the root. It did no better: the registers spread from
383 to 760 ps, the taps put the partitions' pins at 354 to 362 ps, early
against the top's registers, and repair took 12,990 hold buffers (9.9%),
5,031 of them on paths to and from the partitions. The plan's script keeps
the first form.
The clock-tree stage must build the gated branches in one balanced tree,
keep the taps for the port-facing registers, and bound the skew; the
trial's branch and bank scripts stand, the naming of gated nets does not.

Not checked: flat timing across the hierarchy, the fast corner, shift mode
on its own, and routing.
