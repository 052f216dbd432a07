Top clock tree in one piece
===========================

The clock-tree trial spread the top's core_clk latency over 299 to 667 ps
and spent 9.9% of the standard-cell area on hold buffers. The cause was in
the plan script. It named the root, the eight branch nets and every gated
net to the tree builder, and the builder then builds each named net as a
tree of its own, balanced against nothing, and leaves the nets behind
their gates unbuffered. The second trial named fewer nets, so that 761
gated nets got no tree at all, which gave the 760 ps leaves.

The run below is on the netlist of commit 502677b (partitions ``u_phy0``
to ``u_phy7``) and the partition's views from its final layout, which carry
its core_clk insertion (183 to 243 ps at the slow corner, by input slew).

Changes
-------

* The tree is built from the clock's source in one piece, with a skew
  bound of 40 ps. The taps above each partition stay, so the column's
  port-facing registers and the partition's ``core_clk`` pin share one
  branch, and the builder reads the partition's insertion from its view
  and drives the pin that much earlier.
* Each bank gets a ``BUFx12f`` of its own beside its clock pins, fed from
  the ungated net whose edge is about 90 ps ahead of its nearest register.
  In the trial both pins (50 fF) hung on a register leaf, which slowed it
  to 747 ps, and one bank had been joined to a gated leaf.
* Each partition's ``scan_clk`` pin is fed by a chain of repeaters from the
  port, lengthened near the pin until it arrives within 22 ps of the
  ``core_clk`` pin in shift, as the partition is timed with both pins on
  one edge.
* The flow's joint-mode constraints timed the functional ports on
  ``scan_clk`` too, against the mean arrival of the core tree. The 533 PHY
  outputs alone then asked for up to 176 ps of hold each, which no mode
  needs. The ports now take their functional clocks alone.
* The bank pins were put on track with the macro placer, which the router
  needs (DRT-0073 on 1,456 pins before).

Results
-------

Late arrivals at the slow corner, placement parasitics, after repair
(``make clock-top STAGE=4_cts``). The partition's flops are its pin arrival
plus the view's insertion.

.. code-block:: text

   group                       sinks earliest     mean   latest
   bank pins                      16    424.0    468.6    493.6
   partition flops (view)          8    475.8    484.1    494.6
   partition pins                  8    285.9    291.3    299.2
   registers, branch 2           147    490.1    494.7    499.3
   registers, trunk            11037    484.1    496.5    514.3
   flat: 424.0 to 514.3 ps, spread 90.3 ps

.. code-block:: text

   fra_top hold buffers, against 11149.5 um2 of standard cells
   cause                      buffers   area um2    share
   partition_ports                106       9.91    0.09%
   macro_pins                     290      23.01    0.21%
   shift_domain_boundaries         62       4.61    0.04%
   other                         5796     451.11    4.05%
   total                                  488.63    4.38% of the 8.00% budget

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - one tree
   * - register latency, slow (ps)
     - 299 to 667
     - 484 to 514
   * - flat spread with banks and partition flops, slow (ps)
     - not measured
     - 90 (45 at fast)
   * - hold buffers, share of cell area
     - 9.9%
     - 4.4%
   * - of which partition ports
     - 0.06%
     - 0.09%
   * - setup WNS, func, slow (ps)
     - +3.2
     - +2.9

Most of what is left under "other" sits on the ingress inputs, whose
registers clock up to 38 ps after the mean arrival that the port budget
counts from, and on scan links.

Not checked here: the tree after routing, flat timing through the
partitions' netlists, and the typical corner. Two of the eight branch
groups are counted with the trunk by the report, since the builder put
cells between the tap and the registers that the report does not follow.
