Release 1.2
===========

Release 1.2 adds the remote PHY fault ``rpf`` to ``OH_ID[K]`` (bit 16) and
to each OVERHEAD payload (bit 24, under the CRC), and the read-only
``REVISION`` register at 0x0002 (Interface specification, Release 1.2). It
is taken as a functional ECO on the routed databases of release 1.1, so
that the 1.1 RTL, scripts and configurations stay as they are and
``f0359c4`` still builds 1.1 (design plan, Release 1.2 ECO).

Release run
-----------

From a fresh clone of ``bc8a032`` with an empty build folder, ``make
signoff SIGNOFF_ARGS="--record -j 8" THREADS=8`` built both levels of 1.1
from their sources, found their final DEFs equal to those of the 1.1
release run, header aside (``make rpf-start-check``)::

   PASS: build/flow/fra_phy/results/asap7/fra_phy/base/6_final.def equals the 1.1 release's
   PASS: build/flow/fra_top/results/asap7/fra_top/eco/6_final.def equals the 1.1 release's

It then synthesized the patched RTL as the reference, applied the ECO to
the partition, wrote its 1.2 views, ran the sign-off command with
``--record`` on ``fra_phy_rpf``, applied the ECO to the top with those
views, ran it on ``fra_top_rpf``, and then the own checks on the ECO
layouts (``make rpf-own-checks``, every one PASS), their hold report
(``runs/hold_buffers_1_2.rst``) and the new paths' slack (``make
rpf-paths``). It ended without a failed step.

.. code-block:: text

   SIGNOFF PASS fra_phy_rpf: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: bench_group_blocks_per_us=6250 synth_cells=8354 die_area_um2=3076.7 core_area_um2=2838.6 cell_area_um2=1611.7 wire_length_um=58718 power_mw=2.2733 period_ns=0.94118 setup_slack_ns=0.023726 hold_slack_ns=0.000862 timed_endpoints=9334 exceptions=23 excepted_endpoints=742 max_delays_ns=5.6765
   SIGNOFF PASS fra_top_rpf: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: bench_group_blocks_per_us=6250 synth_cells=60267 die_area_um2=59379 core_area_um2=58167 cell_area_um2=11142 wire_length_um=9.8131e+05 power_mw=66.752 period_ns=0.94118 setup_slack_ns=0.018126 hold_slack_ns=0.004747 timed_endpoints=54696 exceptions=20 excepted_endpoints=3952 max_delays_ns=17.147

In the same build, ``make release RELEASE_ARGS="-j 8"`` then ran the
sign-off command with ``--release`` on ``fra_phy_rpf`` and then on
``fra_top_rpf``, each with its own output folder:

.. code-block:: text

   SIGNOFF PASS fra_phy_rpf: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS fra_top_rpf: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed
   PASS  record       16 of 16 items passed

Release 1.2 is signed off at commit ``bc8a032``.

The ECO layouts of this run are the same, line for line apart from the
header, as those of the working build in which the stage was developed,
which started from the 1.1 release's databases at the same thread count.
CI (``.ci/run``, ``make ci THREADS=8``, with an empty ``HOME``) passed on a
fresh clone of ``bc8a032``: 8 passed, 0 failed, in 14 min 36 s beside the
release run.

What the ECO did
----------------

Figures from the ``frozen`` check of each level's recorded run (start:
the level's 1.1 final DEF).

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - cells removed
     - cells resized
     - cells moved
     - nets routed again
     - goal
   * - ``fra_phy``
     - 23
     - 2
     - 1
     - 0
     - 47
     - at most 60 added, none moved
   * - ``fra_top``
     - 8
     - 0
     - 12
     - 0
     - 75
     - at most 100 added, none moved

The partition's 23 cells are the 16 of the patch (the capture register
``cfg_wdata_in[16]``, its input buffer, ``rpf`` and its reset term, the
payload term, nine XOR2 on the CRC registers' D inputs, and the read-back
inverter and AND2), three hold buffers and two setup buffers from the
repair, and two hold buffers that the stage put in front of
``u_subst.answer_valid`` and the new capture register (below). The two
cells removed are the tie cells that held ``fixed_payload_ahead[24]`` and
``cfg_rdata[16]`` at 0 in 1.1; both registers now load ``rpf`` terms. One
cell was resized: an XOR2 on the CRC register's own path took its SLVT
twin. The top's 8 cells are the 6 of the patch and two setup buffers; 12
of its cells on the answer path took their SLVT twins.

The hold report (``runs/hold_buffers_1_2.rst``) and the own hold-budget
check count only cells named hold and a number, so they leave out the
stage's two pads, ``rpf_eco_hold_0`` and ``rpf_eco_hold_1``: the partition
has 176 hold buffers where both give 174 (0.88%).

The frozen check's lines:

.. code-block:: text

   fra_phy_rpf                                   fra_top_rpf
   pass ports: 0 changes                         pass ports: 0 changes
   pass pins: 0 changes                          pass pins: 0 changes
   pass pin_order: 0 changes                     pass pin_order: 0 changes
   pass outline: 0 changes                       pass outline: 0 changes
   pass placement: 0 changes                     pass placement: 0 changes
   pass clock_tree: 0 changes                    pass clock_tree: 0 changes
   pass listed: 0 frozen.except names that       pass listed: 0 frozen.except names that
     match no change                               match no change
   note: placement: frozen.except allows 2       note: clock_tree: frozen.except allows 1
     changes                                       changes
   note: clock_tree: frozen.except allows 2
     changes

New paths
---------

Worst setup and hold slack of the paths that start at, end at or pass
through a new cell, from ``make rpf-paths`` on the recorded runs' netlists
and parasitics (``build/rpf/paths.txt``):

.. code-block:: text

   level    corner mode   setup ps worst setup endpoint                     endpoints  hold ps worst hold endpoint                      endpoints
   fra_phy  SS     func       23.8 cfg_wdata_in[16]$_DFF_P_/D                      18     42.5 u_subst.answer_valid$_DFF_P_/D                  18
   fra_phy  SS     shift    1689.0 cfg_wdata_in[16]$_DFF_P_/D                      18     68.9 cfg_wdata_in[15]$_DFF_P_/SI                     16
   fra_phy  TT     func       79.2 cfg_wdata_in[16]$_DFF_P_/D                      18     22.0 u_subst.answer_valid$_DFF_P_/D                  18
   fra_phy  TT     shift    1783.5 cfg_wdata_in[16]$_DFF_P_/D                      18     43.5 cfg_wdata_in[15]$_DFF_P_/SI                     16
   fra_phy  FF     func      109.6 cfg_wdata_in[16]$_DFF_P_/D                      18     10.5 u_subst.answer_valid$_DFF_P_/D                  18
   fra_phy  FF     shift    1836.5 cfg_wdata_in[16]$_DFF_P_/D                      18     26.3 cfg_wdata_in[15]$_DFF_P_/SI                     16
   fra_top  SS     func       22.5 u_config.access_rdata[8]$_DFFE_PP_/D             5     68.1 u_config.select_revision$_DFF_P_/SI              5
   fra_top  SS     shift    8809.6 u_config.access_rdata[8]$_DFFE_PP_/D             5     68.1 u_config.select_revision$_DFF_P_/SI              5
   fra_top  TT     func      277.0 u_config.access_rdata[8]$_DFFE_PP_/D             5     41.8 u_config.select_revision$_DFF_P_/SI              5
   fra_top  TT     shift    9064.1 u_config.access_rdata[8]$_DFFE_PP_/D             5     41.8 u_config.select_revision$_DFF_P_/SI              5
   fra_top  FF     func      416.3 u_config.access_rdata[8]$_DFFE_PP_/D             5     24.3 u_config.select_revision$_DFF_P_/SI              5
   fra_top  FF     shift    9203.3 u_config.access_rdata[8]$_DFFE_PP_/D             5     24.3 u_config.select_revision$_DFF_P_/SI              5

1.1 against 1.2
---------------

Both columns are from the release runs: 1.1 at ``f0359c4`` and 1.2 at
``bc8a032``. Own checks are marked.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - Setup at SS, top and partition
     - +15.7, +26.9 ps
     - +18.1, +23.7 ps
   * - Hold, top and partition
     - +5.1, +1.0 ps
     - +4.7, +0.9 ps
   * - Flat timing, worst setup and hold (own)
     - +15.4, +4.8 ps
     - +17.6, +4.8 ps
   * - core_clk insertion, worst at SS (own)
     - 460.1 ps
     - 460.1 ps
   * - core_clk skew at SS, TT, FF (own)
     - 76.3, 60.1, 50.0 ps
     - 76.3, 60.0, 49.9 ps
   * - phy_clk insertion at SS, skew (own)
     - 101.0 to 110.1 ps, 8.8 ps
     - 101.0 to 110.1 ps, 8.8 ps
   * - Top power, partitions counted
     - 66.73 mW
     - 66.75 mW
   * - Partition power
     - 2.271 mW
     - 2.273 mW
   * - Cell area, top and partition
     - 11,141.3, 1,608.7 um2
     - 11,142.3, 1,611.7 um2
   * - Hold buffers, top and partition (own)
     - 2,456 (1.80%), 171 (0.86%)
     - 2,456 (1.80%), 174 (0.88%) as counted, 176 with the ECO's two pads
   * - SLVT share, partition and top (own)
     - 0.6%, 9.1%
     - 0.7%, 9.1%
   * - Static IR drop, top VSS and VDD, partition, summed VDD and VSS
     - 1.05%, 0.99%, 0.20%, 1.180%, 1.253%
     - 1.050%, 0.989%, 0.202%, 1.180%, 1.253%
   * - Partition utilization (own)
     - 57.3%
     - 57.4%
   * - Cells after synthesis, partition and top
     - 8,357, 59,876
     - 8,354, 60,267 (the patched RTL's reference netlist, whose cells the ECO does not use)
   * - Cells of all levels
     - 126,634
     - 127,013
   * - Mutants caught, partition and top (all, control)
     - 28/30 20/20, 28/30 18/20
     - 28/30 20/20, 28/30 18/20, the same survivors

The partition's worst setup path is now the new one, ``cfg_wdata[16]`` to
its capture register, at +23.7 ps against the port budget; 1.1's worst,
``blk_data[34]`` to ``u_subst.answer_data[34]``, keeps its +26.9 ps. Its
worst hold is ``cfg_addr[5]`` to ``cfg_addr_in[5]`` at FF, +0.9 ps, where
1.1's worst was ``blk_valid`` to ``u_subst.answer_valid`` at +1.0 ps, the
register that the ECO padded. At the top, 1.1's worst setup path,
``u_queue.tail[5]`` to a bank group's clock gate at +15.7 ps, no longer
leads, and the worst is ``u_demand.step_table[24]`` to
``u_queue.avail[173]`` at +18.1 ps. We did not trace which of the ECO's
changes moved the former.

What failed on the way
----------------------

These runs were made in a working build on the 1.1 release's databases,
before the release run.

- The partition's first routed patch missed setup by 33.2 ps, from
  ``u_calendar.overhead_index[2]`` to ``u_overhead.crc_fixed_ahead[9]``,
  where the new XOR2 took 45.2 ps on a path that had 12 ps. The repair
  rounds, which may size only the new cells and buffer only the touched
  nets, took it to -4.1 to -5.5 ps. The cells of that path then took the
  SLVT twins of their masters where it helped most; one swap (an XOR2 of
  the CRC cone, +25 ps) gave +20.0 ps.
- Hold missed by 12.8 ps at FF on the new input path, ``cfg_wdata[16]`` to
  its capture register, which the repair met with hold buffers as 1.1 has
  on the other bits.
- The capture register was first created as ``cfg_wdata_in[16]$_DFF_P_``,
  unescaped, where synthesis names its neighbours ``cfg_wdata_in\[15\]``.
  The DEF then read it as a bus bit, and sign-off's extraction left the
  five nets on its pins without parasitics (``parasitics`` failed, and
  ``power`` and ``ir`` stopped on "instance ... not found"). It now takes
  the escaped name.
- The first full partition sign-off then failed one item:
  ``hold/func/FF: -0.001062 ns, blk_valid to u_subst.answer_valid``. The
  capture register had joined the early clock branch of its neighbours,
  whose buffer (``clkbuf_early_4``, BUFx2) now drove 12 sinks and reached
  them later. Repairing hold to a 2 to 3 ps margin on every register of
  a touched clock net put 25 hold buffers on 15 registers (43 cells added,
  hold buffers 0.98% of the cell area against the 1.0% target), because
  the repair times on global-route estimates. The stage now gives one
  buffer to each such register whose hold slack on the extracted wires is
  under 2 ps, which took two.
- The frozen check failed on the two retired tie cells until the
  configuration named them.
- At the top, the routed patch missed setup by 43.8 ps from
  ``u_config.select_client[8]`` to ``u_config.access_rdata[8]``, where the
  new OR2 took 46.5 ps on a path with 2.7 ps. The repair rounds reached
  -23.2 ps; SLVT swaps on that path gave +0.6 ps, and, taken on to a 5 ps
  margin, +5.1 ps in the flow's timing.
- A working top sign-off on these layouts passed every check it reached
  except ``power`` and ``ir``, which need the partition's recorded report,
  and was stopped during ``mutants`` to free the machine for the release
  run; the bench's own runs of mutants on the patched RTL are in the
  release run below.
