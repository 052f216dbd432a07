Closure on the 3:1 outline
==========================

The layouts of commit c3b9239 left the items of the earlier pending list:
a 2.59:1 outline, setup in shift on the core reset net, core_clk skew to
three banks, flat hold at the partitions' FIFO synchronizers in shift, one
unbuffered ingress port, 6.46% of the top's cell area in hold buffers, and
an undecided equivalence check in CI. This record follows each from its
report lines to its fix. The "after" figures come from the layouts of
commit e0cfdbc (the same scripts as a893380, which the release run
rebuilt from a clean checkout): sign-off with ``--only slack,electrical``
on the top, the partition's whole run, and the own checks on those runs'
parasitics.

Outline
-------

The partition keeps its area and becomes wider (``partition_size.tcl``,
1.41 times as high as wide), the row of eight sets the top's width, and
the height is the width over 3, rounded down to whole rows so that the die
stays within the 59,500 um2 fixed at freeze (``top_size.tcl``). The strip
kept its area, so the top's cells fill it as before; placement met setup
by 31.6 ps, global routing left 2,432 congested tiles in its congestion
report to the detailed router, which it is allowed to do as on the old
outline, and detailed routing finished with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - c3b9239
     - now
   * - top die
     - 391.8 x 151.2 um, 2.59:1, 59,244 um2
     - 422.9 x 140.4 um, 3.01:1, 59,379 um2
   * - partition die
     - 43.2 x 71.3 um, 3,079 um2
     - 47.1 x 65.3 um, 3,077 um2
   * - strip height
     - 73.4 um
     - 68.6 um

The revised floorplan was read by a reviewer with only the requirements,
the plan and the specification; its six cases are F1 to F6 in the review
table. F1 changed the design (below).

Reset distribution
------------------

.. code-block:: text

   fail setup/shift/SS: -0.046906 ns, core_rst_n to u_phy6/core_rst_n; 2 endpoints
   slow func setup: worst -22.3 ps    core_rst_n -> u_phy7/u_core_reset_sync.stage[0]
   slow shift setup: worst -211.2 ps

The bound counted from ``at_mean_arrival``, whose reference pin carries
the clock's latency (about 600 ps in shift, through a gated branch) while
``-ignore_clock_latency`` dropped it at the capture side, so the net had
345 ps in shift. Routed repair then strung six buffers along the 270 um
net. Now the input delay counts from the clock's edge at the pin, the
bound is split between the levels (706 ps to a partition pin and 235 ps
inside it in func; in shift, where the test controller drives the reset on
``scan_clk`` with 2.0 ns, 5.5 ns and 2.5 ns), and ``reset_tree_top.tcl``
builds the tree after placement: a buffer at the pin, a drop to the middle
of the strip's south edge and a chain east and west with one buffer above
each partition pin, kept from repair. Sign-off's slack check passed all 36
items, and flat setup at SS is +36.0 ps in func and +951.9 ps in shift.

core_clk skew across the hierarchy
----------------------------------

Two causes stood behind the 117.2 ps. The technology LEF gives the cut
layers no resistance, so every extraction in the flow priced vias at zero,
against sign-off's kit values, which put the routed leaves up to 170 ps
early in the router's view. And extraction alone does not reach the
timer: the partition's ECO and the top's clock report read cell delays
only. With vias priced (``via_resistance.tcl``) and SPEF read back, the
top's registers lay within 60 ps at SS and the banks were the outliers:

.. code-block:: text

   bank clock: u_queue.g_bank\[1\].u_bank.u_macro at 536.1 ps, target 650.5 (3079 registers near), 3 buffers added, now 660.9 ps
   bank clock: u_queue.g_bank\[6\].u_bank.u_macro at 567.1 ps, target 655.6 (2298 registers near), 2 buffers added, now 668.2 ps
   bank clock: u_queue.g_bank\[7\].u_bank.u_macro at 607.9 ps, target 655.2 (287 registers near), 1 buffers added, now 685.6 ps

``bank_clock_eco.tcl`` now sets each bank's arrival on the routed tree,
and the ECO judges the tree by skew alone. The partition's flops were
counted as ``core_clk`` sinks at 107 ps until its PHY mux's test input was
stopped for ``core_clk`` in functional mode, which case analysis alone
does not do for an AND-OR cell whose output is not constant.

.. list-table::
   :header-rows: 1

   * - corner
     - c3b9239
     - now (registers, banks, partition flops)
   * - SS
     - 117.2 ps
     - 57.1 ps, insertion at most 518.7 ps
   * - TT
     - 88.3 ps
     - 49.1 ps
   * - FF
     - 76.7 ps
     - 47.8 ps

Shift-mode domain boundaries
----------------------------

.. code-block:: text

   slow shift hold: worst -53.0 ps, 63 failing endpoints
        -53.0  u_phy0/u_efifo.read_gray[5] -> u_phy0/u_efifo.u_read_gray_sync.stage[0][5]

Each partition's PHY side took ``scan_clk`` from its own pin, fed by a
chain from the ``scan_clk`` port, and its core side from the top's root mux
and tree. The two paths share only the port, about 430 ps at SS (review
case F1), so 5% derates alone set the pins some 43 ps apart, and the
partition's own run, with both pins on one edge, could not see it. The
PHY mux now takes its test clock from the partition's ``core_clk`` pin, so
the split lies inside the partition and its own repair covers it (14 hold
buffers a partition, 112 over the eight). A first fix that fed the
partition's ``scan_clk`` pin from the core branch at the top made that pin
toggle at 1.06 GHz in functional mode, which sign-off's bench and power
checks caught, and was replaced. Flat hold in shift is now +25.5 ps at SS,
+14.6 ps at TT and +6.8 ps at FF.

Port buffers
------------

The buffer at ``ing_valid[2]`` was present after placement and gone after
the clock-tree stage (traced stage by stage on the databases): setup
repair removed it as redundant. Port buffers are now kept from repair, a
scan reorder that rewires one is allowed to, and the routed ECO checks
every port (``port buffers: every port meets one buffer``). Sign-off's
electrical check passed 13 of 13.

Hold buffers at the top
-----------------------

The hold report by cause (``make hold-report``, ``runs/hold_buffers.rst``)
traced the 7,489 "other" buffers of c3b9239. About 3,500 sat at the
ingress inputs and came from a port's reference: the clock-tree stage
reread the constraints without clearing the delays from before the tree,
so the ideal-edge minimum delays stayed beside the new ones and asked for
about 3,000 buffers. About 3,350 sat on scan links between neighbours
that shared only the root of the tree, where 5% derates need padding. The
stage now clears the port delays before reading the constraints, and
orders the top's chains by clock leaf as the partition does.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - c3b9239
     - now
   * - fra_top total
     - 8,804, 6.46%
     - 6,821, 4.91%
   * - partition ports, macro pins, shift boundaries
     - 196, 785, 334
     - 258, 1,421, 394
   * - other
     - 7,489
     - 4,748
   * - fra_phy total
     - 392, 1.96%
     - 370, 1.94%

The largest groups left in "other" are the ingress inputs into the first
and second data registers (about 3,400). Their minimum input delay is the
specification's 0.0 ps at the mean clock arrival, and a port path gets no
credit for the clock path that the reference register and the capturing
register share, so the 5% derates on a 500 ps tree ask for about 50 ps of
data delay at SS on each input. The macro-pin class grew since the banks
now take their edge with their registers rather than 50 to 100 ps early;
each bank input needs 50 ps of hold.

Equivalence in CI
-----------------

At depth 24 the RTL reads past the last FIFO entry in two places, the fill
flags by the commit address and the entries by the read address. Neither
address reaches 24, but the reference gave those reads as unknown, and
with unknowns free the checker had to match every value they could take,
so no register relation held. The job now takes the reference's unknowns
as don't care, and a guard fails the step if the reference has any
unknown but those two reads. The check decides in about 5 s (EQUIVALENT),
and a bad case with one gate of the FIFO read path changed ends
NOT-EQUIVALENT. A CRC gate changed from XOR to XNOR ended undecided after
5.8 minutes, which CI counts as a failure.

Tests
-----

``test=workload,phy_clocks=8`` runs the sustained workload with eight
independent PHY clocks at -100, -71.4, -42.9, -14.3, +14.3, +42.9, +71.4
and +100 ppm, each with its own phase, and checks about 25,000 client
blocks on all eight PHYs against the reference model at 6250 blocks/us.
It takes about 3 s of the bench's 31 to 33 s. The two surviving mutants
are listed in the README with the reasoning why no legal port stimulus
shows them.

A fault found by sign-off
-------------------------

The first release run failed the top's equivalence and RTL checks:

.. code-block:: text

   fail macros: 4 of 2096 macro inputs differ from the synthesised netlist:
        u_phy5/blk_data[1], u_phy3/blk_data[1], u_phy2/cfg_wdata[11], u_phy2/cfg_wdata[27]

Traced stage by stage, the inverter that drives ``u_phy5/blk_data[1]`` took
its input from ``u_xbar.blk_data[331]`` after placement and from
``u_demand.demand_client[33]`` after the clock-tree stage's scan order. The
order script walked each chain from a flop's output through buffers and
inverters and, since the partitions' chains were to be skipped, stopped at
the first partition pin it met; behind some flops that was a functional
pin, which it took for the chain's tail and rewired onto the last flop of
the reordered chain. A partition's chain is now recognised at its scan
input alone, and the walk never stops at a partition pin. The bench and
the placement-stage checks could not see this: it arose after placement,
in the top's layout alone.

Not done here
-------------

The chip's third of the M7 tracks is not kept (``m7_reservation.rst``).
The ingress hold buffers remain as reasoned above. The reg_clk tree
arrives about 190 ps before the core tree in shift, which costs 394 hold
buffers at the register port's handshake; the tree was not delayed.
