Own checks on the final layouts
===============================

``make own-checks`` ran on the final views of both levels: the partition's
whole run at commit 21a5b95 (SIGNOFF PASS) and the top's whole run of the
top grid and hold record, both from the default sign-off output folders.

.. code-block:: text

   slow func setup: worst -22.3 ps, 2 failing endpoints
        -22.3  core_rst_n -> u_phy7/u_core_reset_sync.stage[0]
   slow shift setup: worst -211.2 ps, 7 failing endpoints
   slow shift hold: worst -53.0 ps, 63 failing endpoints
        -53.0  u_phy0/u_efifo.read_gray[5] -> u_phy0/u_efifo.u_read_gray_sync.stage[0][5]
   typical shift hold: worst -62.9 ps, 64 failing endpoints
   fast shift hold: worst -67.7 ps, 64 failing endpoints
   FAIL: core_clk skew 117.2 ps at slow is over 100 ps
   PASS: fra_phy hold buffers (392) take 1.96% of standard-cell area
   PASS: fra_top hold buffers (8804) take 6.46% of standard-cell area
   PASS: fra_phy floorplan targets
   PASS: fra_top floorplan targets
   PASS: no control output is unknown after reset
   PASS: every chain shifts its pattern through

Flat timing finds what neither level's run shows alone. In functional mode
the ``core_rst_n`` port reaches the reset synchronizers of partitions 6
and 7 over the top's long reset net 22 ps late; its bound counts from the
port, and the partition's share of the net was not budgeted. In shift mode
the same net misses by up to 211 ps. The shift-mode hold misses are at the
synchronizer inputs of every partition's FIFO pointers and flush flags,
where a phy_clk flop launches into a core_clk flop and both run on
scan_clk with unequal latency. This is the shift-mode domain boundary that
the plan names as a hold risk; the partition's own run does not see it
because its views hide the two roots' latencies in shift.

The clock-slew check passed with a note that the constraints set no slew
limit on clock paths. The IR sum is in the top's sign-off record.

Next: budget the reset net across the levels (a pipeline flop per column
or a tighter partition share), and in shift mode either match the
partition's phy_clk root to its core path as the plan says, or give the
synchronizer inputs hold margin in the partition's constraints.
