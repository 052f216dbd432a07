Top setup paths of the release 1.1 attempt
==========================================

The top of the release 1.1 attempt (commit ``83d6520``) missed setup at SS
in func by 124.6 ps at sign-off, worst from ``u_demand.demand_client[37]``
to ``u_demand.step_table[21]``. This note splits the failing paths into
logic, wire and clock skew, and follows the clock and data nets of those
paths from the clock-tree stage to routing. Every figure below comes from
that run's databases, read without change from its build folder.

Basis
-----

Every clock arrival here is midway between early and late, in the func
scene at SS. A clock-tree database is timed with the wire values that the
tree builder used (the kit's layer values and M5 for clock wires), a
global-routed one from its global routes, and a routed one from extraction
with the cut layers' resistance. ``make clock-top`` now reports on this
basis. It reads the clock wire value from the same file as the clock plan,
so it follows the flow when that value changes.

On this basis the worst path's clock arrives as follows.

=====================  ==========  ============  ========
stage                  launch, ps  capture, ps   skew, ps
=====================  ==========  ============  ========
clock tree (4_cts)     418.2       388.8         29.4
global route (5_1)     496.9       407.4         89.5
routed (5_2, base)     425.7       382.2         43.5
=====================  ==========  ============  ========

The sign-off figures of 455 and 351 ps are the derated late launch and
early capture of the path, not midway values.

Failing paths
-------------

We ran ``make failing-paths-top`` on the routed ECO database
(``eco/5_2_route.odb``). On its own extraction that database fails at 160
ends, worst -134.5 ps and -6,175.1 ps in all, against 110 ends and
-124.6 ps at sign-off, which read the final database with its own
extraction and timer. The two were not reconciled. Skew below is capture
less launch as the timer takes it (late launch, early capture), so a
negative value is time lost. Wire over best is wire delay beyond what the
best wires over the same distance would take.

=============================  ====  =======  ========  ======  =====  =======  =====  =========
end group                      ends  worst    total     skew    logic  buffers  wire   over best
=============================  ====  =======  ========  ======  =====  =======  =====  =========
u_demand.step_table            32    -134.5   -1982.7   -81.7   432.8  232.0    123.4  78.7
u_queue.lookup_address         36    -95.2    -1392.4   -51.3   402.8  189.9    182.4  145.3
u_queue.read_address           31    -92.1    -1200.9   -47.1   371.9  241.1    179.8  134.7
bank group clock gates         16    -84.5    -414.1    -145.5  231.9  248.8    156.3  107.0
u_queue.terminate_count        9     -63.1    -348.1    -58.9   409.4  197.1    171.2  114.7
16 other groups                36    -63.1    -836.9
all failing ends               160   -134.5   -6175.1   -72.0   358.7  237.4    162.6  121.7
=============================  ====  =======  ========  ======  =====  =======  =====  =========

Means are per end, in ps. The worst path has 87.2 ps from clock to Q,
410.4 ps of logic, 318.3 ps of buffers and 125.0 ps of wire (64.3 ps with
the best wires) over 304.7 um of route for 193.2 um of distance, against a
required time of 941.2 ps less 28.2 ps of uncertainty, 14.7 ps of setup
and 91.8 ps of skew.

Both causes are larger than the misses. Over the failing ends the mean
miss is 38.6 ps, while skew takes 72.0 ps and wire 121.7 ps beyond its
best. On the worst path skew (91.8 ps) and wire over best (60.7 ps) each
come close to the 134.5 ps miss alone. The skew of the clock gates (-140 to
-200 ps) is the gate's place high in the tree and is expected. For the
register groups it is not, and it comes from two parts.

* The launch register is a port-facing register of partition 7 and hangs
  on ``core_clk_branch_7``, while the capture register hangs on the
  register tree. The two paths share only the port net, the root buffer
  net and ``clknet_0__013339_``, and are timed apart below it. On the
  ECO database the midway skew is 43.5 ps (425.8 and 382.3 ps), so the
  other 48.3 ps of the 91.8 ps come from timing the launch late and the
  capture early over the unshared paths.
* From the clock tree to routing the midway skew grew by 14.1 ps (launch
  +7.5 ps, capture -6.6 ps). The wires of the launch path account for
  +2.4 ps of that, and the rest is cell delay through the changed loads
  and slews.

Nets by stage
-------------

``runs/top_clock_nets_1_1.rst`` holds the table (``make net-table-top``)
for the 20 clock nets of the worst path, the eight partition branches and
the 20 data nets with the most wire delay into a failing path.

The clock nets stay close to their estimates. On the two clock paths no
net's extracted wire delay is more than 4.5 ps from the clock-tree
estimate or 9.7 ps from the global route's. The largest are
``clknet_2_0__f__013339_`` (+4.5 ps against the tree, 128.5 um routed for a
107.8 um spanning tree, 26.8 um of it on M4 and 33 vias) and
``core_clk_branch_7`` (-3.2 ps, since the estimate took 6.1 ps where 39.7 um
of M6 gives 2.9 ps). The branch nets differ by at most +1.0 ps from the
tree's estimate and -0.8 ps from the global route's.

=================  =========  =========  =========  ==============  ==============
branch net         CTS, ps    GR, ps     routed,    pin arrival,    pin arrival,
                                         ps         CTS, ps         routed, ps
=================  =========  =========  =========  ==============  ==============
core_clk_branch_0  2.5        3.7        2.9        235.9           229.2
core_clk_branch_1  1.3        2.1        1.6        229.2           222.1
core_clk_branch_2  0.9        2.6        1.9        232.9           231.3
core_clk_branch_3  0.8        1.2        1.1        239.8           237.3
core_clk_branch_4  0.7        1.0        0.7        228.1           234.8
core_clk_branch_5  0.9        1.5        1.0        227.2           234.8
core_clk_branch_6  0.9        1.0        0.9        225.5           230.5
core_clk_branch_7  1.1        1.6        1.3        237.6           242.3
=================  =========  =========  =========  ==============  ==============

The global route's estimates put every clock arrival late, the launch
register 71 ps and the partition pins 21 to 38 ps after the routed figure.
Its wire delays on the launch path add up to 29 ps more than the
extracted ones, and higher loads and slews add the rest.

The data nets are where routing departs from the estimates. The 20 nets
route 1.3 to 6.6 times their spanning tree, mostly on M6 and M7 with 11 to
39 vias each. ``net24976`` into ``u_config.cfg_ack_capture[6]`` takes
184.3 um of route (91.6 um on M7 and 76.0 um on M6, 27 vias) for a 27.9 um
spanning tree, so its extracted delay is 47.7 ps where the clock-tree stage
estimated 2.6 ps. Five more nets of ``u_demand.step_table``,
``u_queue.lookup_address`` and the bank 3 write address gain 5.9 to 8.2 ps
over the clock-tree estimate, at two to three times their spanning
tree. The global route overestimated all but one of the 20, ``net24976``
by 32.3 ps.

What was not done
-----------------

* The breakdown ran on ``eco/5_2_route.odb`` only, not on
  ``6_final.odb``, and its totals differ from sign-off as said above.
* The data nets were picked from the worst path of each failing end only.
* Lengths compare with a rectilinear spanning tree of the pins, not a
  Steiner tree, which can be shorter. The global route's layers come from
  its guides, and no global-route length was taken.
* The router's estimates price the clock trunks by the layers that they
  will be routed on, so the M5 clock value does not govern those nets.
  Which nets count as trunks was not checked.
* The clock plan now reads the clock wire value from a file of its own.
  The flow was not run again after that change.
