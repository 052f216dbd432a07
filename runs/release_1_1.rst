Release 1.1 attempt
===================

Release 1.1 is to cut the top's power to 75 mW or less and the hold-buffer
area to 2.0% at the top and 1.0% in the partition, with no larger cell
area and every target of the specification still met. Its changes are the
bank port clock gates (``runs/power.rst``), func and shift as scenes of
their own in the layout flow, and hold fixed at its causes in both levels'
clock plans (``runs/phy_hold.rst``, ``runs/top_hold_1_1.rst``).

We ran ``make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8`` once from a
clean clone of commit ``83d6520`` with an empty build folder. It signed
off the partition and not the top, so release 1.0 (``5dce4f4``) stays the
release. No ``signoff run --release`` was made.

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

Release 1.0 against the 1.1 attempt
-----------------------------------

Figures of 1.0 are from its release run at ``5dce4f4``, and those of 1.1
from the run at ``83d6520`` above.

==============================================  ===================  ===================  ===============
figure                                          1.0                  1.1 attempt          1.1 target
==============================================  ===================  ===================  ===============
top power, partitions counted                   100.87 mW            66.67 mW             75 mW or less
  banks, clock pins                             45.73 mW             11.35 mW
  banks, other pins and leakage                 1.28 mW              1.27 mW
  bank figure of the limits (8 x 2.0 mW)        16.00 mW             16.00 mW
  partitions, eight copies                      18.29 mW             18.17 mW
  top cells, clock                              5.93 mW              6.08 mW
  top cells, registers                          7.50 mW              7.49 mW
  top cells, logic                              6.15 mW              6.30 mW
top hold buffers                                5,089, 3.60%         2,236, 1.55%         2.0% or less
  partition ports                               68                   47
  macro pins                                    951                  466
  shift-mode domain boundaries                  304                  72
  other (mostly ingress ports)                  3,766                1,651
partition hold buffers                          370, 1.94%           171, 0.86%           1.0% or less
  partition ports                               354                  157
  shift-mode domain boundaries                  14                   0
  other                                         2                    14
top cell area                                   11,340.3 um2         11,366.2 um2         no larger
partition cell area                             1,632.8 um2          1,608.7 um2          no larger
top setup, SS                                   +9.6 ps              -124.6 ps            met
top hold                                        +8.2 ps              +3.5 ps              met
partition setup, SS                             +2.2 ps              +26.9 ps             met
partition hold                                  +2.3 ps              +1.0 ps              met
core_clk skew, SS / TT / FF (own)               72.0 / 50.6 / 39.7   88.1 / 66.9 / 64.9   100 ps or less
core_clk insertion, worst at SS (own)           520.6 ps, bank rclk  445.6 ps, register   595 ps or less
top port registers off the mean, SS             within 47.06 ps      50.8 ps              47.06 ps
top slew over the limit                         none                 12 pins              none
top static IR drop                              1.36%                1.01%                2.0%
flat timing (own)                               met                  setup fails at SS    met
==============================================  ===================  ===================  ===============

Hold buffers are counted by ``make hold-report`` (``runs/hold_buffers.rst``)
and power is split by ``make power-record`` (``runs/power.rst``).

The layouts of that run are ``runs/fra_top_1_1.png`` and
``runs/fra_phy_1_1.png`` (``make picture-top picture-phy``).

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

Not run
-------

``signoff run --release`` on either level, since the top failed. The hold
report and the own checks ran as part of ``make signoff``; their figures
are in the table above.
