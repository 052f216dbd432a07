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

The design recognises these blocks. All payload bits not named are zero.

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
only if its client is enabled and its ``lane`` is L in the cycle of its
queue write. Any other block is accepted and discarded, and
``LANE_DISCARD[L]`` counts it, whatever its header. A block with header
``2'b00`` or ``2'b11`` for a client of the lane is replaced by ERROR and
``LANE_HDRERR[L]`` counts it. That ERROR is queued with its boundary flag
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
* a sequence ordered set equal in all 66 bits to the last block that
  lane L queued, for any client, where that block was for the same
  client.

The check uses a registered flag, ``avail > hwm``, that is up to two
cycles old, so up to two more deletable blocks than the rule alone allows
can be queued above ``hwm``. The sizing rule below counts them.

Data, start, terminate and every other block are never dropped. A lone
ordered set is never dropped, because the first copy of a run is always
queued. ``DELETE`` of the client counts each dropped block.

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

Pacing rule
~~~~~~~~~~~

One client stalled on a full queue stalls its whole lane. The switch core
must therefore pace each client. The guaranteed drain rate of a client
with ``n`` slots in the active table is

``r = n / 10 * 781.25e6 * (1 - 100e-6) * 10230 / 10231 * (1 - g) * inc / ONE``

blocks per second, where ``g`` is the share of PHY cycles that the PCS
holds ``pcs_ready`` low. Over any interval of length ``t`` the switch
core may send at most ``r * t + B`` blocks of the client that are not
deletable (idles and repeated sequence ordered sets are deletable), where
``B`` is the burst allowance. The registers must satisfy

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
while one is pending changes nothing, and writing 0 to the request bit
has no effect. The switch of each partition is separate. The tables,
``CAL_CTRL`` with a pending request, and ``OH_ID`` are reset only by the
core reset, and are kept through a PHY reset.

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
   * - ``[31:24]``
     - 0
   * - ``[35:32]``
     - O code 0x5
   * - ``[47:36]``
     - 0
   * - ``[63:48]``
     - CRC-16 in index 7, 0 in the others

Each OVERHEAD block carries the ``OH_ID`` value of the cycle in which its
slot starts, and the CRC covers the blocks as sent.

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

At each edge with ``pcs_readyK`` high, the output loads the oldest FIFO
entry. When the FIFO is empty, or the partition's core side is in reset,
it loads LOCAL_FAULT instead, and that block is an underrun substitute.
From reset the port holds LOCAL_FAULT. The FIFO is empty until the core
side is out of reset and has written its first entry, which is OVERHEAD
index 0, so normal output always resumes at the start of an overhead
frame.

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
write. A write that clears a counter in the same core cycle as an event
leaves it at 0 and the event is not counted.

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
     - cycles that lane ``lane`` held a block of this client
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
     - ``[2:0]`` PHY number, ``[15:8]`` group number
   * - 0x0020 + K
     - ``PART_STATUS[K]``
     - RO
     - ``[0]`` partition K ready (``part_ready``)

All registers reset to 0 on ``core_rst_n``. The top forwards an access
in a partition's window (0x1000 + 0x100K to 0x103F + 0x100K) to that
partition only while its ``part_ready`` is high. Otherwise the top
answers the access itself: a read gives 0 and a write is ignored. While
PHY K is in reset its calendar can therefore be neither read nor
written. After reset every client is
disabled and every slot has no client, so the PHY outputs carry OVERHEAD
and IDLE blocks.

Writes to ``CLIENT_CFG`` change ``lane``, ``base`` and ``size`` only when
the client is disabled before the write. A write that enables a disabled
client empties its queue and sets its credit to 0. A write with the enable
bit set to a client that is already enabled keeps its queue and credit. A write that disables it
discards its queued blocks, which are lost.

Requests on one address or resource
-----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two register requests
     - Never overlap; the handshake orders them.
   * - A write to a counter and an event in the same core cycle
     - The counter is 0 and the event is lost.
   * - A write to a calendar slot and the start of that slot
     - A slot started before the partition acknowledges the write uses the
       old value; any slot started later uses the new one.
   * - A switch request and the start of an overhead frame in one cycle
     - The request waits for the following frame.
   * - A switch request while one is pending
     - No effect.
   * - ``CLIENT_CFG``, ``CLIENT_LEVEL`` or an increment written while a
       demand for the client is in its credit step
     - The step uses the value before the write.
   * - Two partitions demand one client or one bank in one cycle
     - The lower partition index is served, see Conflicts.
   * - A block queued and a slot of the same client in one cycle
     - The slot sees the queue without that block.
   * - A register read of ``CLIENT_STATUS`` while the queue moves
     - The value of some cycle during the request; the order is free.
   * - ``CLIENT_CFG`` enable or disable while a block of the client is in
       its lane
     - The enable in the cycle of the queue write decides; a discarded
       block counts in ``LANE_DISCARD``.
   * - ``hwm`` written during a deletion check
     - The check uses the value before the write.
   * - A client disabled while its blocks are read (cycles 4 to 8)
     - Those blocks are sent.
   * - ``OH_ID`` written within an overhead frame
     - Each OVERHEAD block carries the value when its slot starts, and
       the CRC covers the blocks as sent.
   * - An access to partition K while its ``part_ready`` is low
     - The top answers: a read gives 0 and a write is ignored.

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
   * - ``core_clk``, ``phy_clk``, ``scan_clk``
     - in
     - 1
     -
     - clocks; ``core_clk`` is the top's clock after its scan mux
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
  lost, the configuration returns to its reset values, and every PHY
  output sends LOCAL_FAULT until the core side writes OVERHEAD index 0
  again. The FIFO is flushed, and no entry written before the reset is
  sent after the PHY side has seen it. A register request in progress
  completes after the reset, against the reset state. A read whose
  acknowledge meets the start of the reset may return 0.
* ``reg_rst_n``: ``reg_ack`` stays low. A request in progress may or may
  not have taken effect. The core logic is not disturbed, and the first
  request after the reset completes normally.
* ``phy_rst_nK``: ``phy_dataK`` sends LOCAL_FAULT. Partition K empties
  its FIFO on both sides, lowers ``part_ready``, waits for the answers to
  its open demands and discards them, and then starts again at OVERHEAD
  index 0. Blocks already taken from client queues by those demands are
  lost. The calendars and ``OH_ID`` are kept. Other partitions and the
  top are not disturbed.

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
cycles, the register port within 8 ``reg_clk`` cycles, and LOCAL_FAULT
stops within 200 ns once the PCS takes blocks.
