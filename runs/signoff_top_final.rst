Top sign-off on the new supply grid
===================================

The whole run (``signoff run signoff/fra_top.toml --record``) took 37
minutes on the final layout of the top grid and hold record: the netlist
of commit 598fc7e, 391.8 x 151.2 um, the partition of its signed-off run
merged, the new M8 and M9 grid fed at 24 bumps a rail, four rounds of
routed hold repair and the earlier bank clock buffers.

.. code-block:: text

   PASS  bench        23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    9 of 9 items passed
   PASS  ir           2 of 2 items passed      VDD 1.89 %, VSS 1.53 % (at most 2)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   OPEN  slack        35 of 36 items passed
         fail setup/shift/SS: -0.046906 ns, core_rst_n to u_phy6/core_rst_n; 2 endpoints
   OPEN  electrical   12 of 13 items passed
         fail port_buffers: ing_valid[2] meets logic with no buffer between
   FAIL  record       0 of 1 items passed
         fail pending/run: nothing fails under the pending row fra_top:record:run
   figures: power_mw=100.77 setup_slack_ns=-0.046906 hold_slack_ns=0.005198
   SIGNOFF FAIL fra_top: 27 passed; failed: record; open: slack, electrical

The one failure is the pending row for the record, which this run itself
made stale by recording; the row was removed, so the verdict on the same
layout is OPEN. The project's own checks over both levels, including the
IR sum (2.06% VDD, 1.69% VSS against 3%), are in the own checks record.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (signoff_top)
     - this run
   * - setup slack, worst
     - -4.4 ps func
     - -46.9 ps shift, func met
   * - hold slack, worst
     - -33.2 ps
     - +5.2 ps
   * - IR drop VDD, VSS
     - 5.76 %, 9.60 %
     - 1.89 %, 1.53 %
   * - DRC markers judged
     - 10 (M7.W.2)
     - 0
   * - crossings, mutants
     - failed
     - passed
   * - power
     - 100.1 mW
     - 100.8 mW
