Dearborn-FRA design plan
========================

Dearborn-FRA is the transmit FlexE shim and client rate adapter of one
400G FlexE group. Up to 32 clients arrive from the switch core as 64b/66b
blocks on eight ingress lanes, wait in client queues in eight SRAM banks,
and leave as one block per PHY cycle on eight 50G PHY outputs. It is built
in ASAP7 with a 1.0625 GHz core clock (0.94118 ns). The ports, registers
and rules that can be seen from outside are in the Interface
specification. This document is the plan behind them: levels, pipeline,
sizes, clocks, floorplan and budgets.

Levels
------

The design has two levels.

* ``fra_top`` holds the shared logic and all eight banks, 74,328 cells
  after synthesis.
* ``fra_phy`` is one partition per PHY, hardened once and placed eight
  times as ``u_phy0`` to ``u_phy7``, 6,307 cells each after synthesis.

The partition contains the calendar sequencer with its A and B tables,
the overhead generator with its CRC-16, idle and fault substitution, the
in-order merge, and the elastic FIFO into its PHY clock. The top contains
the register port, the configuration, the ingress lanes with deletion,
the client queues, the credit unit and the slot crossbar.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - work
   * - fra_top
     - ``fra_reg_if``
     - register port on ``reg_clk``, handshake into ``core_clk``
   * - fra_top
     - ``fra_config``
     - client table, global registers and counters, configuration bus to
       the partitions
   * - fra_top
     - ``fra_ingress`` (x8)
     - skid buffer, client lookup, lane checks
   * - fra_top
     - ``fra_delete`` (x8)
     - ordered-set-aware deletion
   * - fra_top
     - ``fra_last_sequence``
     - last sequence ordered set queued for each client
   * - fra_top
     - ``fra_queue``
     - per-client pointers and counts, bank writes and reads, flag flops
   * - fra_top
     - ``fra_bank`` (x8)
     - one ``fakeregfile_64x64`` with a clock gate on each port
   * - fra_top
     - ``fra_credit``
     - 32 sigma-delta credits with A and B increments
   * - fra_top
     - ``fra_xbar``
     - slot crossbar from 8 bank read ports to 8 block lanes
   * - fra_phy
     - ``fra_calendar``
     - A and B tables, slot sequencer, table switch
   * - fra_phy
     - ``fra_overhead``
     - overhead blocks and their CRC-16
   * - fra_phy
     - ``fra_subst``
     - idle and error substitution, in-order merge
   * - fra_phy
     - ``fra_efifo``
     - elastic FIFO from ``core_clk`` into ``phy_clk``
   * - fra_phy
     - ``fra_phy_out``
     - PHY-side read, fault substitution, output register
   * - both
     - ``fra_clock_gate``, ``fra_clock_mux``, ``fra_sync``
     - clock gate, scan clock mux and synchronizer wrappers

Data flow decisions
-------------------

* A client's slots lie on one PHY, so a client is at most 50G. The PHY
  clocks drift against each other, and a client spread over two PHYs
  could not be put back in order at the far end.
* Ingress lane L carries the clients of PHY L, and bank L holds their
  queues. Each bank then has one writer and one reader, and in a correct
  configuration no bank is read twice in a cycle.
* The pool holds 512 blocks for 80 slots of 5G, 6.4 blocks a slot and
  exactly one bank of 64 per PHY.
* Each bank word holds one block payload. Three flags per word sit in
  flops beside the bank: the control flag (the sync header), the boundary
  flag and the end flag. The end flag lets the queue count terminate
  blocks, which the start rule needs.
* The read path has no arbitration, so the top answers each partition's
  demands in order. The partition pairs each answer with its oldest open
  top slot, and its own overhead and idle slots wait in slot order, so
  the FIFO order is the calendar order whatever the top's latency.
* A queue word is released to the writer only at the edge where its read
  samples the macro. A word is never read and written in one cycle.
* A packet does not start from a queue that could run dry inside it. The
  start level holds a start block until enough of the packet, or its
  end, is queued.
* Deletion judges a repeated sequence ordered set against the last block
  queued for the same client, because other clients' blocks may come
  between two copies on a lane. The check is made at the skid buffer's
  pop, a cycle before the write. When the write stage holds a block of
  the same client, that block is the one compared. Otherwise
  ``fra_last_sequence`` gives it, a table of 32 entries with a valid bit
  and the 52 bits that vary in a sequence ordered set. An entry is
  written from whichever lane queues its client and is cleared while the
  client is disabled, so a client enabled afresh queues its first copy.
  The table costs 32 x 53 flops, the merge of the eight lanes' writes and
  one 32-way read in each lane. It adds about 14,000 cells to the top
  after synthesis (74,328 cells, against 60,267 for release 1.2's patched
  RTL).

Slot pipeline
-------------

Cycles are core cycles from the cycle in which a slot starts.

.. list-table::
   :header-rows: 1

   * - cycle
     - level
     - work
   * - 0
     - fra_phy
     - the sequencer reserves a FIFO entry, picks the slot and registers
       the demand
   * - 1
     - fra_top
     - demand register in partition K's column
   * - 2
     - fra_top
     - client and bank conflict check, masked demand registered
   * - 3
     - fra_top
     - credit step and queue check, read address registered and driven
       to the bank
   * - 4
     - fra_top
     - the macro samples the address at the end of the cycle
   * - 5
     - fra_top
     - read data, 0.227 ns after the edge, registered beside the bank
       with its control flag
   * - 6
     - fra_top
     - crossbar bus and 8:1 select, lane register in column K
   * - 7
     - fra_phy
     - block input register
   * - 8
     - fra_phy
     - in-order merge and FIFO write

The partition's ports are registered on both sides, so the conflict check
cannot sit between the port and the top's demand register. It takes a
stage of its own, and the pipeline is 9 cycles against the bound of 10.
A further transport register, if the read data cannot cross the strip in
cycle 6, makes it 10.

The credit step is a one-cycle loop on each client's own registered
credit and head state. A client belongs to one partition, and a partition
makes at most one demand a cycle, so a client's demands come at most once
a cycle. Each client has its own step logic, selected by a one-hot hit
from cycle 2, so no 32-way selection sits inside the loop.

Rates and FIFO depth
--------------------

Each PHY takes one block every 1.28 ns, so the group takes 6.25
Gblocks/s, or 5.88 blocks per core cycle. A partition needs one block
every 1.36 core cycles, and its pipeline accepts one every cycle.

The FIFO must cover the round trip from the read of an entry to its
refill.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - read pointer into ``core_clk``, one missed edge and two stages
     - 2.82 ns
   * - slot pipeline, 9 cycles
     - 8.47 ns
   * - write pointer register
     - 0.94 ns
   * - write pointer into ``phy_clk``, one missed edge and two stages
     - 3.84 ns
   * - total
     - 16.07 ns, 12.6 PHY cycles

The refilled entry is readable at PHY edge 13, or 14 with a 10-cycle
pipeline, so the depth must be at least 14. We take ``DEPTH`` = 16,
within the accepted 12 to 24, because a power of two keeps the pointers a
plain reflected Gray code. The sequencer keeps the FIFO full, so each
entry beyond the round trip would add a PHY cycle of latency and about
175 cells.

The FIFO also takes a depth that is not a power of two. Its pointers then
step through ``2 * DEPTH`` codes taken evenly about the middle of the
next larger reflected Gray code, so that the wrap changes one bit too.

Memories
--------

Each bank is a ``fakeregfile_64x64``: 64 words of 64 bits, one write port
on ``wclk`` and one read port on ``rclk``, 8.36 x 28 um, with every pin on
M4 on its west edge. Both clocks are the core clock, each through a clock
gate of its own beside the bank, which passes an edge only when that
port's enable is high (see Bank clock gating). The read is registered
inside the macro, and data follows the clock edge by 0.227 ns in its
Liberty view. The kit's Verilog model has other pin names than
the abstract, so ``fra_bank`` is simulated with our own model. The
Liberty view is typical only, so it carries a 10% derate, and figures
that rest on it are estimates.

Bank clock gating
~~~~~~~~~~~~~~~~~

A bank's clock pins cost 1.345 pJ on each rising and each falling edge in
its Liberty view, whether the port is used in that cycle or not. Clocked
on every edge, the 16 pins take 45.7 mW at 1.0625 GHz, and release 1.0's
sign-off power run gave them 45.8 mW of the top's 100.87 mW. A bank reads
and writes in only a quarter of the workload's cycles on average, so each
port has its own ``fra_clock_gate`` in ``fra_bank``: ``u_read_gate`` on
``rclk`` and ``u_write_gate`` on ``wclk``.

* The gate's enable is the net on the macro's own enable pin. The ICG's
  latch is open while the clock is low and closes at the rising edge, so
  it passes exactly the edge at which the macro samples that enable.
* ``read_enable`` is a register in ``fra_queue``, set a cycle ahead of the
  read. ``write_enable`` is decoded in the cycle of the write. The
  latch is closed while the clock is high, and the gated clock stays low
  while it is open, so neither can pass a glitch. The write enable must
  now also meet the gate's setup at the gate's clock pin, which is
  earlier than the macro's pin by the gate's own delay.
* ``ren_in`` and ``wen_in`` stay connected. A macro edge with its enable
  low changes nothing, so a held port keeps its read data and contents
  as a free-running one would. In shift ``scan_en`` opens both gates and
  the enables keep their role.

``make formal-bank`` proves this equivalence on a gated bank against a
bank clocked on every edge (``formal/bank_clock``), and runs the bad
cases that must fail it.

We count the enables with ``make bank-rates``, which runs the bench's
``test=workload,phy_clocks=8`` under a probe. Over its 13,962 core
cycles bank 0 reads in 38.3% and writes in 38.2% of cycles, and bank 7 in
11.3% and 11.2%. All banks together read in 27,776 and write in 27,688
bank-cycles, 24.9% and 24.8% of the 111,696. A gated pin toggles only in
those cycles, 24.8% of the pin-cycles, so the pins should take about
11.4 mW instead of 45.8 mW, a saving of about 34.4 mW. Each gate costs
1 to 2 fJ a cycle in its typical Liberty view (below 0.1 mW for all
16), so the top's workload power should fall from 100.87 mW to about
66.5 mW, inside the 75 mW target. This is an estimate from the bank's
typical Liberty view and the release run's figures. The sign-off power
run needs a layout with the gates, and has not been run.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - hold, setup uncertainty
     - drives
   * - ``core_clk``
     - 0.94118 ns
     - 8 ps, 28.24 ps
     - the top, the core side of every partition, the banks
   * - ``phy_clk0`` to ``phy_clk7``
     - 1.27987 ns at +100 ppm
     - 8 ps, 38.4 ps
     - the PHY side of partition K
   * - ``reg_clk``
     - 4.0 ns
     - 8 ps, 120 ps
     - the register port front end
   * - ``scan_clk``
     - 10 ns
     - 8 ps, 300 ps
     - every flop in shift

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1). A ``fra_clock_mux`` at each clock
root selects the test clock in shift: ``scan_clk`` at the top's
``core_clk`` and ``reg_clk`` roots, and the partition's own ``core_clk``
pin, which receives the top's muxed clock, at each partition's
``phy_clk`` root.

Setup is timed at SS (0.63 V, 100 C) with 5% on-chip variation, and hold
at SS, TT and FF.

The layout flow times the two modes as scenes of their own at SS and FF,
each from its mode's constraints with that mode's case analysis, through
placement, the clock-tree stage and every repair. The generated
``scan_clk`` at each partition's ``phy_clk`` pin exists in the shift scene
only, so in the func scene ``phy_clkK`` reaches the pin and the flow repairs
the ``pcs_readyK`` hold itself. Capture, with ``test_mode`` at 1 and
``scan_en`` at 0, is not one of the specification's modes, so it has no
scene of its own and is not timed in the flow or at sign-off. Its hold on
the ``scan_clk`` tree is therefore unchecked.

Crossings are the register handshake between ``reg_clk`` and
``core_clk`` (address and data held stable), the FIFO's Gray pointers and
reset-status flags between ``core_clk`` and each ``phy_clk`` (storage read
as qualified data), and the resets. Every synchronizer is a ``fra_sync``.
Each crossing path is bounded by a maximum delay of one period of the
faster clock.

Resets
------

Resets are asynchronous at the pins and active low. Each level
synchronizes each reset in every domain that uses it, and every flop has
a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
The Interface specification gives what each reset alone does and its
minimum length.

``core_rst_n`` enters at the north centre and reaches the top's own
synchronizer and the ``core_rst_n`` pin of every partition, up to 270 um
away. Its net is built as a tree before the clock tree, by script: a
buffer beside the pin, a drop to the middle of the strip's south edge,
and a chain of buffers east and west along that edge with one above each
partition pin. Repair leaves these nets alone. Each ``phy_rst_nK`` enters
on the south edge directly below partition K and needs no tree.

The bound on a reset path replaces the clock's requirement, since the
pin is asynchronous. Every first synchronizer stage must see the pin's
change within one ``core_clk`` period (941 ps), counted from the clock's
edge at the pin, with clock latency ignored at both ends. The period is
split like the partition's core-side ports.

.. list-table::
   :header-rows: 1

   * - path
     - func
     - shift
   * - top port to a partition's ``core_rst_n`` pin
     - 706 ps (75%)
     - 5.5 ns
   * - partition pin to its synchronizer's first stage
     - 235 ps (25%)
     - 2.5 ns
   * - top port to the top's own synchronizers
     - 941 ps
     - 8.0 ns

In shift the test controller drives the resets like the scan inputs, on
``scan_clk`` with the scan ports' budget of 2.0 ns, and holds them between
patterns. The 10 ns scan period is split as in func, 75% to the top's net
and 25% to the partition, and the 2.0 ns comes out of the top's share. Hold is not checked on reset paths in either mode; the
synchronizers take it.

Scan
----

Scan is muxed-D with full scan. Chains never cross a functional clock
domain, so no lockup latches are needed, and every chain starts and ends
at a port of its level. Clock gates are ``fra_clock_gate`` around the
ASAP7 ICG, with the test enable on ``scan_en``. We gate the FIFO entries
six at a time, each calendar table, the client-table and configuration
registers, the credits, the counters, the ingress buffers, the flag rows
sixteen words at a time, and each bank port. Each gated clock costs
simulation time, so the FIFO and calendar gates are grouped; the kit's
flops have no enable, so a finer gate saves a hold multiplexer on every
flop behind it. In shift every gate is open, so the bank ports see each
``scan_clk`` edge as they did before their gates were added.

Floorplan
---------

The die is a rectangle of about 3:1. The eight partitions lie in one row
along the south edge, and the top's logic and banks in a strip north of
them. The strip is laid out in columns that follow the data. Column L
holds lane L's ingress pins, its deletion unit, bank L, and the crossbar
select and lane register of partition L, directly above partition L. Each
bank's pin edge faces its column's logic. The client table and credit
unit sit in the middle columns, and the register front end at the north
centre by its pins. The crossbar buses (8 x 65 bits) run east and west
across the strip.

Synthesis gives the sizes below.

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - flops
     - cell area
   * - ``fra_phy`` (``DEPTH`` 16)
     - 6,307
     - 1,732
     - 991.5 um2
   * - ``fra_top``
     - 74,328
     - 13,729
     - 10,690.0 um2

The top's size comes from its per-client state: 32 clients with their
table rows, credits, pointers, counts, three 16-bit counters and last
sequence ordered set each, and the flag flops beside the banks.

The outline is fixed at RTL freeze within 59,500 um2 for the top and
3,100 um2 for a partition, and its aspect is about 3:1, since that is the
slot that the chip keeps for the block. The row of partitions sets the
width. A 3:1 outline of 59,500 um2 is 422.5 um wide, and less the top's
side margins of 5.4 um and seven channels of 5 um it leaves 47.09 um for
each partition. Inside its 1.08 um inset that is a core of 104 sites
(44.928 um). The partition is as high as its cells need at 58%, with
each register counted at its scan twin and 10% added for the tree and
repair. The top is as high as 3:1 allows within its area, in whole rows,
and the strip takes what the row leaves. The strip must hold the banks
and the top's cells at 60%, counted with scan twins and 70% for the tree
and repair, or the die grows taller.

.. list-table::
   :header-rows: 1

   * - figure
     - at freeze
     - now
   * - partition die
     - 43.2 x 71.3 um
     - 47.1 x 49.7 um (core 44.9 x 47.5 um at 58%)
   * - row width, 8 partitions, 7 channels of 5 um, 5.4 um margins
     - 391.8 um
     - 422.5 um, rounded up to 422.9 um, a multiple of 0.432 um
   * - die
     - 391.8 x 151.2 um, 2.59:1
     - 422.9 x 140.4 um, 3.01:1, 59,379 um2
   * - strip above the row
     - 73.4 um
     - 84.2 um, 35,420 um2 of core
   * - banks (8.36 x 28 um)
     - one per column, pin edge west
     - unchanged

The top's cells, counted with scan twins and 70% for the tree and
repair, fill 38.3% of the strip with the banks. Each column is 52.1 um wide instead
of 48.2, so the bank and a lane's deletion unit
and crossbar select leave more room beside each other, and the crossbar
buses cross 422 um of strip instead of 392. The read address and read
data each cross at most about 420 um in their cycle. The 9-cycle pipeline
has no transport register, and the 10-cycle bound leaves room for one.
The middle columns, where every lane's demand and crossbar bus meet, are
the congestion risk, and the strip is 84.2 um high there against
73.4 um at freeze.

The configuration read return also crosses the strip, from each column's
capture of its partition's answer to the register front end at the north
centre. It has a register stage of its own after the select over the
columns. Without it, the layout that kept a third of the M7 tracks for
the chip missed setup at SS by 138 ps on this return. A register access
to a partition therefore takes one core cycle more, which the register
handshake absorbs.

Partitions route M1 to M5 and have their power pins on M5. The top
routes M1 to M7 with a third of the M7 tracks held back for the chip's
port-to-port routes, and carries power on M8 and M9.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
   * - fra_top
     - north, above column L
     - ``ing_valid[L]``, ``ing_client`` and ``ing_data`` of lane L,
       ``ing_ready[L]``
   * - fra_top
     - north centre
     - register port, ``core_clk``, ``reg_clk``, resets
   * - fra_top
     - north, west end
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - fra_top
     - south, below partition K
     - ``phy_dataK``, ``pcs_readyK``, ``phy_clkK``, ``phy_rst_nK``
   * - fra_phy
     - north, west end
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - fra_phy
     - north
     - ``cfg_``, then ``core_clk`` and ``core_rst_n`` at the centre, then
       ``dmd_``, ``part_ready`` and ``blk_``
   * - fra_phy
     - south
     - ``phy_data``, ``pcs_ready``, ``phy_clk``, ``phy_rst_n``

Clock trees
-----------

``core_clk`` enters at the north centre. A trunk along the strip feeds
the eight partition ``core_clk`` pins, the top's registers and the banks.
We budget 220 ps inside a partition and 330 ps from the pin to a
partition pin, so a partition flop sees at most about 550 ps against the
limit of 595 ps. The top's registers and the banks' clock pins are
balanced to the partitions' flops within 100 ps across the hierarchy,
measured flat. The top's port-facing registers (demand, lane and
configuration registers in each column) are clocked from the branch that
feeds that partition's ``core_clk`` pin, so that they sit within about
10 ps of the partition's port registers.

Inside the partition, the core-side input registers hang on an early
branch of their own, a trunk buffer from the root buffer's net and one
buffer for each group of at most 12 registers, sized at SS so that each
group's earliest register takes its edge 41 ps before the mean. The
routed stage reads the offsets again on extracted parasitics and brings
any group that comes more than 44 ps early back inside the 47 ps window.
The output registers stay on the tree, where output hold is met.

Each ``phy_clkK`` enters at the south edge below partition K and feeds
that partition alone, within 350 ps of insertion and 80 ps of skew.

Each bank takes its clocks through its read and write gates, which stand
beside the bank's clock pins as ``ICGx5`` cells, since the smallest gate
drives the bank's 25 fF pin some 190 ps late at SS. Both gates hang on one
clock buffer, which is taken off the register tree before the tree is
built and joined to it afterwards at the point where the bank takes its
edge about 25 ps ahead of the registers that launch its write data, at SS
on estimates. On extracted parasitics after routing, delay buffers ahead of
the gates then bring it to about 10 ps ahead of those registers. The bank's
50 ps input hold then needs few buffers, and the skew across the hierarchy
stays under 100 ps. Extraction in the flow uses the same via resistances
as sign-off, because without them the router's figures put the leaves up
to 170 ps early.

The ingress ports' data counts from the mean arrival with a minimum delay
of 0, and at FF it reached each lane's entry registers 37 ps before their
edge, which cost 3,480 hold buffers in release 1.0. Once the tree stands,
each lane's first and second entry gates are moved to a point of the tree
where their registers take their edge 38 ps ahead of the mean at SS. That
is inside the 47 ps that the specification allows registers on port paths,
and above the earliest sink that the 100 ps skew allows. The point is found
by query, up or down the gate's own path, with the tap buffer's size as
the last trim.

In shift ``scan_clk`` reaches the register-port flops through the
``reg_clk`` mux and the core_clk flops that they feed through the
``core_clk`` mux. The clock-tree stage and the routed stage each compare
the two groups' mean arrivals in the shift scene at SS and add delay
buffers ahead of the ``reg_clk`` mux's ``scan_clk`` input while the
register-port flops come more than 6 ps early. Matching the functional
trees' difference instead would move the hold onto the paths back into
``reg_clk``.

``scan_en`` and ``test_mode`` are constant in both timing modes, so the
repairs leave their nets alone. They get a buffer tree after placement,
with each level's partition pins on a chain of their own, and the buffers
are kept from later repairs.

In shift mode both sides of a partition run on ``scan_clk``, and the
FIFO pointers and flush flags cross between them, so both must see the
same edge. The top's root mux drives ``scan_clk`` down each partition's
``core_clk`` pin in test mode, and the partition's PHY mux takes its test
clock from that pin, so the split lies inside the partition and its own
timing covers it. A separate path from the ``scan_clk`` port would leave
some 400 ps unshared at SS, whose 5% derates alone are 40 ps. The
partition therefore has no ``scan_clk`` pin. At the top, the partition's
timing view shows its PHY side at its ``phy_clk`` pin, so in shift the
constraints carry ``scan_clk`` there from the ``core_clk`` pin as a
generated clock.

Port budgets
------------

Port delays count from the mean clock arrival at the level's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``ing_*`` in
     - 420 ps after the edge
   * - ``ing_ready`` out
     - 400 ps before the edge
   * - register port
     - 2.0 ns each way on ``reg_clk``
   * - ``phy_dataK`` out, ``pcs_readyK`` in
     - 450 ps and 510 ps on ``phy_clkK``
   * - scan ports in shift
     - 2.0 ns each way
   * - partition core-side ports
     - 25% of the period inside the partition, 235 ps
   * - resets
     - see Resets

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads
10 fF. The partition's core-side ports are flop to flop with only buffers
between, so 235 ps covers the clock-to-output or the input buffering and
setup inside the partition, and the rest of the period is the top's.

Hold
----

Hold buffers may take 8% of the standard-cell area at each level. We
expect them at the partition ports, where the two sides' insertion
differs, at the bank inputs, which need hold at every corner, and at the
domain boundaries in shift mode. Every hold buffer is reported by cause
in these three classes and "other". The partition's hold margin at its
core-side ports covers the residual skew to the top's port registers and
the 4 to 6 ps by which flat timing is worse than the partition alone. The
top does not fix partition-port hold that the partition's own margin
should have covered.

Release 1.1 meets each class at its cause, in the clock plan (see Clock
trees). The partition's core-side inputs and the top's ingress entry
registers take their edge early, inside the port window. The banks take
theirs about 10 ps ahead of the registers that write them, and the
register port's flops in shift about when the core_clk flops that they
feed do. The margins and uncertainties stay as they were.

Power and IR drop
-----------------

The IR-drop limit of 3% is shared as 1.0% inside a partition and 2.0% at
the top, since the drops add. The top is fed at bump points on M9 every
50 um on each rail, and each bank counts 2.0 mW.

The top's workload power must be 75 mW or less. Release 1.0 gave
100.87 mW, and the bank clock gates should bring it to about 66.5 mW
(see Bank clock gating).

Release 1.2 ECO
---------------

Release 1.2 adds ``rpf`` to ``OH_ID`` and the ``REVISION`` register (see
the interface specification, Register port). It took the change as a
functional ECO on the 1.1 routed databases of both levels, so the 1.1 RTL,
scripts and sign-off configurations stayed as they were. The RTL and
bench change is a patch in ``eco/`` that make applies to a copy in the
build folder, and synthesis of the patched copy is only the reference for
equivalence. From release 1.3 ``rpf`` and ``REVISION`` are in the RTL and
both levels are laid out again, so the ECO below describes release 1.2
alone.

The netlist patch is written by hand from the RTL change, because the
patched synthesis would bring about a hundred new XOR2 cells into the CRC
and replace the old cones.

- Partition: a capture register for ``cfg_wdata[16]`` beside the other
  capture registers, ``rpf`` behind the ``OH_ID`` clock gate with its
  reset term, and one NOR2 that gives ``rpf`` with the overhead
  generator's reset copy. That term loads ``fixed_payload_ahead[24]``,
  which 1.1 tied to 0, and enters each of the nine CRC registers that
  payload bit 24 reaches (mask 0x3B5A) through one XOR2 on its D input.
  Because the CRC is linear, this adds exactly ``rpf``'s share of the CRC.
  Taking ``rpf`` with the reset keeps the CRC registers at 0 in the first
  cycle of a core reset, when ``rpf`` itself has not yet cleared. The
  read-back is one AND2 of ``rpf`` with the ``OH_ID`` read select that
  bits 15:8 already use, into ``cfg_rdata[16]``, which 1.1 also tied to 0.
- Top: ``select_revision`` decodes 0x0002 from the same upper-bit terms as
  ``select_id`` and ``select_scratch``, and while the access is decoded one
  NOR2 and one OR2 per set bit add bits 8 and 1 to ``access_rdata``.

The ECO stage holds every start cell in place. A patch cell starts at the
mean position of the cells that it connects to, leaving out clock and
reset nets, and is legalized into the nearest free sites. Each new
register starts beside a register of its own clock and goes into the
scan chain just ahead of it. Global routing runs incrementally, only the
nets whose pins changed lose their wires, and detailed routing wires them
again. Setup and hold are then repaired on the touched nets and the patch
cells alone, by buffers and sizing. Where a start register's path is too
long for the gate in front of it, cells of that path take the SLVT twin of
their master, which has the same footprint, so nothing moves. The stage
stops if a start cell moved, the cell count exceeds the goal (60 in the
partition, 100 at the top), timing fails or routing leaves a violation,
and fill and the final steps follow as in 1.1.

The partition is done first. Its 1.2 views (LEF, Liberty at SS, TT and FF,
netlist, SPEF) go to a views folder of their own, which the top's ECO and
the top's 1.2 sign-off read. The 1.1 views folder and the top's flow stamp
never see them, so the 1.1 top is neither retimed with 1.2 arcs nor
rebuilt. Before the ECO, the final DEFs of the 1.1 build are compared with
those of the 1.1 release run.
