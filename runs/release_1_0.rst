Release run
===========

The release run started from a clean clone of commit 5e1a775 with an
empty build folder: ``make signoff SIGNOFF_ARGS=--record THREADS=8``. It
built both levels to GDS and the hand-off views, and signed off the
partition (SIGNOFF PASS, 27 passed, recorded). A separate
``signoff run signoff/fra_phy.toml --release`` on the same layout gave
SIGNOFF PASS with 28 checks passed, the record among them.

The first top run of an earlier clone had failed equivalence, RTL and
structure checks on four partition inputs that the top's scan order had
rewired (``closure_3to1.rst``), and a shift-mode constraint was missing a
port entry. Both were fixed (a2fe15c, cb16cac, a56c77d). In the release
clone, after ``git pull`` to a56c77d, the partition was rebuilt (its DEF,
LEF and Liberty came out byte for byte the same, its GDS file did not),
the top rebuilt (``make top-gds``, ``make views-top``), and
``signoff run signoff/fra_top.toml --record``, ``make own-checks`` and
``make hold-report`` run. This is not one ``make signoff``, and the top's
``--release`` run was not made, because the top did not pass.

.. code-block:: text

   SIGNOFF PASS fra_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fra_phy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   FAIL  sdc          29 of 30 items passed, 2721 s
         fail input_delay/shift: phy_clk0, phy_clk1, phy_clk2 and 5 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
   FAIL  levels       0 of 1 items passed, 0 s
         fail fra_phy: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL fra_top (not signed off): 27 passed; failed: sdc, levels; not applicable: frozen, antenna, rebuilt, faults, record
   own checks failed: own-flat-timing own-m7

.. list-table::
   :header-rows: 1

   * - figure
     - fra_phy
     - fra_top
   * - setup slack, worst (SS, 5% OCV)
     - +2.2 ps
     - +0.8 ps
   * - hold slack, worst
     - +2.3 ps
     - +4.6 ps
   * - static IR drop
     - 0.13%
     - 1.99% (VSS), 1.22% (VDD)
   * - power
     - 2.29 mW
     - 82.6 mW
   * - die
     - 47.1 x 65.3 um, 3,076.7 um2
     - 422.9 x 140.4 um, 59,379 um2, 3.01:1
   * - cells after synthesis
     - 8,357
     - 59,753
   * - mutants caught (all, control)
     - 28/30, 100% of control
     - 28/30, 18/20
   * - bench throughput
     - 6250 blocks/us
     - 6250 blocks/us
   * - DRC, LVS, routing
     - clean
     - clean
   * - hold buffers (own)
     - 370, 1.94%
     - 7,301, 5.15%
   * - core_clk skew across the hierarchy (own)
     - 
     - 73.6, 60.0, 52.2 ps at SS, TT, FF
   * - flat timing (own)
     - 
     - setup -14.2 ps at SS in func at one path; every other mode and corner passes

Open after this run, each in ``signoff/pending``: the top's shift-mode
bound on the idle ``phy_clk`` pins, the levels check on the rebuilt
partition GDS, flat setup at one partition port path, and the chip's M7
tracks. Release 1.0 is therefore not signed off.

After this run the partition's own sign-off was run again on its rebuilt
GDS (SIGNOFF PASS, 28 checks, record included), and the top's constraints
were changed to define ``phy_clkK`` in shift and stop it at the partition
pin (cb8fd71), which CI's early sign-off passes. A whole top run on them
had not ended when this record was written.
