Bump pattern of the top
=======================

A clean sign-off of dd5c670 failed the top's static drop on ``VSS``:

.. code-block:: text

   fail drop/VSS: 2.1157 % (at most 2), 14.8 mV at u_queue.g_bank[7].u_bank.u_macro (410.908, 105.456)

The bump points of that configuration left the east end without a ``VSS``
feed. ``VDD`` had a column at x = 411 um, but the last ``VSS`` column was
at x = 378 um, so bank 7 drew its current over 35 um of M9 and M8. The
``VSS`` rows also sat at 37.5, 87.5 and 137.5 um on a 140.4 um die, with
no row near the south edge.

The pattern is now planned from the die by ``flow/scripts/bumps_top.tcl``
and written into the sign-off configuration by ``make bumps``. Each rail
keeps its 50 um grid, but the two rails share nine columns, centred on the
die, and alternate by row 25 um apart. Both ends and the whole height then
have bumps of each rail, 27 on each. ``make signoff`` checks that the
configuration holds the pattern of the die it signs off (a stale copy
fails with ``the bumps in signoff/fra_top.toml are not those of the die``).

The straps and via stacks into the banks' supply pins were read in the
grid script. Each bank's M4 rails are crossed by its own M5 straps every
0.384 um, stacked to every M6 and M8 strap above the bank, so the drop at
a bank is set by its distance to the bumps and not by its own stack.

Both figures are from ``signoff run signoff/fra_top.toml --only ir`` on
the same routed top of the release run (a56c77d), with the old and the new
points.

.. list-table::
   :header-rows: 1

   * - rail
     - old points (24 ``VSS``, 27 ``VDD``)
     - new points (27 and 27)
   * - ``VSS``
     - 2.116%, 14.8 mV at bank 7
     - 1.372%, 9.6 mV at bank 4
   * - ``VDD``
     - 1.269%, 8.9 mV at bank 1
     - 1.287%, 9.0 mV at bank 3

The maps show the worst drop at each cell pin, ``VDD`` above and ``VSS``
below, from blue at 0 to red at 14 mV (the top's 2.0% share), with the
bumps as black squares. They are drawn by ``flow/scripts/ir_map.py``
(``make ir-map``) from the two runs' voltage files.

.. image:: ir_map_before.png

.. image:: ir_map_after.png

The release run of 5dce4f4, on its own layout with these points, read
1.358% on ``VSS`` (9.5 mV at bank 4) and 1.281% on ``VDD`` (9.0 mV at
bank 3), with the partitions' 0.129% on top of that, 1.49% summed
(``make own-ir``). Its map, drawn the same way:

.. image:: ir_map_top.png

The release run of release 1.1 (f0359c4), with the same points and the
bank port clock gates, read 1.050% on ``VSS`` (7.35 mV) and 0.989% on
``VDD`` (6.92 mV), both at the same ``core_clk`` buffer near the middle of
the die (210.0, 95.0 um), with the partitions' 0.202% and 0.192% on top of
that, 1.25% summed (``make own-ir``). The gated banks no longer set the
worst drop. Its map, drawn the same way:

.. code-block:: text

   pass drop/VDD: 0.98857 % (at most 2), 6.92 mV at clkbuf_2_0__f__013339_ (210.006, 95.31)
   pass drop/VSS: 1.0504 % (at most 2), 7.35 mV at clkbuf_2_0__f__013339_ (210.006, 95.04)

.. image:: ir_map_top_1_1.png
