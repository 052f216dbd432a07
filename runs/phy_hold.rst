Partition hold buffers at the core-side ports
=============================================

At release 1.0 the partition held 370 hold buffers of 31.6 um2, 1.94% of
its 1632.8 um2 of standard cells. Of these, 354 sat on the core-side
ports, and 297 on the inputs alone (``blk_data`` 197, ``cfg_wdata`` 56,
``cfg_addr`` 28, ``blk_kind`` 6, ``cfg_valid`` and ``cfg_write`` 5 each).
The target for release 1.1 is 1.0% at most, with no more cell area and
every other target still met.

Cause
-----

The constraints launch the core-side inputs 20 ps before the mean clock
arrival of the partition's registers, and the tree clocked the capture
registers at that mean like every other register. At FF the data reached
the pins at about 68 ps and the capture registers were clocked at about
101 ps, so each input needed some 35 ps of delay behind its port buffer,
three buffers a bit. The release's report read so::

    blk_data[*] (port)   u_subst.answer_data[*]/D  197  17.6  2 / 9   hold1564 (func)  44, 145 to 191  2, 68 to 101

Fix
---

We keep the 20 ps margin and its reason, and clock the 91 input capture
registers earlier instead. After the tree is built, the post-tree script
finds them from the ports (through the port buffers, and behind a clock
gate it would take the gate) and moves them off their leaves onto a branch
of their own: a trunk buffer from the first tree net that every one of
them shares (``clknet_0_core_clk``, the root buffer's output) and one
buffer for each group of at most 12 registers, split by location. The
buffers are sized at SS, where the offset is about twice that at FF, so
that each group's earliest register comes 41 ps before the mean, with the
clock slew at SS under 60 ps. The clocks check allows 47 ps on port paths.
The placement estimates read these offsets up to 7 ps short of the
extracted ones, so the routed ECO reads them again from extraction and
trims any group past 44 ps to a smaller buffer. The output registers,
such as ``cfg_rdata``'s, stay on the tree. The FF gain is about 22 ps of
the 35, so most inputs still take one or two buffers::

    eco: clkbuf_early_4 from 48.2 to 42.4 ps before the mean, BUFx2_ASAP7_75t_R
    blk_data[*] (port)   u_subst.answer_data[*]/D  88  7.3  2 / 8  hold1368 (func)  29, 144 to 154  2, 68 to 79

Two flow changes came with it. Timing is no longer repaired on global
routes (``SKIP_INCREMENTAL_REPAIR``). In the merged-mode flow that repair
enlarged 52 hold buffers from BUFx2 to BUFx4, on estimates that read the
input hold a few ps short of extraction. Without it the routed ECO found
nothing to repair on the same layout. Each stage now also times func and shift as scenes of
their own (``flow/scripts/mode_scenes.tcl``), and the post-tree repair and
the ECO read both modes again. With the scenes, shift boundaries need no
hold buffers, but the post-tree repair ends some 5 ps above zero hold slack
where the merged flow ended near zero. Two things come with this: a
second buffer on many inputs, and 26 buffers on ``cfg_rdata``'s outputs,
whose output hold keeps 19 ps.

Results
-------

Release figures are from the release run of 5dce4f4
(``runs/hold_buffers.rst``). The new ones are from the layout in
``build/flow/fra_phy`` with the scenes and the ECO trim. Its sign-off is
``build/so-phy``, and its hold report by cause was made with
``flow/scripts/hold_report.tcl`` on that run's parasitics into
``build/hold/fra_phy.rst``. The middle column is an earlier run of the
merged-mode flow, with groups of 24 and no ECO trim. Its sign-off went to
the same folder and has since been overwritten.

.. list-table:: Hold buffers by cause
   :header-rows: 1

   * - cause
     - release
     - merged modes
     - scenes, trimmed
   * - partition ports
     - 354, 30.3 um2
     - 174, 13.6 um2
     - 157, 12.8 um2
   * - shift domain boundaries
     - 14, 1.2 um2
     - 11, 0.9 um2
     - 0
   * - other
     - 2, 0.1 um2
     - 6, 0.4 um2
     - 14, 1.1 um2
   * - total
     - 370, 31.6 um2, 1.94%
     - 191, 14.9 um2, 0.93%
     - 171, 13.9 um2, 0.86%
   * - standard cells
     - 1632.8 um2
     - 1610.9 um2
     - 1608.7 um2

.. list-table:: Port groups, buffers
   :header-rows: 1

   * - group
     - release
     - scenes, trimmed
   * - ``blk_data`` to ``answer_data``
     - 197
     - 88
   * - ``cfg_wdata`` to ``cfg_wdata_in``
     - 56
     - 24
   * - ``cfg_rdata`` outputs, ``cfg_ack``
     - 30
     - 27
   * - ``cfg_addr`` to ``cfg_addr_in``
     - 28
     - 7
   * - ``scan_in``
     - 10
     - 6
   * - ``blk_kind``, ``cfg_valid``, ``cfg_write``
     - 16
     - 2

The reports list the largest groups only, so the rows do not add up to
the class. The 14 buffers of "other" are new. The ``cfg_wdata_in`` registers now
launch about 22 ps earlier at FF, and the configuration registers that
they write (``group_number``, ``phy_number``) need 12 of them.

.. list-table:: Sign-off of the new layout (build/so-phy)
   :header-rows: 1

   * - figure
     - release
     - new
   * - setup, func, SS / TT / FF
     - +2.2 / +73.3 / +104.8 ps
     - +26.9 / +81.8 / +111.1 ps
   * - hold, func, SS / TT / FF
     - +25.5 / +14.6 / +2.3 ps
     - +20.9 / +7.9 / +1.0 ps
   * - setup, shift, SS
     - +1456.7 ps
     - +1468.2 ps
   * - hold, shift, SS / TT / FF
     - +25.5 / +14.6 / +6.4 ps
     - +23.4 / +13.1 / +8.7 ps
   * - core_clk port registers off the mean, SS / TT / FF
     - 7.5 / 4.9 / 3.8 ps
     - 43.1 / 32.8 / 26.6 ps (limit 47.1)
   * - core_clk mean arrival, SS / TT / FF
     - 179.1 / 125.5 / 95.1 ps
     - 180.9 / 127.0 / 96.5 ps
   * - clock skew, clock slew at TT
     - 103.2 ps, 31.1 ps
     - 52.4 ps, 35.3 ps
   * - utilization
     - 58.1%
     - 57.3%

Every check passed but ``record``, which compares the figures with
``runs/signoff.csv``: setup slack is 26.9 ps against the recorded 2.2 ps,
beyond its 18.8 ps tolerance. The record needs a recording run.

Top
---

The views were written again (``make views-phy``, every view check
passed). At the core-side pins the FF view's hold arcs did not fall. They
rose by a few ps, because the inputs now keep less slack over the same
margin. The SS view's setup arcs fell by 25 to 45 ps, because the
inputs carry fewer buffers. Figures are the table entry at the third
slew of each index, worst over rise and fall, in ps.

.. list-table::
   :header-rows: 1

   * - pins
     - FF hold, release
     - FF hold, new
     - SS setup, release
     - SS setup, new
   * - ``blk_data`` (66), worst / mean
     - 52.6 / 45.3
     - 53.1 / 48.2
     - 16.5 / 6.1
     - -9.0 / -23.9
   * - ``cfg_wdata`` (14), worst / mean
     - 45.9 / 44.3
     - 51.7 / 47.8
     - 10.2 / 5.5
     - -13.4 / -20.1
   * - ``cfg_addr`` (6), worst / mean
     - 45.4 / 42.6
     - 52.4 / 51.2
     - 12.3 / 6.5
     - -19.3 / -30.9
   * - ``blk_valid``, ``cfg_valid``, ``cfg_write``
     - 45.8, 40.8, 43.8
     - 54.5, 52.4, 52.2
     - 5.9, 13.5, 0.7
     - -36.1, -34.0, -33.5

Flat timing was run with the release top's netlist and parasitics and the
new partition (``checks/own_flat_timing.tcl`` at FF and SS in func, logs
in ``build/own``). It passed with setup +8.3 ps at SS and hold +7.9 ps at
FF (release +8.3 and +6.7). Across the eight copies, the worst hold slack
at the core-side input pins fell from 66.9 to 62.7 ps on ``blk_data`` and
from 69.1 to 57.0 ps on ``cfg_valid`` at FF. Setup at ``blk_data`` rose
from 22.2 to 43.2 ps at SS. The top's launch registers are clocked well
after the partition's margin assumes, so it needs no hold buffers there.

Open
----

- Synthesis and the flow's first read of the constraints still take
  ``constraints/fra_phy.sdc`` alone, which then holds both modes. Every
  layout stage replaces that with the two scenes. Moving them to
  ``fra_phy_func.sdc``, as the top's were, changes the netlist.
- The extra 5 ps that the post-tree repair keeps with the scenes costs
  about 40 buffers. It was not traced further.
- Hold at FF closes at +1.0 ps in func, on ``blk_valid``.
- The own checks other than flat timing were not run, and the top was
  not built again on the new views.
