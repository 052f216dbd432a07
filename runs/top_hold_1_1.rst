Top hold buffers, mode scenes and bank clocks for release 1.1
=============================================================

Release 1.0 left 5,089 hold buffers at the top (407.8 um2, 3.60% of the
cell area) and timed both modes at once through one merged constraint set.
This record follows the top's flow through the changes of release 1.1, each
judged at the clock-tree stage and at global route with the hold report by
cause (``make hold-top STAGE=4_cts``, which classes the buffers without
timing them). The trials ran the stock flow from the top's synthesized
netlist in scratch work folders, with the scripts of the working copy
between commits ``b2ae909`` and ``091a56b``, 4 to 8 threads, and the
partition views of release 1.0 unless said otherwise. Their figures are
trial figures; the release run's are in ``runs/release_1_1.rst``.

Mode scenes
-----------

With func and shift as scenes of their own (``flow/scripts/mode_scenes.tcl``)
the functional constraints hold ``scan_en`` and ``test_mode`` at 0, so
the repair at the clock-tree stage no longer pads paths for a merged mode
that no sign-off mode has. On the release 1.0 RTL, that stage inserted
3,586 hold buffers, against 4,462 at the same stage of the release 1.0 run.
``phy_clkK`` now reaches each partition's ``pcs_ready`` pin in the func
scene, and the repair met its hold (-1.5 ps before) without the two fixed
buffers per pin of release 1.0.

The scenes also showed two faults of their own.

* ``scan_en`` and ``test_mode`` are constant in both scenes, so no repair
  buffered them. On the first routed trial the partitions' ``test_mode``
  pins saw 1,160 ps of slew against a 320 ps limit. They now get a buffer
  tree after placement (``repair_design -case_ports``), with a chain of
  their own for the partition pins (``flow/scripts/test_nets_top.tcl``).
* A pin's arrival property gives the latest arrival over every scene, which
  at a core_clk register is the shift scene's ``scan_clk`` (498 ps at SS
  against 360 ps for ``core_clk`` at one clock gate). The clock scripts
  read arrivals scene by scene (``flow/scripts/clock_procs.tcl``).

Causes and fixes at the clock-tree stage
----------------------------------------

================================  =======  =====  ===========  =====  ========
trial                             ports    banks  shift ports  other  total
================================  =======  =====  ===========  =====  ========
scenes, release 1.0 clock plan    50       504    111          2,943  2.66%
ingress taps, shift port match    47       492    97           1,674  1.67%
bank gates, ICGx1                 57       4,042  98           1,999  4.74%
bank gates, ICGx5, lead 70 ps     64       1,345  98           2,008  2.55%
lead over the write registers     62       329    101          1,687  1.56%
================================  =======  =====  ===========  =====  ========

Counts are buffers, "ports" the partition ports, "banks" the bank pins
(macro pins), "shift ports" the shift-mode domain boundaries, and the
total is the share of the cell area.

* Ingress. The entry registers took their edge 4 to 12 ps after the mean
  at SS, while the ports' data counts from the mean. Each lane's first and
  second gates now hang on a tap found by query up the gate's own path,
  with the tap buffer's size as the trim, at 38 ps ahead of the mean at SS
  (``flow/scripts/clock_taps_top.tcl``). The sixteen groups landed 374 to
  388 ps against a target of 382 ps.
* Banks. The smallest clock gate drove the bank's 25 fF pin 190 ps late
  at SS (GCLK 78 ps after CLK at FF), which put 4,042 buffers on the bank
  inputs. The layout now swaps the bank gates to ``ICGx5``. Tuning the bank
  to a lead over the nearest register then left it 49 ps after the
  registers that write it at FF (slack -12.9 ps at ``wdata_in[5]``), since
  those registers sit behind the ingress write gate early in the tree. The
  lead now counts from the write registers themselves.
* Shift-mode register port. On estimates the register-port flops came 10
  to 29 ps after the core_clk flops in the shift scene, so the clock-tree
  stage adds no delay. The routed stage measures it again.

Routed stage
------------

Release 1.0's routed stage first evens out the routed tree by skew
alone. On the first routed trial, with the ingress taps, that cut the
tool's skew figure from 117.5 to 76.2 ps, but hold went from -4.8 to
-40.7 ps at the start of the repair, which then inserted 3,118 hold
buffers. The layout came to 3.75% in all. A second trial without that
step inserted 663 in its first round, and commit ``091a56b`` kept the
routed tree as built.

The release attempt at ``091a56b`` then ended the routed stage at
-134 ps of setup, from registers of the partition branches, which routing
had left some 100 ps after the rest of the tree at SS, into the demand
table (``u_demand.demand_client[37]`` to ``u_demand.step_table[21]``, 112
endpoints). Commit ``83d6520`` restored the evening of the tree. On that
layout it kept no round, nor did a copy with more router iterations, and
the routed stage again ended at -134.5 ps. On an earlier trial layout its
round had been undone because rerouting the tree left 1,054 DRC
violations.

Routing with the bank gates
---------------------------

The first gated netlists did not route cleanly: the global router's
congestion report listed 13,692 and 16,980 congested cells, in two bands
across the columns of banks 2 and 3, against 5,772 in release 1.0 and
3,276 for the release 1.0 RTL synthesized from the functional constraints
without the partition views. The detailed
router ended with 870 violations, most of them shorts on M6. Placement
split the configuration table into a west and an east half on these
netlists, and its traffic crossed the bank columns, where the banks block
the lower metals. A lower placement density (0.55) and a placement that
ignored timing left 12,240 and 11,856. The congestion followed synthesis. The
gated RTL synthesized without the partition views gave 8,776, and
synthesized against the new partition views 7,664, which routed with no
violation, so the flow was left as it is. This is
sensitive to synthesis and stays a weakness.

That routed trial ended the routed stage at -7.8 ps of setup on paths from
the demand table to the queue pointers, which routing had slowed by some
100 ps from the clock-tree stage's estimate. The clock-tree stage now
repairs setup with 30 ps in hand, and the routed stage has six rounds.

What was not tried
------------------

Cutting the tree's insertion, which would narrow the derate gap on every
hold path, was not tried. The scan-out links (68 buffers in release 1.0)
keep their buffers.
