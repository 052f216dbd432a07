Partition sign-off after the gating change
==========================================

The partition was rebuilt with ``make phy-gds`` from the RTL at commit
3e82e3a, where the FIFO entries are gated six at a time and each calendar
table has one gate, and the whole sign-off ran on it
(``signoff run signoff/fra_phy.toml``, output build/so/phy-full2).

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        5 of 5 items passed
   PASS  rtl          5 of 5 items passed
   figures: bench_group_blocks_per_us=6250 synth_cells=8362 die_area_um2=3079.3
            cell_area_um2=1627.1 power_mw=2.3254 setup_slack_ns=0.005093
            hold_slack_ns=0.007479
   ir: drop/VDD 0.171 % (at most 1), drop/VSS 0.158 % (at most 1)

The regrouped gates cost 1,900 cells (6,462 to 8,362) because the kit's
flops have no enable, and bought a faster bench: all runs together went
from 43.6 s to 34.5 s in the simulator with eight PHY clocks.

The verdict was FAIL for two reasons outside the layout. The new bench run
``test=resets,seed=3`` failed, which a later look traced to the reference
model: it matched a sent ordered set with a copy that deletion may drop,
and then expected the queued copy again. The model was corrected and the
run passes. Three pending rows from before the bench compiled were stale,
and were removed. The ``record`` check failed because the figures moved
from the depth-24 layout before the gating change; the next clean run is
recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - before (502677b)
     - now (3e82e3a)
   * - cells after synthesis
     - 6,462
     - 8,362
   * - cell area (um2)
     - 1,429.1
     - 1,627.1
   * - die area (um2)
     - 2,719.1
     - 3,079.3
   * - setup slack (ps)
     - +2.3
     - +5.1
   * - hold slack (ps)
     - +2.7
     - +7.5

Not run in this record: the partition's mutants with the later survivor
tests, and flat timing with the routed top.
