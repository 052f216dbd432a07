First placement
===============

Both levels were placed from the first synthesis (RTL at commit 27346b0):
the partition at DEPTH 16, then the top on the partition's LEF and
per-corner timing views written from the placed partition. Timing is at the
slow corner with the functional constraints, 5% derates, 3% setup
uncertainty, ideal clocks and wires estimated from placement.

Outlines
--------

The partition came out at 33.696 x 62.100 um from 990 um2 of cells with
their scan twins. The row of eight partitions with 5 um channels makes the
top 315.8 um wide. At 3:1 the strip above the partitions would be 40 um
high, and the top's 9,440 um2 of cells with scan and 1,873 um2 of banks
filled it at 114%, so global placement stopped. The strip now grows until
the top's cells fill 60% of it: 61.6 um, and an outline of 315.8 x 126.9
um (2.49:1).

Setup repair at placement
-------------------------

The first top placement had only the flow's repair of slew and load. Its
worst paths:

.. code-block:: text

   core_clk   setup worst   -240.7 ps  TNS   -31031.1 ps  failing   538
   -240.7  23  u_config.select_word[2]/QN  u_config.access_rdata[14]/D
   -187.8  19  u_queue.above_watermark[30]/QN  g_lane[6].u_ingress.write_payload[9]/D

The first path spends 400 ps buffering ``select_word`` to its 47 loads
before its 16 logic cells; the second carries client 30's watermark from
the queue state in the middle of the strip to lane 6's ingress. A setup
repair after detailed placement now runs in both levels' flows, so that
what stays failing at placement is for the RTL to shorten.

.. list-table::
   :header-rows: 1

   * - level
     - core_clk worst
     - TNS
     - cells
     - std-cell area (um2)
     - SLVT
   * - ``fra_phy``
     - +75.1 ps
     - 0
     - 5,665
     - 1,038.5
     - 0.0%
   * - ``fra_top``, before
     - -240.7 ps
     - -31.0 ns
     - 74,979
     - 10,694.0
     - 8.6%
   * - ``fra_top``, after
     - +35.1 ps
     - 0
     - 76,007
     - 10,840.4
     - 8.7%

Both levels meet the target of -47 ps at placement. The worst paths left
have 20 to 28 cells and run into the queue's lookup and read addresses:

.. code-block:: text

   35.1  22  u_config.g_client[17].u_region.value[9]/QN  u_queue.lookup_address[22]/D
   41.7  20  u_demand.demand_client[26]/QN  u_demand.conflict[5]/D
   42.1  19  u_demand.token_client[1]/QN  u_queue.read_address[19]/D

In the partition the worst path is the overhead CRC (14 cells, +75.1 ps);
the core-side output ports leave 76 to 88 ps inside their quarter of the
period.

The placement check passed on both levels: utilization 55.8% in the
partition and 53.5% in the top's rows, pins on their edges, banks R0
above their partitions, no cell within 2 um of a macro, and chains of
1,635 and 95 flops in the partition and 2,975, 2,975, 2,975, 2,972 and 88
in the top.

Not checked: timing after the clock tree, hold, routing and congestion
beyond the placer's overflow of 0.10. The top's figures rest on the
partition's abstract and the banks' typical-only view, so they are
estimates.

Rerun on later RTL
------------------

On the RTL at commit c768e94 the partition was unchanged (5,665 cells,
+75.1 ps). The top synthesized to 60,612 cells and placed at 75,236, in an
outline of 315.8 x 126.4 um, with its worst core_clk path at +32.6 ps:

.. code-block:: text

   32.6  20  u_config.g_client[18].u_region.value[9]/QN  u_queue.lookup_address[46]/D
   34.8  23  u_demand.demand_client[1]/QN  u_demand.step_table[30]/D
