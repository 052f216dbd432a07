Top sign-off, whole run
=======================

The whole run (``signoff run signoff/fra_top.toml``) took 40 minutes on
the final layout of the routing record: the netlist of commit 598fc7e,
391.8 x 151.2 um, the partition's GDS of its 03:03 build merged, and the
ECO without the clock pin moves.

.. image:: fra_top_final.png

The verdict is ``SIGNOFF FAIL fra_top``: 23 checks passed, and mutants,
crossings, ir, drc, slack, levels and record failed. Each miss stands in
signoff/pending. Clocks, sdc, constrained, exceptions and goals passed.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 178 s
   PASS  electrical   13 of 13 items passed, 614 s
   FAIL  slack        31 of 36 items passed, 629 s
   PASS  lvs          7 of 7 items passed, 693 s
   PASS  routing      5 of 5 items passed, 868 s
   PASS  power        12 of 12 items passed, 1245 s
   FAIL  ir           0 of 2 items passed, 1391 s
   FAIL  drc          3 of 4 items passed, 1602 s

.. code-block:: text

   fail setup/func/SS: -0.004388 ns, u_demand.demand_client[0] to u_demand.step_table[0]; 2 of 26666 endpoints
   fail hold/func/SS: -0.033165 ns, ing_data[155] to g_lane[2].u_ingress.second_data[23]; 43 of 26578 endpoints
   fail hold/shift/FF: -0.000368 ns, one scan link; 1 of 26007 endpoints
   fail drop/VDD: 5.756 % (at most 2), 40.3 mV at u_queue.g_bank[7]
   fail drop/VSS: 9.5966 % (at most 2), 67.2 mV at u_queue.g_bank[7]
   fail rule/M7.W.2: 10 of 'Max. horizontal width of M7 : 640nm'

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (synthesis, placed)
     - 59,881, 78,080
   * - standard-cell area
     - 10,963 um2, 64.8% utilization with macros
   * - setup and hold slack
     - -4.4 ps, -33.2 ps
   * - core_clk skew (own registers), latency
     - 111 ps, 466 ps mean at SS
   * - power, of which banks
     - 100.1 mW, 81.6 mW
   * - wire length, of which M7
     - 825 mm, 45.6 mm (5.5%)
   * - IR drop, VDD and VSS
     - 5.8% and 9.6% (VSS 5.5% with the final outline's bumps)

Causes and next changes:

* IR drop. M6 and M8 both run east to west, and the grid joins them only
  where an M8 strap lies on an M6 strap, every fifth M6 pitch. The strip's
  current then runs up to 13 um on the thin M5 straps, and the drop is
  25 to 40 mV across the whole strip, not at one spot. The same stacked
  vias leave a full-width M7 bar along each M8 strap, which is the drc
  miss, and these bars cut the vertical M7 tracks every 27 um. The grid
  needs its M8 joined to the M5 straps at their crossings instead, which
  gives small M6 and M7 pads, and a denser M8.
* Hold at the ingress inputs. The port budget counts from the mean clock
  arrival, and the lane registers clock up to 40 ps after it; the routed
  repair ran out of rounds. More rounds, or clocking the first lane
  registers from an earlier leaf, would close it.
* Skew. By sign-off's parasitics the registers and the partitions' flops
  lie within 47 ps; the banks come 35 to 130 ps early (see the routing
  record).

Not run here: the project's own checks, which read the default output
folder, and a run with ``--record``.
