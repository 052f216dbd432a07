Top routed stage after release 1.1
==================================

Release 1.1 (83d6520) failed the top's sign-off on, among others, the
port-register window and slew. Both come from the routed stage, and both
are mended there. We worked on copies of that run's routed databases
(``base/5_2_route.odb`` and ``eco/5_2_route.odb`` of the release build),
with extraction and via resistance as in the flow, and then ran the whole
routed stage again from the release's ``base/5_2_route.odb``.

Ingress entry registers
-----------------------

The clock-tree stage puts each lane's first and second entry registers
38 ps ahead of the mean core_clk arrival at SS, from estimates. Extracted,
five of the sixteen groups came out further ahead than 44 ps, and sign-off
found 129 port registers over its window:

.. code-block:: text

   port_skew/func/SS/core_clk: 0.050788 ns (at most 0.047059),
       g_lane[7].u_ingress.first_client[1]$_DFF_P_/CLK at 0.3483, mean 0.3991;
       129 of 1160 port registers over

The routed stage now trims the taps on extracted wires, after the tree is
evened and before the routed repair. A group whose earliest register leads
the mean by more than 44 ps takes the tap size that leaves the largest lead
under 44 ps, with the registers' clock slew at SS under 60 ps. Taps that
share a net load each other, so the groups are read again after each
round. The nets of the changed taps are routed again and extracted, and
the step stops with an error where a group is still over the limit. Arrivals
are read as sign-off reads them, midway between early and late, over the
core_clk registers less clock gates and macros (12,408 pins). Our mean at
SS on the release's ``eco/5_2_route.odb`` is 401.5 ps against sign-off's
399.1 ps, and lane 7's first group leads by 50.1 ps against 50.8 ps.

In the routed stage from the release's ``base/5_2_route.odb`` the trim
changed five taps in one round (leads after routing and extraction):

.. list-table::
   :header-rows: 1

   * - group
     - tap before
     - earliest lead before (ps)
     - tap after
     - earliest lead after (ps)
   * - lane 0 first
     - BUFx3
     - 45.2
     - BUFx4
     - 41.1
   * - lane 0 second
     - BUFx4f
     - 51.6
     - BUFx3
     - 41.1
   * - lane 3 first
     - BUFx3
     - 45.0
     - BUFx4
     - 39.5
   * - lane 3 second
     - BUFx3
     - 44.3
     - BUFx4
     - 37.8
   * - lane 7 first
     - BUFx4f
     - 50.2
     - BUFx3
     - 42.8

Note that a smaller buffer is not always the later one here. BUFx4 comes
some 12 ps later than BUFx4f on these nets, so every size is tried.
The worst group after routing and extraction leads by 43.6 ps at SS (lane 1
second, which the trim did not touch) and by 30.4 ps at FF. A copy of the
step with a limit of 5 ps stopped as it should:

.. code-block:: text

   Error: trim.tcl, 7 ingress trim: no size of ingress_tap_0_first brings
       lane 0 first within 5.0 ps of the mean (45.2 ps)

The smaller taps drive the gates' clock pins with a slower edge, up to
72 ps at SS on lane 0 second against 58 ps before. Sign-off limits clock
slew at the registers only, which stays at 33 to 38 ps.

Slew
----

Twelve pins on ten nets were over the 320 ps limit at SS, the worst
``wire33624/A`` at 736 ps in sign-off (756 ps in the flow). Every one lies in
the middle columns (x 226 to 296 um, y 77 to 100 um), where each lane's
crossbar bus and demand meet. Their pins are 25 to 57 um apart, but the
router took them up to M6 and M7 and round the stripes, with 135 to 300 um
of wire, of which 22 to 144 um is on M7. The drivers are mostly BUFx3 from
earlier repair rounds. The routed repair did buffer them, but its new wires
left violations by the pair of M7 stripes at x 246.0 to 248.2 and 249.0 to
250.7 um, whose 0.8 um gap holds no usable track, and in the crowded M6
around them:

.. code-block:: text

   Violations left: 529 Short on M6, 484 Lef58EolKeepOut on M4, 322 Short on M7, ...
     62 at ( 249.14 119.51 ) - ( 250.66 120.89 ): an obstruction takes the tracks
   [INFO RCX-0953] The route left 3871 more violation(s). Round these, 6730 cell(s)
       are put back as they were, with their wires; 782 stay changed.

The last fixes on the routed top now give each net still over its slew
limit a strong driver instead of more buffers on its wire. A buffer driver
takes BUFx12f of its own threshold, and any other driver gets a BUFx12f
beside it. As with the scan-out links, only these cells move and only
their nets are routed again. Slews are read on extracted wires, so the
routed stage extracts again ahead of the fixes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (83d6520)
     - copy of its ``eco/5_2_route.odb``, fixes only
     - routed stage again from its ``base/5_2_route.odb``
   * - worst ingress lead at SS (flow, ps)
     - 51.6
     - 43.6
     - 43.7
   * - worst ingress lead at FF (flow, ps)
     - 32.8
     - 30.3
     - 30.4
   * - pins over the slew limit, all four scenes
     - 12
     - 0
     - 0
   * - setup slack, flow (ps)
     - -134.5
     - -133.9 (slew fix alone)
     - -131.7
   * - hold slack, flow (ps)
     - +10.0
     - +10.0 (slew fix alone)
     - +10.1
   * - hold buffers that the routed stage adds
     - 221
     -
     - +10.1BUF

The copy column comes from two scratch runs: the trim on its own, and the
last fixes on their own, each routed and extracted after. The last column is
the whole routed stage (``tools/eco_top.tcl``) run with three threads on the
release's routed database and partition views. There the last fixes found
eight nets over the limit (the repair had left a different set) and mended
all of them, and the final round of repair left no pin over a slew or
capacitance limit. The hold buffers are the cells named for hold or of the
hold masters, 2,015 in the routed database and 2,223 after the stage; the
release added 221. The hold repair works on the FF scenes, where hold is
decided, so these are FF's buffers.

Not checked
-----------

* Sign-off itself was not run on the new layout, so the window and slew
  figures are the flow's extraction, not sign-off's. The two agreed to
  within 2.4 ps on the mean and 0.7 ps on the worst register of the release.
* The trim only resizes. Moving a tap up or down the tree was not needed on
  this layout and is not written. A group that no size brings inside the
  limit stops the stage.
* Setup at SS is still about -130 ps, as in the release; this work does
  not address it.
