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

Clean run
---------

After the bench model fix (commit 21a5b95) and the removal of the stale
rows, the whole run was repeated with ``--record`` into the default output
folder, on the same layout:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 3 (all): rtl/phy/fra_subst.sv:60: 'open_count != '0' stuck at 1
         note: survivor 17 (all): rtl/phy/fra_calendar.sv:87: u_efifo.running stuck at 1
   SIGNOFF PASS fra_phy: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

The two survivors cannot be shown at the top's ports with legal stimulus.
The first needs an answer with no open slot, which a correct top never
gives; the RTL assertion ``answer_has_open_slot`` covers it. The second
starts slots while the partition is not running, but ``fifo_room`` already
holds them off for every reset length, so the extra slots only rewrite
OVERHEAD index 0 with the same block. A check that client queues do not
drain while a PHY is in reset was added to ``test=resets`` for it, and it
passes on both the design and the mutant.
