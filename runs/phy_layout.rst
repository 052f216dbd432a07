Partition layout at depth 24
============================

The partition was taken from synthesis at ``DEPTH`` 24 (RTL at commit
502677b) through placement, clock tree, global and detailed routing, the
ECO step, fill and GDS with ``make phy-gds``, and its slow, typical and
fast views were written from the final database. Timing below is from the
flow's constraints in both modes at the slow and fast corners, unless
marked as sign-off's.

Outline
-------

Synthesis gave 6,453 cells and 1,135 um2, or 1,303 um2 with the scan
flops. At 58% with 10% for the tree and repair, the core is 2,470 um2. The
trial's partition was 1.9 times as high as wide, so the row of eight was
narrow and the top's strip had to grow to hold its cells, which left the
outline at 2.5:1. We now make the partition 1.7 times as high as wide:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - now
   * - partition die (um)
     - 33.696 x 62.100 (depth 16)
     - 40.608 x 66.960
   * - row of eight with 5 um channels (um)
     - 315.8
     - 371.1
   * - strip needed at 60%, 9,387 um2 of top cells (um)
     - 61.0
     - 51.7
   * - outline (um)
     - 315.8 x 126.4, 2.50:1
     - 371.1 x 124.2, 2.99:1 (estimate)

The strip at 3:1 is 54.5 um high and the top's cells need 51.7 um of it,
so the top can grow by about 5% before the outline leaves 3:1. The top's
figures are an estimate from its last placement, not a run on the new
views. Core-side pins stay on the north edge and PHY pins on the south.

Hold
----

The clock-tree trial spent 8.3% of the cell area on hold buffers, 956 of
them on scan links, because the 20 ps margin for the core-side ports was
given to every endpoint. The margin now sits in the constraints as
minimum port delays of -20 ps on the core-side ports, and repair adds
none of its own. After the tree, each chain is ordered again by clock
leaf: the flops of one leaf follow each other, and leaves come in falling
order of arrival, so that where a link passes from one leaf to the next,
its capturing flop is clocked at most 4 ps after the launching one.

The first run with these changes still showed -140 ps of hold at the core
ports during repair. Reading the constraints a second time after the tree
had replaced only the maximum port delays, and the minimum delay from
before the tree, without its reference pin, stayed beside the new one.
The post-tree step now clears the port delays first.

.. code-block:: text

   fra_phy hold buffers, against 1429.1 um2 of standard cells
   cause                      buffers   area um2    share
   partition_ports                355      30.52    2.14%
   macro_pins                       0       0.00    0.00%
   shift_domain_boundaries          0       0.00    0.00%
   other                           20       1.46    0.10%
   total                                   31.97    2.24% of the 8.00% budget
   25 of the buffers feed a scan input

The tree builder's figures at the slow corner: ``core_clk`` 195 to 205 ps
of insertion with 9.8 ps of skew (budget about 220 ps), ``phy_clk`` 112 to
114 ps with 1.4 ps (limits 350 and 80 ps). ``scan_en`` is driven through
142 buffers to its 2,341 pins, with at most 44 loads a net.

Routing
-------

The first detailed route ended with 12 markers, all at the north pins:
end-of-line and minimum-area faults on short M4 jogs between pins two
tracks apart. With three tracks it ends with none. Global routing had no
overflow.

The ECO step reads extracted timing on the routed database and repairs
only where it fails. On the layout before the last constraint change it
found hold at -0.2 ps, added 7 buffers and routed 162 nets again, to
+4.3 ps with no marker. On the final layout it found setup at +7.4 ps and
hold at +6.0 ps and had nothing to do.

.. list-table::
   :header-rows: 1

   * - stage
     - setup worst (ps)
     - TNS (ps)
     - hold worst (ps)
     - parasitics
   * - placement
     - +75.7 (core_clk)
     - 0
     - -0.7 (ideal clock)
     - placement
   * - clock tree
     - +0.2
     - 0
     - +4.3
     - placement
   * - global route
     - -1.5
     - -2.5
     - +2.5
     - global route
   * - detailed route
     - +7.4
     - 0
     - +6.0
     - extracted
   * - sign-off
     - +2.3
     - 0
     - +2.7
     - extracted, every mode and corner

Sign-off
--------

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  structure    5 of 6 items passed
         fail unread_input: 18 unread inputs not listed under [[allow]]
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 1601 crossings with no [[crossing]] entry
   ERROR bench        error run: Vbench_fra_tb__0.cpp: '__Vfork_1__sync' was not declared

The first whole run also listed the PHY chain's last flop as a crossing:
the chain ended on ``u_phy_reset_sync.stage[0]``, because the test for a
synchronizer stage did not allow for the escaped brackets in the
database's names, and ``scan_out[1]`` was bounded on ``core_clk`` in
functional mode. Both are mended. The misses that remain are in
``signoff/pending``. The testbench does not compile in the simulator, so
bench, coverage, mutants, gatesim, power and IR drop did not run.

Not checked: flat timing with the top, the top on the new views, and a
scan shift simulation.
