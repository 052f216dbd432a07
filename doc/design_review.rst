Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it (R1 to R10). A second reading of the
plan added S1 to S3. The revised plan, with the conflict check in a stage
of its own (P1), and the interface specification were then read by a
reviewer who had only the requirements and those two documents, which gave
V1 to V10. The floorplan revised at RTL freeze for the 3:1 outline, with
its reset distribution and shift-mode clocking, was read the same way,
which gave F1 to F6. The clock gates on the bank ports, added after
release 1.0 for power, were worked through the same way, which gave G1 to
G3. The plan for release 1.2, which adds ``rpf`` and ``REVISION`` as an
ECO on the 1.1 layouts, was read against the 1.1 RTL, flow and records,
which gave E1 to E4. A run with two clients on one lane within the pacing
rule showed D1 in the per-lane repeat rule of deletion, and D2 is the
hazard of the per-client table that replaced it. Each row gives the
failing case, its severity, the fix now in the plan or the specification,
and the run that covers it. Runs are named by their testbench plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The macro samples the read address at its own clock edge and gives
       data after the next one. A separate address register beside the
       bank put the FIFO write at cycle 8, and two transport registers
       gave 11 cycles against the bound of 10. A fixed-latency merge then
       wrote an overhead block into the same cycle as a late top block.
     - serious
     - The read address is driven from the credit-step register and the
       macro's own register is the next stage. The partition pairs each
       answer with its oldest open top slot, so its merge does not depend
       on the top's latency.
     - RTL assertion that each top slot is written within 10 cycles;
       ``test=switch``
   * - R2
     - A full 6-word queue issues a read of word B+2. If the count drops at
       the decision, the writer takes B+2 in the next cycle, before the
       read samples it, and the head block is lost.
     - serious
     - A word is released only at the edge where its read samples the
       macro, and one word is never read and written in one cycle.
     - ``test=directed``; RTL assertion on the bank ports
   * - R3
     - At depth 12 the pointers wrap from Gray 11100 to 00000, three bits
       at once, and a sample during the change reads a false count. The
       round trip also needs more than 12 entries.
     - serious
     - Depth from 14 to 24, and 16 is taken. A depth that is not a power
       of two uses codes centred in the next larger reflected Gray code.
     - ``test=workload,phy_clocks=8``; workload underrun count 0
   * - R4
     - A client at 9,999 blocks per 10,000 slots, or with a queue running
       dry, gets an idle in the middle of a frame, and the far end takes
       the frame as errored.
     - serious
     - Idles go only in front of a block with the boundary flag. A refusal
       inside a packet becomes a deficit, and an empty queue inside a
       packet gives a counted ERROR.
     - ``test=directed``
   * - R5
     - With one free entry the partition demanded every cycle until the
       first answer returned, and overwrote unread entries. From reset
       with ``pcs_ready`` low, 23 demands went out for 16 entries.
     - serious
     - Every slot reserves its FIFO entry when it starts. A PHY reset
       clears the reserve pointer with the write pointer.
     - ``test=fill``; RTL assertion on FIFO occupancy
   * - R6
     - Client 9 moves from 2 slots to 4 at a calendar switch. With one
       increment register the rate is wrong on one side of the switch for
       up to 104.8 us.
     - serious
     - Each client has an A and a B increment, every demand carries its
       table, and the step uses that table's increment.
     - ``test=switch``
   * - R7
     - The crossbar carried 64 payload bits, so a start block reached the
       partition without its sync header.
     - moderate
     - Each bank's bus carries 65 bits, payload and control flag.
     - every run; the scoreboard compares all 66 bits
   * - R8
     - Partitions 2 and 3 name clients of bank 2 in one cycle. Both credit
       steps run and both read pointers move, but one read is lost.
     - moderate
     - Conflicts are masked in their own stage before the credit step,
       and a masked demand changes no state but its counter.
     - ``test=conflict``
   * - R9
     - A 190-block burst of a 5G client fills its queue, and lane 3 then
       accepts one block per 12.8 ns for 2.3 us while its other clients
       run dry.
     - moderate
     - The pacing rule ties the burst allowance to ``hwm`` and ``size``,
       and lane stalls are counted per client.
     - ``test=directed``
   * - R10
     - With 100 ps of skew, the top's lane register can clock 100 ps
       before the partition's ``blk_`` registers, and flat hold fails on
       about 108 inputs per partition.
     - moderate
     - The top's port-facing registers are clocked from the branch that
       feeds their partition's clock pin, and the partition's port hold
       margin covers the residual skew.
     - flat timing at SS, TT and FF in both modes; hold-buffer report by
       cause
   * - S1
     - A full-rate client with one slot starts a packet from an empty
       queue. The next block arrives one core cycle late, as pacing
       allows, finds the queue empty inside the packet, and an ERROR
       destroys a good packet.
     - serious
     - A client starts a packet only when ``avail`` reaches its
       ``start_level`` or its queue holds a terminate block. The queue
       counts terminate blocks through the end flag.
     - ``test=directed``
   * - S2
     - Ingress budgets counted from the clock pin leave 63 ps for the
       output path and need 450 ps of hold delay on 576 inputs.
     - none
     - Port budgets count from the mean clock arrival at the port
       registers, as the constraints set them, so insertion delay does
       not enter the budget. The integration notes state the reference.
       The routed top still needed hold repair at about 50 ingress
       inputs (33 ps before repair, met after).
     - port budgets and hold in the top's whole sign-off
   * - S3
     - With the core side alone in reset, ``phy_data`` had no defined
       value. Holding the last block repeats client data, and clearing it
       sends an illegal header.
     - serious
     - The PHY output sends LOCAL_FAULT whenever the FIFO is empty or the
       core side is in reset, and resumes at OVERHEAD index 0.
     - ``test=resets``
   * - P1
     - The partition's ports are registered on both sides, so the
       conflict check could not sit in the demand register's cycle.
     - moderate
     - The check takes its own stage, and the pipeline is 9 cycles
       against the bound of 10. The FIFO depth is derived for 10.
     - RTL assertion that each top slot is written within 10 cycles
   * - V1
     - PHY 3 is held in reset for milliseconds and software reads a
       register of partition 3. The partition cannot answer in reset, so
       the register port waits for ever and blocks every address.
     - serious
     - The top forwards an access to a partition only while its
       ``part_ready`` is high and answers it otherwise. ``PART_STATUS``
       moved into the top.
     - ``test=resets``
   * - V2
     - A core reset clears the write pointer while the PHY side still
       reads. The jump back is not a one-bit Gray change, so the PHY side
       sees 19 entries in a 16-entry FIFO and sends stale blocks.
     - moderate
     - The specification gives the handshake of two ready flags. Each
       side freezes its pointer, and clears it only while the other side
       holds it.
     - ``test=resets``; protocol model
   * - V3
     - The pacing rate was the slot rate, but overhead takes 97.7 ppm
       and the PHY may be 100 ppm slow. A 10-slot client with no
       deletable blocks filled 56 free words in 0.73 ms and stalled its
       lane within the rule.
     - moderate
     - The rule now uses the guaranteed drain rate, and counts only
       blocks that cannot be deleted.
     - ``test=directed``
   * - V4
     - An idle that finds ``avail`` at ``hwm`` is queued, so a burst of
       ``B`` reached ``hwm + B + 2`` words in use plus a read in flight.
     - moderate
     - ``hwm + B + 5 <= size``, which also covers the two cycles for
       which the deletion flag is registered.
     - ``test=directed``
   * - V5
     - With an increment of half of ``ONE``, a started packet is sent at
       the slot rate and runs dry after 16 blocks.
     - moderate
     - The increment is a trim within 1000 ppm of ``ONE``, and the rate
       rule includes it.
     - ``test=directed``
   * - V6
     - The head flags of the next word sit beside the bank, about 195 um
       from the credit unit, inside the one-cycle loop.
     - moderate
     - Each client keeps its head flags in registers, and the lookup of
       the next word's flags runs beside the bank outside the loop.
     - placement timing of ``fra_top``
   * - V7
     - The collision table left out enable and ``hwm`` writes against
       blocks in the lane, a disable against blocks being read, and
       ``OH_ID`` within a frame.
     - moderate
     - Rows added to the Interface specification.
     - ``test=directed`` reaches these writes, but not in the critical
       cycle; the Interface specification lists that as not covered by
       the bench
   * - V8
     - An invalid header between packets queued ERROR with its end flag
       clear, so the client counted underruns for ever once quiet.
     - minor
     - The ERROR keeps the client's between-packets state.
     - ``test=directed``
   * - V9
     - A misconfigured partition 0 names a client of lane 3, and a
       correct partition 3 loses the conflict and sends an idle inside a
       packet.
     - minor
     - The partition whose index equals the bank wins, so a correct
       partition never loses.
     - ``test=conflict``
   * - V10
     - The crossbar's 520 bits cross every column boundary. The strip
       offers about 656 M6 tracks and 290 M4 tracks where a bank blocks
       M1 to M4.
     - moderate
     - The first route at 2.79:1 overflowed in the middle columns
       where every lane's bus meets. The strip grew until they routed,
       and the outline is 2.59:1, against the plan's 3:1.
     - the top's routing record; the outline stays open
   * - F1
     - Each partition's ``scan_clk`` pin fed by its own chain from the
       ``scan_clk`` port shares nothing with the path to its ``core_clk``
       pin but the port: about 430 ps unshared at SS, so 5% derates alone
       put the pins 43 ps apart in shift, against a 25 ps window, and one
       chain cannot match a mostly-wire path at SS and FF.
     - serious
     - In test mode the partition's PHY mux takes its ``core_clk`` pin,
       which the top drives with ``scan_clk``, and the partition's
       ``scan_clk`` pin is gone. Both sides of every crossing then share
       one pin, and the partition's own timing sees the split.
     - flat timing in shift at SS, TT and FF (own checks)
   * - F2
     - ``DEPTH`` 24 was chosen as the depth nearest the partition's size
       estimate, not from the function. The eight entries beyond 16 cost
       about 1,400 cells and 566 flops in each partition, about 11,200
       cells in the block, and about 8 PHY cycles (10 ns) of latency on
       every PHY, since the sequencer keeps the FIFO full.
     - serious
     - ``DEPTH`` is 16, from the round-trip budget, which needs 14. The
       partition has the width that the 3:1 outline leaves it and is as
       high as its cells need at the specification's 58%.
     - ``test=fill``, ``test=resets`` and ``test=workload,phy_clocks=8``
       at depth 16; the partition's sign-off
   * - F3
     - The 20 ps hold margin at the partition's core-side ports against
       10 ps of skew plus 5% derates on the partition's 220 ps tree and
       the 6 ps by which flat timing is worse gives 38 ps at SS.
     - minor
     - No change to the margin. Flat timing of both levels, with derates,
       measures these ports directly.
     - flat timing in func at SS, TT and FF (own checks)
   * - F4
     - The shift reset split of 5.5 ns and 2.5 ns is not 75% and 25% of
       the 8.0 ns left after the 2.0 ns budget.
     - minor
     - The plan now says the split is of the scan period, with the 2.0 ns
       taken from the top's share.
     - the constraints of both levels
   * - F5
     - The floorplan text credited a transport register that the 9-cycle
       pipeline does not have.
     - minor
     - Text corrected; the pipeline has none, and the bound of 10 leaves
       room for one.
     - placement timing of ``fra_top``
   * - F6
     - The partition's pin table gave no edge to ``core_rst_n`` and
       ``scan_clk``, on which the reset tree and the shift clocking rely.
     - minor
     - Both are in the table, at the north centre beside ``core_clk``.
     - the floorplan check in CI
   * - G1
     - ``read_enable`` rises after edge n and the macro samples it at edge
       n+1. The gate's latch is open in the low half of cycle n and closes
       at edge n+1, so the gate passes edge n+1. A read gate driven from
       ``read_enable_next``, which would give the gate a whole cycle of
       setup, passes edge n instead, where ``ren_in`` is still low, and
       holds edge n+1: the read is lost and the crossbar sends the word
       read before. ``write_enable`` is decoded in its own cycle and meets
       the gate's setup at the gate's clock pin, which is earlier than the
       macro's pin by the gate's delay.
     - serious
     - Each gate takes the net on the macro's own enable pin. The write
       enable's path is timed to the gate by the clock gating check.
     - ``make formal-bank``, whose bad case ``read_gate_late`` (a gate a
       cycle late) fails on ``same_read_data``; gating slack in the top's
       sign-off timing, which needs a layout with the gates
   * - G2
     - Bank 2 reads word 5 at edge n, and ``ren_in`` is low at edge n+1,
       so the read gate holds ``rclk`` low. The bank's data register in
       ``fra_queue`` loads ``read_data`` at every edge, word 5 at edge n+1
       and again at edge n+2, as it did when the macro ignored edge n+1.
       The contents change only at an edge that the write gate passes.
     - none
     - No change. ``ren_in`` and ``wen_in`` stay on the macro.
     - ``make formal-bank``: read data and contents equal to a bank
       clocked on every edge at every step, with the case reached by a
       cover
   * - G3
     - In shift, ``read_enable`` holds whatever the chain shifts into it.
       With the test enable low, the read port would see a ``scan_clk``
       edge only where that bit is 1. No data would differ, since the
       macro ignores an edge with its enable low, but the bank's clock in
       shift would follow the pattern, unlike every other gated clock of
       the design.
     - minor
     - Both gates take ``scan_en`` as test enable, so every edge passes in
       shift and the enables on the macro decide, as before the gates.
     - ``make formal-bank`` (``open_in_shift``, and the bad case
       ``write_gate_no_test_enable`` fails on it); the top's shift mode
       at sign-off
   * - E1
     - ``crc_fixed_ahead`` steps the CRC over the whole fixed payload every
       cycle, and payload bit 24 reaches nine of the sixteen CRC bits.
       Placing the cells of the patched RTL's synthesis copies those nine
       cones, about 100 XOR2 before sharing, and passes the partition's
       cap of 60 added cells before any hold buffer.
     - serious
     - The netlist change is a minimal patch derived from the RTL change.
       ``rpf`` enters through one XOR2 on the D input of each CRC
       register that bit 24 reaches, and the registers that 1.1 held at a
       constant are rewired. Equivalence to the synthesized patched RTL
       proves it.
     - ``equiv``, ``rtl`` and ``frozen`` in the sign-off of
       ``fra_phy_rpf``, and its cells-added goal
   * - E2
     - An ``OH_ID`` write crosses the register port and the top's decode,
       and an overhead slot starts on FIFO room from the asynchronous PHY
       side. The ports show only the old or the new ``rpf``, so an RTL
       that takes ``rpf`` from the slot's own cycle passes the bench.
     - moderate
     - A formal proof on the patched overhead generator that payload bit
       24 and the CRC at an overhead slot follow ``rpf`` of the cycle
       before. The bench keeps its old-or-new acceptance near a write.
     - ``make formal-rpf`` and its bad case; ``test=rpf``
   * - E3
     - The top's flow stamp covers the partition's LEF and Liberty in the
       views folder. ECO views written there either fail ``make signoff``
       before the ECO exists, or time the 1.1 top against 1.2 arcs and
       make the next top target delete the 1.1 routed databases that the
       top's ECO starts from.
     - serious
     - The ECO's views go to a folder of their own, read by the top's ECO
       stage and by ``fra_top_rpf``. The 1.1 views target, folder and
       stamp stay as they are.
     - the 1.1 final DEFs of the 1.2 run equal those of the 1.1 release
       run, header aside
   * - E4
     - CI ran only lock, design and bench on the patched configurations,
       so a drawn mutant on ``rpf`` or an uncovered branch of the new read
       term would land green and show only in ``make signoff``.
     - moderate
     - CI runs coverage and mutants on the patched configurations too.
     - CI runs lock, design, bench, coverage and mutants on
       ``fra_phy_rpf`` and ``fra_top_rpf``
   * - D1
     - Client 0 sends one sequence ordered set in every other cycle of
       lane 0, and client 1 its own blocks in the cycles between, both
       within the pacing rule. Each copy of client 0 is compared with the
       lane's last queued block, which is client 1's, so none is dropped.
       Client 0's region fills, the write stage holds its block, and
       ``ing_ready[0]`` is low for 5,405 of 6,375 cycles while client 1's
       blocks wait. Client 4, alone on lane 1 with the same set in every
       cycle, has 5,898 drops and no stall. A client that carries a fault
       sends its ordered sets at its own clock, up to 200 ppm faster than
       its slots drain, and stalls every client of its lane.
     - serious
     - A repeat is judged against the last block queued for the same
       client, whatever the lane queued for other clients in between. A
       table of 32 entries beside the lanes keeps a valid bit and the 52
       varying bits of each client's last queued sequence ordered set,
       written from whichever lane queues the client.
     - ``test=shared_lane``; ``test=directed``, ``directed_deletion``
   * - D2
     - The table is written with the queue write, and the check is made a
       cycle earlier at the skid buffer's pop. A block popped while the
       client's previous block is being written would be compared with
       the entry from before that write. Above ``hwm``, after sequence
       ordered set S and a signal ordered set, a second S would be
       dropped although the signal set came between, and after S, T, T
       the second T would be queued.
     - serious
     - The check compares with the write stage when it holds a block of
       the same client, and with the table otherwise.
     - reached in ``test=workload,phy_clocks=8``, ``test=switch`` and
       ``test=resets``, whose scoreboard accepts either outcome there
