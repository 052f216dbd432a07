Top supply grid, hold and bank clocks
=====================================

After the whole sign-off run, the top was laid out again from the
floorplan with a new supply grid and the bank clocks fed later, and the
routed repair was given more rounds. The final layout, DEF and GDS are
those of this run (``make top-gds``). We checked it with two partial
sign-off runs, ``--only slack,electrical,clocks`` and
``--only ir,grid,drc``. The first had not finished its clocks check when
this record was written.

Supply grid
-----------

The bumps now feed the grid as the chip's supply plan has them: one bump
every 50 um on each rail, each feeding the M9 strap under its centre at a
single point. The old sources, five points along the strap under each pad,
had hidden how thin M9 is. Fed at one point a bump, the old grid dropped
8.1% on VDD and 6.7% on VSS.

Most of that drop was in the upper mesh. M8 and M9 straps of one net lay
25 to 27 um apart, so each bump's 6 mA spread through a sheet of some
6 ohm a square. M8 also met only those M6 straps that lay under it, which
also left the full-width M7 bars of the drc miss. The new grid is built
as follows:

* An M8 pair (1.2 um, 1.0 um apart) lies in every gap between two M6
  pairs, so each net has an M8 strap every 5.4 um.
* M8 joins the M5 straps where they cross, by stacks three cuts tall.
  Their M6 pads are 0.21 um tall and their M7 pads one track wide, so no
  M7 bar is left.
* M9 straps are 2.0 um wide, each net every 6 um.
* Each bank has M5 straps of its own every 0.384 um, which meet all of its
  M4 rails and are stacked up to each M8 strap above it. A bank draws
  about 10 mW in its own 8 x 28 um.
* The partitions' M5 supply pins are stacked up to M8 too. Before, they
  were fed only along the M6 straps from the strip.

We tried the grids on the placed database with the sign-off's solver,
resistances and instance power of the whole run:

.. list-table::
   :header-rows: 1

   * - grid, one point a bump
     - VDD
     - VSS
   * - old grid
     - 8.05%
     - 6.69%
   * - M8 pitch 10.8 um, M5 to M8 stacks
     - 6.41%
     - 5.4%
   * - M8 every M6 gap, M9 pitch 6 um, bank straps
     - 2.37%
     - 2.18%
   * - and partitions stacked to M8
     - 2.22%
     - 1.45%
   * - and M9 2.0 um wide (final)
     - 1.86%
     - 1.28%

With 1.6 um M8 straps, the VSS strap of each pair lay 0.26 um from the next
M6 pair, and the grid generator left out its stacks in the strip without a
warning. The 1.2 um straps do not have this problem.

Clocks and repair
-----------------

Each bank's clock buffer is now fed from the tree level about 40 ps
(estimated) ahead of its nearest register, in place of 90 ps. The routed
repair has four rounds in place of two, with a hold margin of 10 ps.
By the router's own timing it ended at +0.6 ps setup and +10.3 ps hold.

Arrivals at the slow corner on sign-off's parasitics
(``make clock-top`` with the run's SPEF):

.. code-block:: text

   group                       sinks earliest     mean   latest
   bank pins                      16    404.1    481.7    521.1
   partition flops (view)          8    488.0    497.7    514.3
   registers, trunk            11640    475.0    500.3    527.2
   flat: 404.1 to 527.2 ps, spread 123.1 ps

Five banks now take their edge 15 to 20 ps after the registers (514 to
521 ps), and banks 1, 4 and 7 70 to 95 ps before them (404 to 434 ps). The
tree's levels lie about 80 ps apart, so a level alone cannot place a bank
40 ps ahead. A chain of two or three small buffers ahead of the buffers of
banks 1, 4 and 7 would bring them to about 470 ps. We tried this in the
ECO. After the insertion the incremental route took longer than the time
left, so we stopped it and kept the layout above.

Results
-------

.. code-block:: text

   FAIL  slack       35 of 39 items passed
         fail setup/shift/SS: -0.046906 ns, core_rst_n to u_phy6/core_rst_n; 2 of 26666 endpoints
   FAIL  electrical  12 of 13 items passed
         fail port_buffers: ing_valid[2] meets logic with no buffer
   PASS  grid        7 of 7 items passed
   ir    drop/VDD 1.89% and drop/VSS 1.53% (at most 2), both met
   drc   no marker beyond the classes that stock blocks break, M7.W.2 included

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - this run
   * - IR drop VDD, VSS (one point a bump)
     - 5.76%, 9.60% (8.05%, 6.69%)
     - 1.89%, 1.53%
   * - drc, M7.W.2 markers
     - 10
     - 0 (128 of 640 windows)
   * - hold, worst (func FF)
     - -33.2 ps, 43 to 56 endpoints
     - +5.2 ps
   * - setup, func SS, worst of all clocks
     - -4.4 ps
     - +9.6 ps
   * - setup, shift SS
     - met
     - -46.9 ps, 2 endpoints
   * - core_clk flat spread, slow
     - 177.4 ps
     - 123.1 ps

The setup miss in shift is the reset port's max delay to the partitions'
``core_rst_n`` pins. Its input delay counts from a gated register's clock
pin, at 692 ps, which leaves the net 345 ps of the 941 ps limit. The
routed repair strung six buffers along the 370 um net to mend slew and
length, and they take 392 ps. The ``ing_valid[2]`` port has no input buffer
after the repair, which we have not traced yet. Neither miss was mended
here.
