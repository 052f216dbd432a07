Own sign-off checks
===================

Dearborn-FRA is signed off level by level with the sign-off command, which
times the top with the partition's Liberty view and judges each level's
tree, hold and IR drop on its own. The targets that only show across the
hierarchy, or that the command does not measure, are checked by our own
scripts in ``checks/own_*``. ``make own-checks`` runs all of them, each to
its end, and lists those that failed. Each script prints its figures,
exits non-zero on a miss, and fails when an input is missing or a report
cannot be read.

Inputs
------

The checks read the final views of both levels, as the sign-off runs leave
them.

.. list-table::
   :header-rows: 1

   * - view
     - default
   * - netlists
     - ``build/signoff/LEVEL/layout/final.v``
   * - parasitics
     - ``build/signoff/LEVEL/parasitics/SS.spef``, ``TT.spef``, ``FF.spef``
   * - layouts
     - ``6_final.odb`` of each level's flow
   * - IR drop
     - ``build/signoff/LEVEL/report.json``

Each is a make variable (``PHY_FINAL_NETLIST``, ``TOP_PARASITICS``,
``PHY_LAYOUT`` and so on). Before the levels are routed,
``make own-estimated-views`` writes netlists and placement-estimated
parasitics from earlier stages (``PHY_STAGE``, ``TOP_STAGE``), and
``make own-checks OWN_VIEWS=estimated`` runs the checks on them. Such
figures are estimates.

The flat design links the top's netlist with the partition's and reads
each partition's parasitics onto every copy (``read_spef -path``). The
partitions are found by their module, not by name.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - limit
   * - flat setup and hold
     - ``own_flat_timing.tcl``
     - no negative slack, in ``func`` and ``shift`` at SS, TT and FF
   * - ``core_clk`` tree
     - ``own_clock_tree.tcl``
     - insertion 595 ps, skew 100 ps, over every flop and bank clock pin of
       both levels, at each corner
   * - ``phy_clkK`` trees
     - ``own_clock_tree.tcl``
     - insertion 350 ps, skew 80 ps, at each corner
   * - clock-path slew
     - ``own_clock_slew.tcl``
     - the constraints' ``set_max_transition -clock_path``, at every tree
       pin in each mode at each corner
   * - hold buffers
     - ``own_hold_budget.tcl``
     - 8% of the level's standard-cell area
   * - SLVT share
     - ``own_floorplan_targets.tcl``
     - 35% of the level's cells
   * - partition utilization
     - ``own_floorplan_targets.tcl``
     - 58%, within a point
   * - channels
     - ``own_floorplan_targets.tcl``
     - 10 um between neighbouring partitions
   * - IR drop over both levels
     - ``own_ir_sum.tcl``
     - 3% on each rail
   * - control outputs after reset
     - ``own_reset_tb.sv``
     - no unknown ``ing_ready``, ``reg_ack`` or ``phy_dataK[1:0]``
   * - scan shift
     - ``own_scan_chains.tcl``, ``own_scan_flush_tb.sv``
     - every flop on one chain, each chain's length and inversion as
       traced

Notes on each check:

* Flat timing reads the top's constraints of each mode as the command
  does. The FIFO crossings between ``core_clk`` and each PHY clock lie
  inside the partitions, where the top's constraints do not reach, so the
  check bounds them again as the partition's constraints do (one
  ``core_clk`` period, no hold check). It also fails when a loaded net has no parasitics or a partition has no
  timed register, so that a black box cannot pass. Tie cells and unloaded
  outputs carry no parasitics and are left out.
* Clock insertion is the propagated arrival at each sink with the timing
  derates removed, so it is the tree's own delay at that corner. Skew is
  the spread of insertion over every sink of the clock, top and partitions
  together. The banks' ``rclk`` and ``wclk`` pins count as sinks.
* The clock-slew check records each ``set_max_transition -clock_path`` as
  the constraints are read and walks each such clock from its port through
  buffers, gates, muxes and the partitions' pins to the register and bank
  clock pins. Our constraints set no such limit today, and the check then
  passes with a note.
* Hold buffers are classed by ``flow/scripts/hold_report.tcl`` (partition
  ports, macro pins, shift-mode domain boundaries, other). The check holds
  their total to the budget.
* Taps count toward utilization but not toward the SLVT share. Fillers and
  decaps count toward neither.
* Each level's own IR-drop share (1.0% in a partition, 2.0% at the top)
  is judged by its sign-off run. A partition cell sees both drops, so our
  check adds the two levels' figures for each rail.
* The reset run starts every register unknown, holds each reset for its
  minimum length of 16 cycles of its own clock, and then watches the
  control outputs for 64 ``reg_clk`` cycles with every other input at 0
  and ``pcs_readyK`` high. It runs on the flat netlist with the kit's cell
  models. The kit has models for RVT cells only, so the LVT and SLVT cells
  take the same models under their own names.
* The scan check first traces each chain from ``scan_in`` through
  buffers, inverters and scan inputs to ``scan_out``, counting inversions,
  since ``SDFH`` drives ``QN`` only. It then shifts 256 random bits
  through all 21 chains at once from an unknown start (``test_mode`` and
  ``scan_en`` at 1, ``scan_clk`` running) and finds the delay and polarity
  at which each pattern comes back.

Bad cases
---------

``make own-check-cases`` runs each check on a case in ``tests/cases`` and
requires it to fail with the message that the case is made for.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - failure seen
   * - ``own_flat_timing_late.tcl``
     - setup uncertainty of half the ``core_clk`` period
     - setup at slow in func misses at 25,300 endpoints, against 3
       without the case
   * - ``own_clock_tree_late.tcl``
     - ``core_clk`` 300 ps late at its port
     - ``core_clk`` insertion 775 ps, against 475 ps
   * - ``own_clock_slew_tight.tcl``
     - a 10 ps limit on ``core_clk`` paths
     - 37,968 tree pins over the limit
   * - ``own_hold_every_cell.tcl``
     - every cell taken for a hold buffer
     - 100% of the partition's area
   * - ``own_floorplan_slvt.tcl``
     - every other cell swapped to SLVT
     - SLVT cells 50.7% of the partition's cells
   * - ``own_floorplan_wide_channel.tcl``
     - the eastern partition moved 12 um east
     - a channel of 17 um
   * - ``own_ir_partition.json``, ``own_ir_top.json``
     - 1.4% and 1.8% on ``VDD``
     - 3.2% over both levels
   * - ``own_reset_unknown_phy.v``
     - a partition whose sync header register has no reset
     - ``phy_data0`` sync header unknown after reset
   * - ``own_scan_stuck_phy.v``
     - a partition flop on a chain with its scan enable tied low
     - the partitions' core-side chains (5, 7 and so on to 19) do not
       shift

These failures were seen on the routed partition with its extracted
parasitics and on the top after its clock tree, with parasitics estimated
from placement.
