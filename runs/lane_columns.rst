Lane registers over their columns
=================================

Flat setup on the release layouts missed by 14.2 ps at SS in func on
``u_xbar.blk_data[65]`` to ``u_phy0/u_subst.answer_data[65]``, while the
top's sign-off passed the same pin at +0.8 ps through the partition's
timing view. Two causes were found.

The view was 15 ps optimistic on every core-side input. It was written
with the derates removed, on the reasoning that the chip derates the view.
The chip's derate reaches the view's delay arcs, but not its setup and
hold arcs, which hold the partition's internal data path and capture
clock. On this pin the internal data path lost 6.5 ps of late derate and
the internal capture insertion 8.1 ps of early derate, with 0.4 ps of
table interpolation. CRPR (26.9 ps), the slews and the pin load were the
same both ways. Written with the derates, the view puts them into its
check arcs only, every delay arc stays byte for byte the same, and the
top read -13.8 ps at the pin against -14.2 ps flat. Across the 91 timed
block and configuration inputs of ``u_phy0`` the view had been 14.0 to
16.0 ps optimistic. The views are now written so (06a4d88), and the top's
flow and sign-off see the miss that flat timing saw.

The path itself had lost 114 ps against the earlier closure layouts (it
was +99.8 ps flat there; the +36.0 ps of that run was another endpoint).
The launch register and the pin did not move (about 271 um apart). The
top's repair had strung the net with ten cells over 438 um of wire, one of
them a BUFx2 driving 126 um at a 158 ps slew, where the closure layout had
eight cells over 375 um.

Lane columns
------------

The lane registers were also pinned over their columns by a script
(``flow/scripts/lane_columns_top.tcl`` at 7cf9e4d, run before global
placement). It found lane K's 69 crossbar output registers behind
partition K's block pins, and lane L's 295 ingress registers by their
module's name, and gave each group a region: a band 1.08 um tall over
partition K's north edge, and one 4.59 um tall under the north edge of
column L. The placer closes a region to every other cell, so the bands
were sized to their registers at half density.

Judged at global route on the same netlist and views, with the same
script reading the global routes' parasitics at SS in func. The two
layouts also differ in M7: the first held a third of it for the chip and
the second left it open, which favours the second.

.. list-table::
   :header-rows: 1

   * - layout
     - worst setup
     - failing endpoints
     - total negative slack
   * - registers placed freely, M7 stripes
     - -252.1 ps
     - 714
     - -22.0 ns
   * - lane bands, M7 open
     - -265.6 ps
     - 1,474
     - -80.4 ns

With the bands, every worst path ran from ``u_xbar.slot5_kind`` or
``slot5_bank`` through the crossbar select into a lane's output register
(``blk_data[25]`` of lane 0 at -265.6 ps). Each lane's select gathers the
read data of all eight banks, which lie at the east end of every column,
so pinning the output register in lane 0's column moves the whole 370 um
from bank 7 into the bank-to-register cycle, where the placer had split it
between that cycle and the register-to-partition cycle. The bands were
taken out. The port path is left to the top's repair, which now sees it
through the corrected view.
