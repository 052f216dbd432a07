Interface specification
=======================

Dearborn-FRA takes up to 32 FlexE clients from the switch core as 64b/66b
blocks on eight ingress lanes, queues them in eight SRAM banks, and sends
them as one block per PHY cycle on eight 50G PHY outputs, one per
partition. This document gives everything that can be seen at the ports
and in the registers. It is the reference for the testbench and for the
reference model.

Blocks
------

A block is 66 bits. Bits ``[1:0]`` are the sync header and bits
``[65:2]`` the payload, with payload bit ``i`` at block bit ``i+2``.
Header ``2'b01`` is a data block and ``2'b10`` a control block. For a
control block, payload bits ``[7:0]`` are the block type. The bank holds
the payload, and the control flag beside it records the header.

The design recognises these blocks. A block is classed by its header and
type, and idle and sequence ordered set also by the bits named. Other
payload bits are free.

.. list-table::
   :header-rows: 1

   * - name
     - header
     - payload
     - boundary flag
     - end flag
   * - data
     - 01
     - any
     - 0
     - 0
   * - start
     - 10
     - type 0x78
     - 1
     - 0
   * - terminate
     - 10
     - type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 or 0xFF
     - 0
     - 1
   * - idle
     - 10
     - type 0x1E, all other bits 0
     - 1
     - 1
   * - other 0x1E (error, mixed codes)
     - 10
     - type 0x1E, some other bit set
     - 1
     - 1
   * - ordered set
     - 10
     - type 0x4B
     - 1
     - 1
   * - sequence ordered set
     - 10
     - type 0x4B, O code (payload ``[35:32]``) 0x0
     - 1
     - 1
   * - other control
     - 10
     - any other type
     - 0
     - 0

The boundary flag says that an idle may be placed in front of the block.
The end flag says that an idle may follow it, so a client whose last
queued block has the end flag set is between packets.

The design itself generates four blocks:

.. list-table::
   :header-rows: 1

   * - name
     - 66-bit value
     - use
   * - IDLE
     - ``{56'h0, 8'h1E, 2'b10}``
     - idle insertion, empty slot
   * - ERROR
     - ``{8{7'h1E}}, 8'h1E, 2'b10``
     - underrun, invalid sync header
   * - LOCAL_FAULT
     - ``{32'h0, 8'h01, 16'h0, 8'h4B, 2'b10}``
     - PHY output with no block to send
   * - OVERHEAD
     - see Overhead
     - first block of every 1023 calendar cycles

ERROR is the 0x1E block with all eight 7-bit control codes set to 0x1E
(payload ``[63:8]`` = ``56'h3C78F1E3C78F1E``). LOCAL_FAULT is the sequence
ordered set with data bytes 0x00, 0x00, 0x01, that is payload
``[31:8]`` = ``24'h010000``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 250 MHz
   * - ``phy_clk0`` to ``phy_clk7``
     - in
     - 1
     -
     - PHY clock of partition K, 781.25 MHz +/-100 ppm
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``core_rst_n``, ``reg_rst_n``, ``phy_rst_n0`` to ``phy_rst_n7``
     - in
     - 1
     - async
     - resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode, 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - scan_clk
     - scan chains, see Scan
   * - ``ing_valid``
     - in
     - 8
     - core_clk
     - lane L offers a block
   * - ``ing_client``
     - in
     - 40
     - core_clk
     - client ID of lane L, bits ``[5*L +: 5]``
   * - ``ing_data``
     - in
     - 528
     - core_clk
     - block of lane L, bits ``[66*L +: 66]``
   * - ``ing_ready``
     - out
     - 8
     - core_clk
     - lane L accepts a block
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - reg_clk
     - request, write
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - reg_clk
     - word address, write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg_clk
     - acknowledge, read data
   * - ``phy_data0`` to ``phy_data7``
     - out
     - 66
     - phy_clkK
     - block to the PCS of PHY K
   * - ``pcs_ready0`` to ``pcs_ready7``
     - in
     - 1
     - phy_clkK
     - the PCS takes a block

Ingress lanes
~~~~~~~~~~~~~

Lane L transfers a block at a rising edge of ``core_clk`` where both
``ing_valid[L]`` and ``ing_ready[L]`` are high. ``ing_ready`` is
registered and does not depend on ``ing_valid`` in the same cycle. It is
low while the core domain is in reset. The lane has a two-entry skid
buffer, so ``ing_ready`` falls at most two cycles after the lane's write
stage stops.

Lane L carries only clients whose ``lane`` field is L. A block is queued
only if its client is enabled with ``lane`` L both when the block leaves
the skid buffer and in the cycle of its queue write. Any other block is
accepted and discarded, and ``LANE_DISCARD[L]`` counts it, whatever its
header. A block with header ``2'b00`` or ``2'b11`` for a client of the
lane is replaced by ERROR, and ``LANE_HDRERR[L]`` counts it when that
ERROR is written to the queue. The ERROR is queued with its boundary flag
clear and the end flag equal to the client's current state, so it leaves
the client inside or between packets as it was.

Blocks of one client leave in the order in which they arrived, less the
blocks that the deletion unit drops, with idles and ERROR blocks added as
the credit rules below say.

Deletion
~~~~~~~~

The deletion unit of lane L looks at each accepted block before it is
queued. Let ``avail`` be the client's count of queued blocks that no slot
has yet taken. When ``avail`` is greater than the client's ``hwm``, the
unit drops the block if it is

* an idle (the IDLE value exactly), or
* a sequence ordered set equal in all 66 bits to the last block queued
  for the same client, whatever the lane queued for other clients in
  between.

The check is made when the block leaves the lane's skid buffer, a cycle
before its queue write at the earliest. It uses a registered flag,
``avail > hwm``, that misses exactly the client's queue writes and sends
in the cycle of the check and the cycle before it. Up to two more deletable
blocks than the rule alone allows can therefore be queued above ``hwm``,
which the sizing rule below counts, and a deletable block can be dropped
although ``avail`` has just fallen to ``hwm`` or below.

Data, start, terminate and every other block are never dropped. A lone
ordered set is never dropped, because the first copy of a run is always
queued. A client that is enabled afresh has no last block, so its first
sequence ordered set is queued. ``DELETE`` of the client counts each
dropped block.

Queues
~~~~~~

Each client has a queue region of ``size`` words from word ``base`` of
bank ``lane``. Software keeps the regions of one bank apart, with
``base + size`` at most 64. The design does not check this.

A block is written at the client's tail. When the region is full, the
lane's write stage holds the block, the skid buffer fills, ``ing_ready[L]``
falls, and ``STALL`` of the client counts each held cycle. A word becomes
free when the read of it takes place, so reads in flight still count as
full.

A block written in core cycle n can be taken by a slot whose credit step
is in cycle n+1 or later.

Bank clocks
~~~~~~~~~~~

A bank's read port and write port each take a ``core_clk`` edge only in a
cycle in which they read or write, through a clock gate of their own. A
port without an edge keeps its read data and contents as it would at an
edge with its enable low, so the queues behave as with free-running bank
clocks, and the read data after a cycle with no read is the word last
read. While ``scan_en`` is high both gates of every bank are open.

Pacing rule
~~~~~~~~~~~

One client stalled on a full queue stalls its whole lane. The switch core
must therefore pace each client. The guaranteed drain rate of a client
with ``n`` slots in the active table is

``r = n / 10 * 781.25e6 * (1 - 100e-6) * 10230 / 10231 * (1 - g) * inc / ONE``

blocks per second, where ``g`` is the share of PHY cycles that the PCS
holds ``pcs_ready`` low. The PCS spreads its gaps as alignment-marker gaps
are spread, so that over any interval of length ``t`` they take at most
``g * t`` plus one gap, which ``B`` covers. Over any interval of length
``t`` the switch core may send at most ``r * t + B`` blocks of the client
that are not deletable (idles and repeated sequence ordered sets, see
Deletion), where ``B`` is the burst allowance. The registers must satisfy

* ``start_level <= hwm``, and
* ``hwm + B + 5 <= size``, and
* ``inc`` within 1000 ppm of ``ONE``, since a packet is sent at the slot
  rate once it has started.

Within this rule a client never stalls its lane, since deletion holds
``avail`` near ``hwm`` when the client sends deletable blocks faster
than its slots drain. The five extra words cover the idle that finds
``avail`` at ``hwm``, two more that pass while the deletion flag is
registered, the write stage and a read in flight. A client that breaks the rule stalls its lane and is seen in its
``STALL`` counter.

Calendar and demands
~~~~~~~~~~~~~~~~~~~~

Each partition has a calendar A and a calendar B of ten slots. A slot
names a client or no client. The partition's sequence of slots is

* one OVERHEAD block, then
* 1023 calendar cycles of ten slots each, slots 0 to 9 of the active
  table,

repeated. Eight OVERHEAD blocks, with index 0 to 7, form an overhead
frame. After a reset of its core side a partition starts with OVERHEAD
index 0.

A slot with no client gives IDLE. A slot with a client gives one demand
to the top, which answers with the client's next block, an IDLE or an
ERROR according to the credit rules. The PHY output carries the blocks in
slot order.

Credit rules
~~~~~~~~~~~~

Each client has a signed credit, 0 after the client is enabled, and two
increments ``inc_a`` and ``inc_b``. A demand carries the table that its
slot came from, and the step uses that table's increment. The constant
``ONE`` is 65536. For each demand for an enabled client:

#. ``sum = credit + inc`` of the demand's table.
#. If ``avail`` is 0 and the client is between packets (its last queued
   block had the end flag set, or it has queued nothing since it was
   enabled), the slot gets IDLE and ``credit = min(sum, ONE)``.
#. If ``avail`` is 0 and the client is inside a packet, the slot gets
   ERROR, ``UNDERRUN`` counts it, and ``credit = min(sum, ONE)``.
#. If the head block has its boundary flag clear, the block is sent and
   ``credit = max(sum - ONE, -2*ONE)``. A refusal inside a packet
   becomes a deficit.
#. If the head block has its boundary flag set, it is sent when
   ``sum >= ONE``, and for a start block also the start rule below holds,
   with ``credit = sum - ONE``. Otherwise the slot gets IDLE and
   ``credit = min(sum, ONE)``.

A start block (boundary flag set, end flag clear) at the head is sent
only when ``avail >= start_level`` or when the queue holds a terminate
block (boundary flag clear, end flag set). Until then the start block
waits at the head and the slots get IDLE, so that a late block inside a burst cannot empty the
queue in the middle of the packet. ``start_level`` must cover the
lateness that the switch core may have within a burst.

A demand for a disabled client gets IDLE, changes nothing, and takes no
part in the conflict check. Blocks already read for a client when it is
disabled are still sent.

Idles therefore go only in front of a block with the boundary flag, and
an ERROR falls inside a packet only as a counted underrun.

Conflicts
~~~~~~~~~

Each bank has one read per cycle, and each client one step per cycle.
When two partitions demand the same client, or clients in the same bank,
in one core cycle, one demand is served: the demand of the partition
whose index equals the bank, if there is one, and otherwise the demand
of the partition with the lower index. Each other demand gets IDLE,
changes no credit, queue or counter but its own partition's
``CONFLICT``, and costs the client no block. A conflict arises only when
a calendar names a client whose ``lane`` is not its partition's index,
so a correctly configured partition never loses one. The IDLE of a lost
conflict may fall inside the losing client's packet.

Calendar switch
~~~~~~~~~~~~~~~

Software writes the inactive table and the clients' increments of that
table, then writes ``CAL_CTRL`` with the request bit. The request is
pending until the next overhead frame starts. The OVERHEAD block of index
0 that follows is the first to show the new table, with ``cr`` 0, and
every slot after it uses the new table and its increments. A request
while one is pending changes nothing, except in the cycle in which the
pending switch takes effect, where the request stays pending for the
following frame. Writing 0 to the request bit has no effect. The switch
of each partition is separate. The tables, ``CAL_CTRL`` with a pending
request, and ``OH_ID`` are reset only by the core reset, and are kept
through a PHY reset.

A client's queue region must not change while it is enabled, so it is
sized for the larger of its two rates.

Overhead
~~~~~~~~

An OVERHEAD block has header ``2'b10`` and this payload:

.. list-table::
   :header-rows: 1

   * - payload bits
     - field
   * - ``[7:0]``
     - block type 0x4B
   * - ``[8]``
     - ``c``, the table that the following slots use (0 A, 1 B)
   * - ``[9]``
     - ``cr``, a switch request is pending
   * - ``[12:10]``
     - index of the block in its overhead frame, 0 to 7
   * - ``[15:13]``
     - PHY number, from ``OH_ID``
   * - ``[23:16]``
     - group number, from ``OH_ID``
   * - ``[24]``
     - ``rpf``, from ``OH_ID`` (from release 1.2, 0 before)
   * - ``[31:25]``
     - 0
   * - ``[35:32]``
     - O code 0x5
   * - ``[47:36]``
     - 0
   * - ``[63:48]``
     - CRC-16 in index 7, 0 in the others

Each OVERHEAD block carries ``OH_ID`` as it stood in the cycle before its
slot starts, and the CRC covers the blocks as sent. From release 1.2 this
includes ``rpf``, the remote PHY fault, which software sets to report a
fault to the far end and which the design only carries. ``cr`` is set
when a switch request's write cycle (see Requests on one address or
resource) comes before the cycle in which the slot starts. Index 0
carries 0.

The CRC-16 uses the polynomial ``x^16 + x^12 + x^5 + 1``, starts at
0xFFFF at index 0, and takes payload bits 0 to 47 of indices 0 to 7 in
turn, bit 0 first. For each bit ``d``: ``f = crc[15] ^ d``, then ``crc``
shifts left by one and is XORed with 0x1021 when ``f`` is 1. The value
after the 384th bit goes into payload ``[63:48]`` of index 7.

PHY output
~~~~~~~~~~

The PCS takes the block on ``phy_dataK`` at each rising edge of
``phy_clkK`` at which ``pcs_readyK`` is high, and the next block is on the
port after that edge. While ``pcs_readyK`` is low the port holds its
block, which gives the PCS its alignment-marker gaps.

Each partition's FIFO has 16 entries, and every slot reserves one when it
starts. At each edge with ``pcs_readyK`` high, the output loads the oldest
FIFO entry. When the FIFO is empty, or the partition's core side is in
reset, it loads LOCAL_FAULT instead, and that block is an underrun
substitute. From reset the port holds LOCAL_FAULT. The FIFO is empty until
the core side is out of reset and has written its first entry, which is
OVERHEAD index 0, so normal output always resumes at the start of an
overhead frame. In a PHY reset the port loads LOCAL_FAULT at once,
whatever ``pcs_readyK`` is. After a core reset it changes only at an edge
with ``pcs_readyK`` high.

Throughput
~~~~~~~~~~

Each partition accepts a demand every core cycle and writes one block per
core cycle into its FIFO, against one block taken every PHY cycle. With
both sides out of reset and the FIFO filled, no underrun substitute
follows while the clocks are within their tolerance. The group then
gives 8 x 781.25 = 6250 blocks per microsecond of ``pcs_ready`` time.

Register port
-------------

The register port uses a level handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` is high for one cycle. ``reg_rdata``
holds the read data in that cycle, and 0 after a write. The requester then
lowers ``reg_req`` for at least one cycle before the next request. A
request completes in at most 40 ``reg_clk`` cycles when no reset
intervenes.

Addresses are of 32-bit words. An address that is not mapped reads 0,
ignores writes, and is acknowledged. Bits not named read 0 and ignore
writes. Counters are 16 bits, stop at 0xFFFF, and are cleared by any
write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x46524131
   * - 0x0001
     - ``SCRATCH``
     - RW
     - ``[31:0]``, reset 0
   * - 0x0002
     - ``REVISION``
     - RO
     - 0x00000103, ``[15:8]`` major 1, ``[7:0]`` minor 3 (from release
       1.2, where it reads 0x00000102, unmapped before)
   * - 0x0008 + L
     - ``LANE_DISCARD[L]``
     - counter
     - blocks for disabled clients or clients of another lane
   * - 0x0010 + L
     - ``LANE_HDRERR[L]``
     - counter
     - blocks with an invalid header
   * - 0x0018 + K
     - ``CONFLICT[K]``
     - counter
     - demands of partition K that lost a conflict
   * - 0x0100 + 16c
     - ``CLIENT_CFG[c]``
     - RW
     - ``[0]`` enable, ``[3:1]`` lane, ``[9:4]`` base, ``[16:10]`` size
       (1 to 64)
   * - 0x0101 + 16c
     - ``CLIENT_LEVEL[c]``
     - RW
     - ``[6:0]`` hwm, ``[14:8]`` start_level
   * - 0x0102 + 16c
     - ``INC_A[c]``
     - RW
     - ``[16:0]`` inc_a; a value above 65536 is stored as 65536
   * - 0x0103 + 16c
     - ``INC_B[c]``
     - RW
     - ``[16:0]`` inc_b; a value above 65536 is stored as 65536
   * - 0x0104 + 16c
     - ``CLIENT_STATUS[c]``
     - RO
     - ``[6:0]`` avail, ``[14:8]`` words in use including reads in
       flight
   * - 0x0105 + 16c
     - ``UNDERRUN[c]``
     - counter
     - ERROR blocks sent for an empty queue inside a packet
   * - 0x0106 + 16c
     - ``STALL[c]``
     - counter
     - cycles in which the write stage of lane ``lane`` held a block of
       this client
   * - 0x0107 + 16c
     - ``DELETE[c]``
     - counter
     - blocks dropped by the deletion unit
   * - 0x1000 + 0x100K + s
     - ``CAL_A[K][s]``, s = 0 to 9
     - RW
     - ``[5]`` slot has a client, ``[4:0]`` client
   * - 0x1010 + 0x100K + s
     - ``CAL_B[K][s]``, s = 0 to 9
     - RW
     - as ``CAL_A``
   * - 0x1020 + 0x100K
     - ``CAL_CTRL[K]``
     - RW
     - ``[0]`` active table (RO), ``[1]`` switch pending; writing 1 to
       bit 1 requests a switch
   * - 0x1021 + 0x100K
     - ``OH_ID[K]``
     - RW
     - ``[2:0]`` PHY number, ``[15:8]`` group number, ``[16]`` ``rpf``
       (from release 1.2)
   * - 0x0020 + K
     - ``PART_STATUS[K]``
     - RO
     - ``[0]`` partition K ready (``part_ready``)

``REVISION`` tells software whether ``rpf`` exists, since release 1.1
reads 0 at its address. It is a top register, so the top answers it as it
answers ``ID``, and writes to it are ignored.

All registers reset to 0 on ``core_rst_n``. The top forwards an access
in a partition's window (0x1000 + 0x100K to 0x103F + 0x100K) to that
partition only while its ``part_ready`` is high, as the top's registered
copy shows it when the access is decoded. Otherwise the top answers the
access itself: a read gives 0 and a write is ignored. An access that the
top has forwarded completes in the partition even if a PHY reset begins
meanwhile, because the partition's registers are on its core side. Once
``part_ready`` is low, the calendar of partition K can be neither read
nor written. After reset every client is
disabled and every slot has no client, so the PHY outputs carry OVERHEAD
and IDLE blocks.

In ``core_clk`` cycles counted from the cycle in which the top's decode
register holds an access (cycle 0), the register port takes the answer
and starts its acknowledge in cycle 1 for a top register and in cycle 6
for a forwarded access. The forwarded access leaves on ``cfg_valid`` in
cycle 1 and the partition's ``cfg_ack`` comes in cycle 3. The top holds
the answer in the partition's column in cycle 4, and after the select
over the eight columns in cycle 5.

Writes to ``CLIENT_CFG`` change ``lane``, ``base`` and ``size`` only when
the client is disabled before the write. A write that enables a disabled
client empties its queue and sets its credit to 0. A write with the enable
bit set to a client that is already enabled keeps its queue and credit. A
write that disables it discards its queued blocks, which are lost, and
frees their words, so ``CLIENT_STATUS`` reads 0.

Requests on one address or resource
-----------------------------------

The tables below give the outcome wherever two requests can meet on one
register, table, queue, bank, FIFO entry or crossing. A register write
takes effect at the end of one core cycle, called its write cycle below.
For a top register it is the cycle in which the top's decode register
holds the access, and for a partition register the cycle in which the
partition's input register holds it. The enable bit of ``CLIENT_CFG``
follows one cycle later. The request is acknowledged on ``reg_clk`` some
cycles after its write cycle.

The test column names the bench run by its plusargs, and the task or
check of the testbench that reaches the case. We counted the cycles in
which each case occurs in every run with a monitor bound to the RTL, so a
run is named only where the case really occurs in it. Where the
scoreboard accepts more than one outcome, the column says so. A case
marked "not covered by the bench" occurs in no run, and its outcome rests on the RTL
alone.
The rows added for release 1.2, and the deletion rows added or changed
for release 1.3, were not counted by the monitor. Each names a run whose
own checks show that the case occurred, except where it says otherwise.

Register port and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - A write and a read of one address in one cycle
     - Cannot occur. A request starts only after the previous one is
       acknowledged and ``reg_req`` has been low, so the handshake orders
       every two requests.
     - every run (``reg_access``, and the port checks for a one-cycle
       ``reg_ack``, no ``reg_ack`` without a request and the 40-cycle
       bound)
   * - A write, then a read of the same address, back to back
     - The read returns the written value, because a write is carried out
       before it is acknowledged.
     - ``test=directed``, ``directed_registers`` (``SCRATCH``,
       ``CLIENT_LEVEL``, ``INC_A``, ``INC_B``, ``CLIENT_CFG``, ``OH_ID``,
       ``CAL_A``, ``CAL_B``)
   * - A counter cleared in the cycle of one of its events
     - The counter is 0 and the event is lost.
     - lane counters: ``test=directed``, ``directed_counters``, and
       ``test=switch`` (``LANE_DISCARD[7]``), each clearing against an
       event in every cycle, with a check that accepts the event counted
       or lost. Client counters: not covered by the bench
   * - A counter read in the cycle of one of its events
     - The read gives the count before the event. Software cannot place a
       read on a cycle, so the order is free.
     - ``test=switch`` (``LANE_DISCARD[7]`` read at its limit while events
       continue)
   * - An event for a counter at 0xFFFF
     - The counter stays at 0xFFFF.
     - ``test=switch`` (``LANE_DISCARD[7]`` at its limit)
   * - ``CLIENT_STATUS`` read while the queue moves
     - The value of the cycle in which the top decodes the read. The
       order is free.
     - ``test=directed``, ``directed_counters`` (checks only ``avail`` <=
       words in use <= ``size``)
   * - A write to ``REVISION`` (from release 1.2)
     - Ignored, and acknowledged as a top register with ``reg_rdata`` 0.
       ``REVISION`` still reads 0x00000103, and no other register
       changes.
     - ``test=rpf`` (all ones and the complement written, then
       ``REVISION``, ``SCRATCH``, ``ID`` and the unmapped 0x0003, 0x0006
       and 0x8002 read, and the answer time held to that of ``ID``);
       ``test=directed``, ``directed_registers``

Calendars, switch and overhead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - A slot of the active table written as that slot starts
     - A slot that starts in or before the write cycle uses the old value,
       a later one the new value.
     - ``test=rotation``, ``rotation_phase`` (table B slots named while
       the clients have queued blocks); ``test=directed``, ``set_slot`` in
       ``directed_counters``. The scoreboard accepts either value for a
       slot that starts while the request is in progress
   * - Either table written in the cycle in which a switch takes effect
     - That cycle's slot is OVERHEAD index 0, which reads no table. The
       first slot of the new table starts a cycle later at the earliest,
       so it sees the write. A write to the old table is seen by no slot
       until the next switch.
     - not covered by the bench
   * - The standby table written while a switch is pending
     - The new table's slots use the written value.
     - not covered by the bench
   * - A switch request in the cycle in which an overhead frame starts
     - The request waits for the following frame.
     - not covered by the bench
   * - A switch request while one is pending
     - No effect.
     - ``test=switch`` (a second request to partition 0; ``CAL_CTRL``
       reads 0x2 before and 0x1 after the switch)
   * - A switch request in the cycle in which a pending switch takes
       effect
     - The switch takes place and the request stays pending, so the
       tables switch again at the following frame.
     - not covered by the bench
   * - ``phy_rst_nK`` with a switch pending
     - The restart's OVERHEAD index 0 shows the new table.
     - ``test=switch`` (PHY 7, ``CAL_CTRL`` and ``switches_seen``);
       ``test=rotation`` (every partition)
   * - ``core_rst_n`` with a switch pending
     - The request is lost and table A is active.
     - not covered by the bench
   * - ``OH_ID`` written near an overhead slot, ``rpf`` included from
       release 1.2
     - An OVERHEAD block carries ``OH_ID`` as it stood in the cycle before
       its slot starts. A write whose write cycle comes before that cycle
       is carried, and a write in that cycle or later is seen first by
       the next OVERHEAD block, so every field is old or every field is
       new. The CRC covers the block as sent.
     - ``make formal-rpf`` proves the cycle for ``rpf`` and its CRC term.
       The bench cannot place a write on a cycle. In ``test=rpf`` PHYs 0
       to 3 restart 250 ns apart and run traffic, and each takes three
       writes of ``rpf`` and the group number that span the slot of its
       OVERHEAD index 1. The scoreboard accepts the old or the new value
       of the whole register near a write, and the run fails unless each
       of these slots lies, by its bounds, within a write. ``OH_ID`` is
       also written while the partitions run in
       ``test=workload,phy_clocks=8``, ``test=switch`` and others. Every
       odd PHY completes a frame with ``rpf`` under its CRC in
       ``test=switch``
   * - ``phy_rst_nK`` with ``rpf`` set (from release 1.2)
     - ``rpf`` is kept like the rest of ``OH_ID``, and the restart's
       OVERHEAD index 0 carries it.
     - ``test=rpf`` (PHYs 1 and 5, the restart's block and an ``OH_ID``
       read); ``test=resets`` (PHY 5, ``OH_ID`` read); ``test=switch``
       (PHY 7, whose frame after the restart carries ``rpf`` under its
       CRC)
   * - ``core_rst_n`` with ``rpf`` set (from release 1.2)
     - ``rpf`` is cleared, and every OVERHEAD block after the restart
       carries 0.
     - ``test=rpf`` (PHYs 1, 3, 5 and 7, the restart's blocks and
       ``OH_ID`` reads); ``test=resets`` (PHY 7, ``OH_ID`` read)

Client changes
~~~~~~~~~~~~~~

A client moves to another PHY only through a disable, since ``lane``,
``base`` and ``size`` change only while it is disabled. Software first
takes the client out of the old partition's calendar, then disables it,
writes the new region with the enable bit, and names it in the new
partition's calendar.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - A client moved to another slot of its partition under traffic
     - As for a slot written as it starts. The client's blocks keep their
       order.
     - ``test=directed``, ``directed_slot_write``
   * - A client moved to another PHY while its queue is empty and its lane
       idle
     - The client starts on its new lane and bank with an empty queue and
       a credit of 0.
     - ``test=rotation``, ``rotation_phase`` (every client over every
       lane, bank and partition)
   * - A client moved to another PHY under traffic
     - The disable has the outcomes below. Blocks of the client offered on
       the old lane afterwards are discarded and counted in that lane's
       ``LANE_DISCARD``. While the old partition's calendar still names
       the client, its demands go to the new bank under the conflict rule.
       They are served whenever they win, so blocks of the client can
       leave on the old PHY.
     - not covered by the bench
   * - ``INC_A`` or ``INC_B`` of the active table written while the
       client steps
     - Credit steps in or before the write cycle use the old increment,
       later steps the new one.
     - not covered by the bench
   * - A rate change through a calendar switch under traffic
     - Each demand carries its slot's table, so demands from slots before
       the switch use the old table's increment and later ones the new.
     - ``test=switch``
   * - ``hwm`` written while the client's blocks pass the deletion check
     - Checks in the write cycle and the cycle after it use the old
       ``hwm``.
     - not covered by the bench
   * - ``start_level`` written while a start block waits at the head
     - Credit steps in or before the write cycle use the old value.
     - not covered by the bench
   * - ``CLIENT_CFG`` written to an enabled client with a new ``lane``,
       ``base`` or ``size``
     - Only the enable bit takes effect.
     - not covered by the bench
   * - A client enabled or disabled while a block of it is in its lane
     - The block is queued only if the client is enabled with that lane
       both when the block leaves the skid buffer and in its write cycle.
       Otherwise it is discarded and counted in ``LANE_DISCARD`` of the
       lane, and not in ``LANE_HDRERR`` even if its header was invalid.
     - not covered by the bench
   * - A client disabled with blocks queued
     - The queued blocks are lost without a count, and the credit returns
       to 0.
     - not covered by the bench
   * - A client disabled while its blocks are read
     - A block whose credit step took place before the disable is sent. A
       demand whose credit step comes after it gets IDLE. A demand that
       passed the conflict check while the client was enabled still took
       part in it.
     - not covered by the bench

Ingress and deletion
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - Blocks of one client on two lanes, in one cycle or not
     - Only the client's own lane can queue it. A block on any other lane
       is discarded and counted in that lane's ``LANE_DISCARD``, and
       changes nothing of the client.
     - ``test=directed``, ``directed_counters`` (client 23 of lane 6 sent
       on lane 5); ``test=rotation``, ``rotation_phase`` (a client of the
       next lane in each phase). Both check ``LANE_DISCARD`` exactly. Two
       lanes in one cycle are not covered by the bench
   * - A block of a disabled client
     - Discarded and counted in ``LANE_DISCARD`` of the lane.
     - ``test=directed``, ``directed_counters`` (client 21);
       ``test=resets`` (blocks offered in and just after the core reset)
   * - A block with an invalid header for a client of the lane
     - Queued as ERROR, which ``LANE_HDRERR`` counts when it is written.
     - ``test=directed``, ``directed_counters``; ``test=rotation``
   * - A deletable block while ``avail`` equals ``hwm``
     - Queued, since the rule is ``avail > hwm``.
     - occurs in every run with traffic but ``test=rotation``, and the
       scoreboard there accepts a drop or a keep.
       ``directed_deletion`` and ``test=rotation``, which check
       ``DELETE`` exactly, never reach ``avail`` = ``hwm``
   * - A deletable block checked while queue writes or reads of the
       client are not yet counted in the flag
     - The flag decides (see Deletion). The block can be dropped although
       sends of those two cycles took ``avail`` to ``hwm`` or below, and
       kept although queue writes of those two cycles took it above
       ``hwm``.
     - both occur in ``test=resets`` and ``test=minimum_resets``, drops
       also in ``test=conflict``, ``test=directed`` and ``test=switch``.
       The scoreboard accepts either outcome
   * - A deletable block behind a held write stage
     - Checked when it leaves the skid buffer after the hold, with that
       cycle's flag.
     - ``test=directed``, ``test=resets``; the scoreboard accepts either
       outcome
   * - A repeated sequence ordered set whose first copy is still in the
       write stage
     - Compared with the write stage, and dropped above ``hwm``.
     - ``test=workload,phy_clocks=8``, ``test=switch``, ``test=resets``; the scoreboard
       accepts either outcome
   * - A repeated sequence ordered set whose first copy is queued
     - Compared with the client's own last queued block, kept beside the
       lanes, and dropped above ``hwm``.
     - ``test=directed``, ``directed_deletion``; ``test=rotation``,
       ``rotation_deletion_step``. Both check ``DELETE`` and
       ``CLIENT_STATUS`` exactly
   * - A sequence ordered set equal to the lane's last queued block, which
       was for another client
     - Decided by the client's own last queued block alone. Dropped above
       ``hwm`` if it equals that block, and queued otherwise.
     - ``test=directed``, ``directed_deletion`` (both outcomes)
   * - Repeats of one client's sequence ordered set interleaved on its lane
       with blocks of another client
     - Each copy after the first is a repeat and is dropped above
       ``hwm``. Within the pacing rule the lane does not stall.
     - ``test=shared_lane``, which checks ``DELETE`` and that the lane
       does not stall
   * - A full queue with a read in flight
     - The write stage holds the block until the read samples its word,
       and ``STALL`` counts each held cycle.
     - ``test=directed``, ``directed_burst_beyond`` (``STALL`` against the
       held cycles)

Slots, banks and the FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - A block queued in the cycle of a credit step of the same client
     - The step sees the queue without the block, so an empty queue gives
       IDLE, or ERROR inside a packet. The block can be taken from the
       next cycle.
     - every run with traffic. The scoreboard accepts an IDLE for a block
       queued less than 20 ns before the slot
   * - A block queued and a block sent by one client in one cycle
     - Both take place, and ``avail`` stays as it was.
     - every run with traffic
   * - A bank read and a bank write in one cycle
     - Both take place, on different words. A word is released only at the
       edge at which its read samples the macro, so the two never meet on
       one word.
     - every run with traffic; RTL assertion ``no_read_write_collision``
   * - A bank cycle with no read after a cycle with one
     - The read port takes no edge and its read data holds the word read.
       The contents change only by a write.
     - every run with traffic; ``make formal-bank`` proves read data and
       contents equal to a bank clocked on every edge
   * - A shift cycle (``scan_en`` high)
     - Both gates of every bank pass the edge, and the bank reads or
       writes as its enables say.
     - ``make formal-bank``; not covered by the bench, which never raises
       ``scan_en``
   * - Partitions that demand clients of different banks in one cycle
     - Each demand is served.
     - every run with traffic on several PHYs (``test=workload,phy_clocks=8``)
   * - Two partitions that demand one client in one cycle
     - The bank's own partition is served, see Conflicts.
     - ``test=conflict`` (client 20 on partitions 4 and 5, ``CONFLICT[4]``
       above 0 and ``CONFLICT[5]`` 0)
   * - Two partitions that demand two clients of one bank in one cycle
     - The bank's own partition is served.
     - ``test=conflict`` (partitions 2 and 3 on bank 2, ``CONFLICT[3]``
       above 0 and ``CONFLICT[2]`` 0)
   * - Two partitions that demand one bank, neither of them its own
     - The lower index is served.
     - not covered by the bench
   * - A demand for a disabled client on a bank that another partition
       demands
     - The disabled client's demand takes no part, and the other demand
       is served.
     - ``test=conflict`` (partition 1 names disabled client 10 of bank 2;
       ``CONFLICT[1]`` and ``CONFLICT[2]`` stay 0)
   * - An own block and a top block into the FIFO in one cycle
     - Both are written, to different entries.
     - every run; RTL assertion ``writes_apart``
   * - An access to partition K while its ``part_ready`` is low
     - The top answers. A read gives 0 and a write is ignored.
     - ``test=resets`` (PHY 3: ``PART_STATUS``, ``CAL_A`` read and write)
   * - An access that the top forwards to partition K as a PHY reset
       begins
     - Completes normally in the partition.
     - not covered by the bench

Resets against transfers
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - outcome
     - test
   * - ``reg_rst_n`` during a request, in any cycle of the
       ``reg_clk`` to ``core_clk`` handshake
     - See Resets. The request is carried out or not, and no acknowledge
       follows once the reset has taken effect.
     - ``test=minimum_resets`` (a reset in each ``reg_clk`` cycle of a
       ``SCRATCH`` write, which then reads the old or the new value);
       ``test=resets``
   * - A request raised while the register port is still in reset
     - Waits until the port is out of reset, then completes.
     - ``test=minimum_resets``, ``test=resets``
   * - A request held high through ``reg_rst_n``
     - Carried out after the reset and acknowledged, so a write may be
       carried out twice.
     - not covered by the bench, which lowers ``reg_req`` at the reset
   * - ``core_rst_n`` during a register write, in any cycle of the
       handshake
     - The write is cleared by the reset, or carried out after it against
       the reset state.
     - ``test=minimum_resets`` (a reset in each ``core_clk`` cycle of a
       ``SCRATCH`` write, which then reads 0 or the value);
       ``test=resets`` (a write offered during the reset)
   * - ``core_rst_n`` during a register read
     - Returns the value before the reset, or the value after it.
     - not covered by the bench
   * - ``core_rst_n`` during an access to a partition register
     - A write is lost, whether it was carried out before the reset or
       answered by the top after it, since ``part_ready`` is then low. A
       read gives the value before the reset or 0.
     - ``test=resets`` (writes to partition 0 carried out before the
       reset and answered after it, both lost); reads not covered by the
       bench
   * - ``core_rst_n`` during a FIFO pointer crossing
     - See Resets. LOCAL_FAULT, then OVERHEAD index 0 with no entry from
       before the reset.
     - ``test=resets`` (core alone and all resets), ``test=minimum_resets``
       (in each cycle of a register transfer)
   * - ``phy_rst_nK`` during a FIFO pointer crossing, with demands open
     - See Resets. The blocks of the open demands are lost, and no other
       partition is disturbed.
     - ``test=resets`` (each PHY alone under traffic),
       ``test=minimum_resets`` (PHYs 0 and 6 under traffic). Without
       open demands also ``test=switch`` (PHY 7) and ``test=rotation``
       (every PHY)
   * - A block offered to a lane during ``core_rst_n``
     - Waits while ``ing_ready`` is low, is accepted after the reset and
       discarded, since the reset disabled its client.
     - ``test=resets`` (``LANE_DISCARD`` of lane 0, and of lane 2 for a
       block offered in the first cycle after the reset)
   * - All resets together
     - Every domain restarts from its reset state, and each PHY output
       resumes at OVERHEAD index 0.
     - every run begins so (``reset_all``); ``test=resets`` and
       ``test=minimum_resets`` repeat it under traffic

Partition ports
---------------

The partition ``fra_phy`` is placed eight times as ``u_phy0`` to
``u_phy7``. Its core-side ports are registered on both sides.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``, ``phy_clk``
     - in
     - 1
     -
     - clocks; ``core_clk`` is the top's clock after its scan mux, and in
       test mode it clocks the PHY side too
   * - ``core_rst_n``, ``phy_rst_n``
     - in
     - 1
     - async
     - resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan_clk
     - chain 0 core_clk flops, chain 1 phy_clk flops
   * - ``dmd_valid``, ``dmd_client``, ``dmd_table``
     - out
     - 1, 5, 1
     - core_clk
     - one demand per cycle at most
   * - ``blk_valid``, ``blk_kind``, ``blk_data``
     - in
     - 1, 2, 66
     - core_clk
     - answer to the oldest open demand; kind 0 block, 1 IDLE, 2 ERROR
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 6, 32
     - core_clk
     - configuration request, one cycle
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - core_clk
     - one cycle, two cycles after ``cfg_valid``
   * - ``part_ready``
     - out
     - 1
     - core_clk
     - both sides out of reset; demands may be made
   * - ``phy_data``, ``pcs_ready``
     - out, in
     - 66, 1
     - phy_clk
     - as at the top

The top answers each demand with exactly one ``blk_valid``, in demand
order. The partition registers the demand at the end of the cycle in
which its slot starts, and its input register captures the answer at
most 8 core clock edges later (7 in this design), so the FIFO write
follows at most 9 edges after the slot starts, within the bound of 10.
The partition's merge does not depend on the answer's latency.

Scan
----

Scan is muxed-D. In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every
flop shifts on ``scan_clk``. Each chain holds flops of one functional
clock domain and runs from a scan input port to a scan output port of its
level. The top's chains are numbered as follows.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
   * - 0 to 3
     - the top's ``core_clk`` flops
   * - 4
     - the top's ``reg_clk`` flops
   * - 5 + 2K
     - ``core_clk`` flops of partition K
   * - 6 + 2K
     - ``phy_clk`` flops of partition K

Resets
------

Each reset is asynchronous at its pin and active low. Each level
synchronizes it in every domain that uses it, and the logic is reset
synchronously, so each reset needs its clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - all top core logic and registers, the core side of every
       partition, its FIFO and its calendars
   * - ``reg_rst_n``
     - 16 ``reg_clk`` cycles
     - the register port front end
   * - ``phy_rst_nK``
     - 16 ``phy_clkK`` cycles
     - the PHY side of partition K, and through it the partition's core
       side and FIFO

A reset takes effect within 4 cycles of its domain's clock after the pin
falls, the time of its synchronizer. A transfer accepted, or a block sent,
within that window may be lost. A reset of one domain alone does this:

* ``core_rst_n``: ``ing_ready`` falls, all queued and in-flight blocks are
  lost, and the configuration returns to its reset values. The PHY side of
  each partition sees the reset at most 4 ``phy_clkK`` cycles after it
  takes effect, and from then on its port loads LOCAL_FAULT at each edge
  with ``pcs_readyK`` high. After the block already on the port, every
  block that the PCS takes is LOCAL_FAULT up to the restart's OVERHEAD
  index 0, since the FIFO is flushed. A register request whose acknowledge
  the register port has not yet seen when the reset takes effect is
  carried out after the reset, against the reset state, and the top
  answers it if it is in a partition's window, since ``part_ready`` is
  then low. A write in progress is therefore either cleared by the reset
  or carried out after it, and a read returns the value before the reset
  or the value after it.
* ``reg_rst_n``: ``reg_ack`` stays low. A request in progress may or may
  not have taken effect. The core logic is not disturbed, and the first
  request after the reset completes normally. A request that the
  requester holds through the reset starts again when the reset ends and
  is carried out, so a write may be carried out twice.
* ``phy_rst_nK``: ``phy_dataK`` sends LOCAL_FAULT. Partition K empties its
  FIFO on both sides, lowers ``part_ready``, waits for the answers to its
  open demands and discards them, and then starts again at OVERHEAD
  index 0. Blocks already taken from client queues by those demands are lost. A
  PHY reset loses at most 17 blocks of the partition that the PCS has not
  taken (16 in the FIFO and the one on the port). The calendars and
  ``OH_ID`` are kept. Other partitions and the top are not disturbed.

The FIFO's two sides reset each other through two ready flags, one from
each side, each passed through a synchronizer:

#. The side that enters reset lowers its ready flag at once and freezes
   its pointer.
#. The other side stops using the pointers when it sees the flag low. The
   PHY side sends LOCAL_FAULT from then on, and the core side starts no
   slot.
#. Each side clears its pointers only while its own reset or the other
   side's low flag holds it, and raises its own flag again only when it
   is out of reset, its pointers are clear, and it has seen the other
   side's flag low since the reset began.
#. The core side starts slots, and the PHY side reads entries, only while
   both flags are high. ``part_ready`` is the core side's view of both
   flags, after its open demands are answered.

The protocol models settled these points of the PHY reset:

* The PHY side keeps its read pointer through the reset and clears it on
  leaving, so the core side never samples a pointer that jumps backwards
  across several Gray bits. The core side holds its copy of the read
  pointer until it restarts.
* The PHY side stays in reset until the handshake has ended, however short
  the pin's pulse.
* On the PHY side's reset the core side drops the FIFO and every open
  slot of its own (overhead and idle). It makes no new slot until every
  open top slot is answered and the PHY side is ready again. The answers
  are discarded, so a PHY reset loses exactly the blocks of the top slots
  open at that time.
* A restart begins an overhead frame, so a switch request pending at the
  PHY reset takes effect at the restart's OVERHEAD index 0.
* A queue word whose read the macro samples at the end of cycle 4 may be
  written from cycle 5. The macro's read register takes the old word when
  a read and a write meet on one edge, and the queue never lets them meet
  on one word.

No port accepts a transfer while the logic behind it is in reset. A
request or block offered in the first cycle after a reset ends waits until
the logic is ready and then completes normally.

Recovery after the reset pin rises: ``ing_ready`` within 8 ``core_clk``
cycles, and LOCAL_FAULT stops within 200 ns once the PCS takes blocks.
The register port takes a request within 8 ``reg_clk`` cycles of the
release and answers it within the 40-cycle bound (see Register port).
