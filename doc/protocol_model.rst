Protocol models
===============

The order of a client's blocks from the ingress lane to the PHY output is
the main job of the top's queue and credit units and the partition's merge
and FIFO. We model-checked that protocol in Murphi before writing the RTL
of ``fra_queue``, ``fra_credit``, ``fra_subst`` and ``fra_efifo``. There
are two models in ``model/``:

* ``block_order.m``, a message model of one client's blocks through
  deletion, queue, credit step, bank read, partition merge and FIFO, with
  a calendar switch and a PHY reset. Every step is a separate rule, so
  every order of events between the units is explored.
* ``demand_pipeline.m``, a cycle model of the top's demand pipeline and
  the partition's in-order merge, with one rule per core cycle and every
  register of the slot pipeline.

``make model`` builds both with rumur, compiles the verifiers with
``gcc -O2 -mcx16`` and runs them on 4 threads in ``build/model/``. Each
model keeps its broken variants as constants that are false in the
source. ``make model-broken`` sets each one true in turn and expects a
counterexample. One variant alone runs with, for example,
``make model-broken MODEL_VARIANTS=demand_pipeline.NO_RESERVATION``. The
counterexample trace is in the run's log. The search is multithreaded, so
two runs can give different traces of the same fault.

Sizes
-----

Every size is the smallest at which the requests of interest meet.

.. list-table::
   :header-rows: 1

   * - item
     - block order
     - demand pipeline
     - reason
   * - partitions
     - 1
     - 2, the second reduced to its demands
     - two partitions meet only in one cycle, which only the cycle model
       has
   * - clients
     - 2 in the calendars, client 0 sends blocks
     - 2 in bank 0, client 0 sends blocks
     - a second client gives slots that an answer can be paired with
       wrongly, and a second client in bank 0 gives bank conflicts
   * - queue region
     - 2 words
     - 2 words
     - a full queue with a read in flight, with ``hwm``, B and
       ``start_level`` at 0. The region is smaller than the sizing rule
       of the interface specification (Pacing rule) asks, so the model
       also reaches the stalls that the rule keeps a paced client from
   * - FIFO depth
     - 2
     - 2
     - two slots in flight, so an overhead slot waits behind an open
       client slot
   * - calendar
     - A = (client 0, client 1), B = (client 1, client 0)
     - partition 0: client 0 in both slots
     - a switch moves each client to the other slot
   * - overhead
     - one block per calendar cycle of 2 slots, 2 blocks per frame
     - one block per calendar cycle of 2 slots
     - a switch request waits for a frame start
   * - credit
     - ``ONE`` = 2, ``inc_a`` = (2, 1), ``inc_b`` = (1, 2)
     - free grant input
     - a refusal at a boundary occurs, and the tables' increments differ
   * - pointer synchronizers
     - any delay
     - 2 core cycles each way
     -

Blocks are data, start, terminate and idle, and the source keeps to the
packet grammar. Two blocks of client 0, chosen anywhere in its stream, are
marked in source order. Since no decision of the design depends on a
block's identity, a check on every pair of marked blocks covers loss,
duplication and reordering of the whole stream. This keeps the identity of
a block to three values.

The block order model runs twice. The switch run allows one table switch
request and no reset. The reset run allows a PHY reset at any time, again
and again, and no switch. It uses ``ONE`` = 1, so that the credit never
refuses, because refusals are covered by the switch run.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (4 threads)
   * - ``block_order_switch``
     - 4,541,013
     - 13,455,780
     - 49 s
   * - ``block_order_reset``
     - 7,051,860
     - 26,490,458
     - 88 s
   * - ``demand_pipeline``
     - 3,523,425
     - 47,913,156
     - 110 s

Block order model
-----------------

The ingress write stage holds one block. It drops an idle when ``avail``
is above ``hwm``, and otherwise writes the block at the tail when the
words in use, counting reads in flight, are fewer than the region. The
partition starts a slot when a FIFO entry is free by its reserve pointer
and its synchronized read pointer, and puts the slot into its in-order
queue. A client slot sends a demand with its table to the top. The top
takes the demands in order: the credit step follows the credit rules of
the specification and reserves the head word, and a later step samples the
word, releases it and answers. Each answer is paired with the oldest open
client slot, and the merge writes the in-order queue's head into the FIFO
once it is complete. The PHY side reads entries that its synchronized
write pointer covers.

The PHY reset follows a four-phase handshake, described under Decisions.
The PHY side stops reading, raises its reset status and waits for the
acknowledge. The core side, on the status, drops the FIFO and every
in-order entry that is not an open client slot, marks the open client
slots to be discarded, lowers ``part_ready`` and raises the acknowledge.
The PHY side then clears its read pointer and lowers the status. The core
side restarts at overhead index 0 once the status is low and every open
slot has had its answer.

Checks:

* Ownership. A word is written only when free, stepped only when queued
  and sampled only when reserved by a step. ``avail`` equals the number
  of queued words.
* Data and order. No marked block is delivered twice or after it was
  dropped, and the second is delivered only after the first was delivered
  or lost with cause. The causes are deletion and a PHY reset (answers
  discarded and FIFO entries emptied).
* Credit rules at the output. No IDLE inside a packet, no ERROR between
  packets, and the block after an IDLE has the boundary flag.
* Calendar. The output is an overhead block and then the slots in
  calendar order, with overhead indices in sequence, restarting at index 0
  after a reset. Each client slot uses the table that the last overhead
  block announced, and its credit step uses that table's increment.
* Protocol. An answer always finds an open client slot of its own client
  and table. The PHY side never reads an entry that was not written. The
  FIFO is never written beyond its depth, and the core side never counts
  more reservations than entries.
* Deadlock. From every reachable state both marked blocks can still reach
  the output or a permitted loss (a rumur liveness property).

Demand pipeline model
---------------------

The model has the registers of the slot pipeline of the architecture, with
cycle 0 the slot start:

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded at its end
     - work in the model
   * - 0
     - ``demand``
     - reserve an entry and start a slot, or wait for a free entry
   * - 1
     - ``checked``
     - conflict check, both demands in bank 0, partition 1 masked
   * - 2
     - ``address``
     - credit step on the ``avail`` and head of the cycle's start, word
       reserved
   * - 3
     - ``sampled``
     - macro samples the address, word released
   * - 4
     - ``data``
     - word read into the data register
   * - 5
     - ``lane``
     - crossbar and lane register
   * - 6
     - ``block``
     - partition block register
   * - 7
     -
     - answer paired with the oldest open client slot, one FIFO write
       from the in-order queue's head

The lane's write stage writes at most one block a cycle when the words in
use are fewer than the region, and the block is visible to a credit step
in the next cycle. There is no other stall and no bypass. The PHY side
reads at most one entry a cycle, when its synchronized write pointer
allows. Partition 1 demands either client in any cycle in which it has
fewer than two demands in flight, and its steps are always granted.

Checks:

* A word is never read and written in one cycle: the write address differs
  from the address that the macro samples at the same edge.
* A full queue's word is not written before its read samples it (R2).
* The FIFO never holds more than its depth (R5), at every write and as an
  invariant.
* A masked demand changes no state (R8). A word reserved by a step is
  sampled at the next edge, and the marked blocks are read in order with
  none lost.
* ``avail`` equals the number of queued words.
* Every answer finds an open client slot, the in-order queue never holds
  more than the reservations, and every slot is written into the FIFO
  within 10 cycles of its start (R1).

This model has no liveness property, because rumur's liveness check more
than doubled its run time. The bounded checks above stand in for it: a
reserved word is released at the next edge and no slot waits more than 10
cycles.

What the models leave out
-------------------------

* The core reset, the register port, enabling and disabling clients, and
  configuration writes.
* Sequence ordered sets and the repeat rule of deletion, and
  ``start_level`` above 0. With two-word regions no other legal
  ``start_level`` exists.
* A second client with traffic, so the stall of a lane by another client
  of the lane is not modelled.
* Overhead fields other than the table bit ``c``, and the CRC.
* A calendar switch and a PHY reset in one run, so whether a pending
  switch request survives a PHY reset is not checked.
* In the pipeline model: deletion, block kinds, the credit arithmetic,
  the calendar switch, resets, the FIFO of partition 1, bank 1, and
  transport registers that would make the pipeline 9 or 10 cycles. The PHY
  side may read every core cycle, which is faster than a real PHY.
* Pointer synchronizers deliver whole values. Gray coding is assumed to
  give the old or the new value of a pointer that moves by one.

Counterexamples
---------------

Each broken variant below gives a counterexample, and each becomes a
testbench test. The first two reset variants are faults of our first
version of the reset handshake, found by the model.

.. list-table::
   :header-rows: 1

   * - variant
     - property that fails
     - trace
   * - ``RELEASE_AT_STEP`` (both models)
     - full queue word written before its read sampled it
     - pipeline: client 0 has one block queued and a second one being
       written when the credit step of a slot (its cycle 2) takes the head
       word and releases it at once. In cycle 3 the queue looks one word
       short of full, and the writer writes the head word at the edge at
       which the macro samples it.
   * - ``TOP_TABLE_REGISTER``
     - credit step used the increment of another table
     - a switch is pending. The last slot of the frame demands client 1
       from table A, and the partition starts overhead index 0 with table
       B before that demand's credit step, which then uses ``inc_b``.
   * - ``CLEAR_AT_ASSERT``
     - reservations exceed the depth on the core side
     - the PHY side has read one entry and the core side has reserved 3.
       The PHY reset clears the read pointer at once, and the core side's
       synchronizer samples 0 before the reset status arrives, so it sees 3
       entries reserved in a FIFO of 2.
   * - ``PHY_RESET_NO_WAIT``
     - PHY side reads an entry that was not written
     - the PHY side leaves reset before the core side has emptied the
       FIFO. It clears its read pointer, samples the core side's old write
       pointer and reads an entry that the core side drops.
   * - ``TWO_PHASE``
     - PHY side reads an entry that was not written
     - a second PHY reset starts just after the first ends. The PHY side
       still sees the first acknowledge high, leaves reset at once and
       reads stale entries while the core side empties the FIFO.
   * - ``RESTART_NO_DRAIN``
     - answer with no open slot
     - a PHY reset while a demand is in the top. The core side restarts
       before its answer, and the answer arrives with no slot to pair
       with.
   * - ``NO_RESERVATION``
     - FIFO written beyond its depth
     - the PCS takes nothing. The partition starts a slot in every cycle
       while fewer than 2 entries are written, and the third write comes 9
       cycles after the first slot started.
   * - ``MASK_AFTER_STEP``
     - reserved word not sampled at the next edge, block lost
     - partitions 0 and 1 demand client 0 in cycle 1. In cycle 3 the step
       of partition 0 is refused and that of partition 1 takes the head
       word, and masking partition 1 afterwards leaves the word reserved
       and the block lost.

Tests that follow from them:

* Full queue. Keep one client's queue full, with the lane offering a
  block in every cycle, while its slots read it. Assert that no bank write
  address equals the read address that the macro samples at the same
  edge, and check every block in the scoreboard.
* Switch with a demand in flight. Give a client ``inc_a`` = 65536 and
  ``inc_b`` = 0 and name it in the last slot of table A, then request a
  switch. The reference model steps each demand with its own table, and
  every slot's block or IDLE must match it across the switch.
* PHY reset mid-traffic. Assert ``phy_rst_nK`` for its minimum length with
  the FIFO partly full, the PCS reading and demands in flight. Assert that
  the synchronized read pointer on the core side never moves back while the
  core side uses it. After LOCAL_FAULT the first block is OVERHEAD index
  0, no block is repeated, and only blocks answered to the open demands or
  held in the FIFO are missing.
* Reset in the first cycle after a reset. Assert ``phy_rst_nK`` again in
  the first ``phy_clk`` cycle after it ends, before ``part_ready`` rises,
  with the same checks.
* Reset with demands at the top. Assert ``phy_rst_nK`` in the cycle after
  a ``dmd_valid``. ``part_ready`` stays low until every answer to an open
  demand has arrived, and no answer is paired with a later slot.
* FIFO fill. Hold ``pcs_ready`` low from reset and release it at random.
  Assert that the FIFO never holds more than ``DEPTH`` entries.
* Conflict. Name one client of lane 0 in slots of partitions 0 and 1 that
  meet in one cycle, with partition 0's credit refusing. Check that
  ``CONFLICT[1]`` counts, that ``CLIENT_STATUS`` of the client is
  unchanged by partition 1's demand, and that no block of the client is
  lost.

Decisions
---------

The interface specification does not say the following. The models
assume them, and the specification should record them.

* The PHY reset uses a four-phase handshake. The PHY side raises its reset
  status only when it sees the core side's acknowledge low, and leaves
  reset only when it sees the acknowledge high. The core side raises the
  acknowledge after it has emptied the FIFO and lowers it when it
  restarts. A reset that starts while the last acknowledge is still high
  would otherwise end at once (``TWO_PHASE``).
* The PHY side keeps its read pointer through its reset and clears it when
  it leaves reset, after the acknowledge. The core side holds its
  synchronized read pointer from the status until it restarts, and the PHY
  side holds its synchronized write pointer at 0 while in reset. No pointer
  then jumps across a synchronizer while the other side uses it
  (``CLEAR_AT_ASSERT``), and a jump of several Gray bits is never sampled.
* The PHY side stays in reset until the handshake has finished, whatever
  the length of the pin's pulse. The minimum reset length alone does not
  cover a core side that is waiting for answers.
* On the reset status the core side drops every FIFO entry and every
  in-order entry except open client slots, and makes no slot until the
  status is low and every open slot has had its answer. Blocks lost to a
  PHY reset are therefore those in the FIFO and those answered to slots
  open when the core side saw the status.
* A word that the macro sampled at the end of cycle 3 can be written from
  cycle 4 on. The write at the end of cycle 4 changes the word only after
  the data register has captured it, which the bank model must confirm.
* Overhead and empty slots are written into the FIFO as soon as they reach
  the head of the in-order queue, one entry per cycle. With that rule a
  slot waits at most 10 cycles from its start.
* Whether a PHY reset keeps a pending table switch is open. We propose
  that it does, since the calendars reset only on ``core_rst_n``, so the
  switch takes effect at the overhead index 0 that ends the reset.
