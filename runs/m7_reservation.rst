M7 tracks for the chip
======================

The specification keeps a third of the M7 tracks over the block for the
chip's port-to-port routes. Until now the top only gave the global router
half of M7's capacity, which holds no track: the detailed router may use
any of them, and the abstract obstructs M7 over the whole outline.

Attempt
-------

A hook before global routing placed routing blockages on M7 over the full
height, in the gaps between the supply stacks, whose pads reach M7 above
every M5 strap pair, 5.4 um apart. Over the banks the stacks leave no gap.
The first try placed the stripes in the floorplan, ahead of the supply
grid, and the grid generator then found no way up from three partitions'
M5 pins (PDN-0233). Placed after the grid, with the stripes widened in
0.2 um steps until they took a third of the width, the hook held 73
stripes of up to 2.2 um, 36.0% of the width. The views' abstract wrote the
M7 obstruction as the outline less the stripes, and a project check
(``checks/own_m7_stripes.py``, ``make own-m7``) found no M7 wire or via
pad of the top in them.

.. code-block:: text

   M7 stripes: 73 stripes of up to 2.2 um kept for the chip, 36.0% of the width
   fail setup/func/SS: -0.13803 ns (at least 0), u_config.select_partition[6]$_DFF_P_/QN
        to u_config.access_rdata[9]$_DFFE_PP_/D; 267 of 26666 endpoints miss, by 7.481 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - M7 open, half its capacity held
     - stripes on 36% of M7
   * - setup slack, func, SS (sign-off, slack only)
     - +36.6 ps
     - -138.0 ps, 267 endpoints
   * - hold slack (sign-off)
     - +4.4 ps
     - +5.7 ps
   * - M7 stripes free of the top's wiring (own check)
     - none kept
     - 36.0% of the width, clean

The failing paths are the configuration read path and others with long
nets, each strung with several repair buffers whose wires run at slews of
0.15 ns. The routed repair did not win them back. With a third of M7 gone,
the router's vertical tracks above M5 were too few for the nets that cross
the strip and the row.

Outcome
-------

The stripes were taken out again, and the layout keeps M7 open to the
top's router. The own check stays, and fails on the layout without
stripes; the item is listed in the pending list. A second attempt would
plan the stripes together with the long nets (their layers, and the
partition and bank pin plans) rather than add them at global routing.
