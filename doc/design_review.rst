===============================
Zeravshan-FSQ design review
===============================

The plan of the fault stall queue was reviewed against the requirements before design work began, by
reviewers who had no part in it. They worked concrete cases through the plan step by step and reported
only faults they could show with a failing case. R1 to R12 come from that review. A second review of the
changed plan added S1 to S6. T1 comes from timing the scan capture mode for release 1.2, M1 to M3
are the counterexamples of the drain scheduler model on the RTL of release 1.2, and F1 and F2 are
faults that the stress run found in every release up to 1.2; release 1.3 mends all five. F3 to F6 are
faults of release 1.3 seen at the ports with legal input, which release 1.4 mends, and F7 came with
release 1.4's drain queue and was found by its stress soak before release. F8 and F9 are faults of
release 1.4 seen at the ports with legal input, which release 1.5 mends; F8 changes the drain queue's
architecture and its area, so its row also gives the cost. F10 came with F9's mend and is mended in
release 1.5 too, as is F11, a fault of releases 1.4 and 1.5 that release 1.5's stress soak found. Each
fix below
is in the Zeravshan-FSQ specification and, where it shows at the ports, in the Zeravshan-FSQ interface
document. The last column names the testbench run, Murphi model or sign-off check that covers each case.
Each run must fail on the unfixed behaviour.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 34 16

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - R1
     - critical
     - Live beats A1, B, C, A2 back to back, A1 and A2 of one stream. The order map returns old data on a
       same-edge write and is written from a registered write-back, so A2 misses three updates, not two,
       and the live path stops. Each stall cycle misses one more.
     - Three pending updates with their stream compares in M1, a four-input loop mux, and held beats snoop
       every write-back.
     - live_rr, murphi/merge_pipeline.m
   * - R2
     - critical
     - Stream 9 drains at seq 40 while stream 5 runs live at seq 40. One order-map value served both, so
       the drain beat advanced row 5 and stream 5 never matched again.
     - A drain register for the draining stream, loaded at drain start and written back at the stop.
       The loop has a live and a drain path, and each head carries a precomputed seq+1.
     - drain_collide, murphi/merge_pipeline.m
   * - R3
     - critical
     - Spill to slot s, resume 0.1 us later, AR to slot s. AXI4 does not order the read behind the write,
       so the slot's old contents leave egress as the stream's data.
     - One write ID so B returns in order. A spilled group stays parked until its B OKAY and only then
       joins the ring list.
     - spill_order, murphi/message.m
   * - R4
     - major
     - Eight streams resumed together with four records each. Draining one stream at a time keeps at most
       four tags busy, refills at about 1 GB/s, and parking fills behind it.
     - The refill engine fetches ahead into the next queued streams while tags and slots are free. Groups
       of resumed streams not yet draining may be spilled.
     - workload: every tag stays busy over the refill window, which the run checks (at least 15 reads
       outstanding on average), and it prints the refill rate that the goal of 3.9 GB/s holds
   * - R5
     - critical
     - Two one-beat groups of one faulted stream park on consecutive cycles. The second append reads the
       queue-map row before the first one's write lands, and the first group is lost.
     - One read-modify-write queue manager with bypasses, fed by one operation queue with a fixed priority
       and bounded waits. Next pointers are in flops.
     - park_groups (murphi/message.m checks list order but leaves out the queue manager's pipeline)
   * - R6
     - critical
     - Stream 9 expects seq 41 and receives 42, after a lost beat or a core reset alone. No source matches
       and every stream stops behind that beat.
     - A live beat without a backlog always leaves and sets the expected value, counting a gap. After a
       core reset streams are unsynchronised. A drain takes its oldest head once all heads are present.
     - seq_gap, reset_core
   * - R7
     - critical
     - A core reset between W beats 2 and 3 of a spill leaves the interconnect waiting for five more beats,
       which the next record supplies. Stale responses and credits survive the reset.
     - ``core_rst_n`` resets the whole core domain at chip level, with the AXI port, ingress source and
       egress receiver. A quiesce bit allows a clean stop.
     - reset_core (mid-burst, and after quiesce)
   * - R8
     - major
     - With synchronous resets, ``in_ready`` stays high until the edge after ``core_rst_n`` falls, and a
       beat accepted at that edge is lost. The same holds for the other ready and valid outputs.
     - Every ready and valid output is ANDed with its domain's asynchronously asserted synchronized reset.
     - reset_core, reset_reg, reset_random
   * - R9
     - critical
     - A B error left the record's fate open, and an R error passed undefined data to egress.
     - Bounded write retries, then the slot is returned and the group stays parked. Bounded re-reads, then
       the stream is failed and the drain moves on. A register command discards a failed stream.
     - axi_errors
   * - R10
     - major
     - A faulted stream's group pauses after two beats while parking is full, is the oldest group, and is
       spilled with two beats, and its last two beats land in a freed slot.
     - An open flag per parking slot, and only closed groups are spilled.
     - park_groups
   * - R11
     - major
     - The locked cell ceiling of 100,000 lets synthesis reach 150,000 cells against an estimate of 50,000.
     - None: the 50,000 is an estimate, and synthesis settings alone move it by half. The design is held to
       it by ``REFILL_TAGS`` and the README's own count.
     - the run record First synthesis: 82,085 to 84,608 cells, REFILL_TAGS set to 16
   * - R12
     - minor
     - The IR budget left out the macros' Liberty power: with it the block draws about 200 mW, about
       286 mA per rail, against the plan's 170 mA.
     - The grid is sized for the full figure, and the specification says how sign-off counts.
     - the sign-off IR check: 1.83% of the supply in the whole sign-off of 595cee1
   * - S1
     - critical
     - Every landing slot holds a record fetched ahead for a stream queued behind the drain, and the
       draining stream's next record has nowhere to land. No slot frees until that drain ends.
     - The refill engine drops the youngest record fetched ahead for another stream and fetches it again
       later. From release 1.1 it drops exactly one record for each slot that the draining stream needs.
     - landing_drop, which fills every landing slot for one stream, drains another and makes the engine
       drop records still in flight; the reference model checks that they are read again, in order and
       once. murphi/message.m fails without the rule. In release 1.1 landing_drop also counts records
       read again beyond the slots a drain needed: 0 in the whole sign-off of 1de808e.
   * - S2
     - major
     - Per-beat arbitration puts a drain beat between two beats of a live group, and a fault or return to
       live decided mid-group splits a group between the live and parked paths.
     - The merge arbitrates per group and holds the grant to the closing beat. Decisions apply at a
       group's first beat, and only closed groups are drained.
     - drain_collide, murphi/message.m
   * - S3
     - critical
     - Groups G1 and G2 of one stream are spilled. G1 gets SLVERR and G2 OKAY. G2 joins the ring while G1
       stays parked, and the drain, ring records first, sends G2 before G1.
     - Groups join the ring list only in parked-list order. OKAYs behind an error are ignored, their slots
       released and the groups spilled again after G1, or kept parked behind it.
     - spill_order, axi_errors, murphi/message.m
   * - S4
     - major
     - A draining stream whose source keeps parking new groups does not empty its backlog, and other
       resumed streams wait indefinitely.
     - Drain turns end after 8 groups or records when another stream is queued, and the stream rejoins the
       tail of the queue.
     - drain_collide
   * - S5
     - major
     - A long drain or a failed stream keeps parking groups that may not be spilled, parking fills, and
       ``in_ready`` falls for every stream.
     - The oldest closed parked group of a draining stream that still has ring or landed records, and of a
       failed stream, may be spilled to the tail of its ring list.
     - spill_order, axi_errors
   * - S6
     - critical
     - A resume starts a drain while the stream's last live beat is still in M1 or M2. The drain register
       is loaded before that beat's update, and a partly sent parked head could be spilled and sent twice.
     - A drain starts only when no live beat of the stream is in I1 to M2, and loads the drain register
       after its last pending update. A partly sent parked group is never spilled.
     - drain_collide
   * - T1
     - major
     - The tester pulses ``core_clk`` and ``reg_clk`` in the same capture cycle. The two trees are built
       for asynchronous domains, ``reg_clk`` reaching its flops about 120 ps before ``core_clk`` at the
       fast corner, so 363 to 460 paths from the register bridge's request side to the core side miss
       hold by up to 127 ps.
     - One clock per capture procedure. The flops of the other domain keep their loaded values through
       the capture edge, so paths between the domains have no hold race and no flop is masked. The
       capture constraints bound those paths by one test cycle and check no hold across the clocks.
     - the capture mode of the sign-off (setup, hold and gating at SS, TT and FF), and the timing run
       with both clocks in one capture in runs/capture.rst
   * - M1
     - major
     - A stream is resumed and faults again in the cycle in which the refill engine inserts it into the
       drain window. The fault clears its queued flag but finds no window entry, so the new entry has
       no leave mark. The faulted stream drains, and its next resume is refused while it holds the
       entry.
     - A stream that faults or fails in the cycle of its insert is inserted as leaving, so it never
       starts and leaves the window at once.
     - drain_collide (fault 1 to 24 cycles after a resume), murphi/drain_scheduler.m
   * - M2
     - minor
     - A stream leaves the window while the descriptor read of its next record is out, and enters it
       again before the read returns. The return finds the new entry by stream and overwrites the read
       position of its ring-list read, so its records are fetched out of order. The RTL cannot build
       this timing, since a descriptor read waits one cycle at most.
     - A descriptor return updates only an entry that waits for a descriptor.
     - murphi/drain_scheduler.m only; no testbench run can reach it
   * - M3
     - critical
     - A failed stream with more ring records than a drain turn takes is discarded while another stream
       waits. After eight records the walker gives the discard no more room, the discard's turn never
       ends, and the refill engine stops for good.
     - A discard counts no groups in its turn, so it keeps a whole turn's room for its fetches.
     - axi_errors (discard of 39 records with a stream waiting), murphi/drain_scheduler.m
   * - F1
     - major
     - Parking and the ring are full, and the draining stream has nothing left but a first beat that
       waits in I0 or I1 for a parking slot. The classifier refuses the final stop for that beat, the
       turn never reaches its limit, and the refill engine asks again every other cycle, so no drain
       frees a slot and ``in_ready`` stays low until a later ATS event on the stream.
     - While a first beat of the draining stream waits for a parking slot and another stream waits,
       the refill engine asks for a turn end instead of a final stop. The stream stays queued, and its
       new group drains in a later turn, after another stream's drain has freed parking.
     - park_groups (a drain with nothing left but a first beat waiting, three leads), fault_storm
       (long seeds of the soak)
   * - F2
     - critical
     - A read of a draining stream's ring record fails for good, and its landing slot is freed at once.
       The record before it is still popped, finds no fetched successor and names the walk cursor,
       several records further on, so records drop out of the stream's ring list. The later discard
       follows a stale descriptor into other streams' lists and frees their slots, which spills reuse
       while they are still linked, and another stream's records leave egress.
     - The failed record keeps its landing slot, in the used state but skipped by the pop search,
       until its stream leaves the window, so the pop of the record before it names it as the
       successor and the ring list stays whole for the discard.
     - axi_errors (a failure behind a part-sent record, with the discard's reads checked slot by
       slot), fault_storm (long seeds of the soak)
   * - F3
     - critical
     - A spill write gets an error, and its repeated write gets one too, in the cycle after its last W
       beat, while that write is still the active job, or while a younger group's repeated write is
       outstanding. The error is taken as one behind an earlier error and handled as an OKAY, so the
       group joins the ring list unwritten and the failed write's contents leave egress. A younger
       group can also be spilled while its predecessor goes back to parking.
     - A response is ignored only when it answers a later group than one being written again, by a
       registered flag per outstanding write. An error never moves a group to the ring list, and the
       victim choice sees a predecessor that returns to parking in the same cycle.
     - axi_errors (spill error order at B latencies 1 to 120, the cases of one and of two groups in
       error)
   * - F4
     - critical
     - A discard whose stream has nothing left but a first beat waiting for a parking slot, with
       parking and the ring full and other streams queued. F1's turn end left discards out, so the
       discard asks for a final stop that the classifier refuses, and the block stops.
     - A discard ends its turn as a drain does, keeps its stream failed, and drops the group that
       parked meanwhile in its next turn.
     - axi_errors (discard with a first beat waiting, two fixed rounds)
   * - F5
     - major
     - Two streams resumed a few cycles apart on an idle block, or a stream that leaves a full window
       at a turn end: the window is filled from a scan of sixteen streams a cycle, which takes the
       lowest-numbered pending stream of its group, so drains leave the order of the drain queue and a
       waiting stream can wait 64 turns.
     - Release 1.4 kept the first eight waiting streams in their order of arrival in a short queue,
       whose head entered the window as soon as it had room, and F8 found the order lost beyond eight.
       Release 1.5's drain queue holds every stream.
     - drain_collide (queue order on an idle block and under turn rotation)
   * - F6
     - minor
     - A turn takes its stream's last backlog group at the turn limit. The stop is asked at once and is
       not final, since the parking pop is still pending, so the stream stays queued with nothing left
       and its next group parks and waits for another turn.
     - At the turn limit with nothing left to present the turn waits for its pops and ends final.
     - drain_collide (turn end for 6 to 17 parked groups)
   * - F7
     - critical
     - The stream at window entry 0 faults during its drain start, and its resume is taken before or in
       the cycle of the merge's start acknowledge. The acknowledge clears the queued flag that the resume
       set for the rejoin, so a later resume queues the stream a second time. Both copies enter the
       window, one waits for its ring-list read for good, and once it is entry 0 no drain starts:
       parking fills and ingress stops.
     - The start acknowledge leaves the queued flag of a leaving entry as it is.
     - drain_collide (fault and resume across the drain start, 25 offsets), fault_storm (soak seed
       147)
   * - F8
     - major
     - 24 streams resumed three cycles apart while egress credits are withheld, so that no drain ends.
       After the eighth waiting stream, F5's short queue sends every join to the pending set, and the
       scan of sixteen streams a cycle takes the last eight in stream-number order, not in the order
       of their resumes.
     - A drain queue of 256 entries, one for every stream, keeps the order of arrival for any number
       of waiting streams. A fault clears its stream's entry and the hole closes one place a cycle.
       The 2,048 flops of stream numbers and their compares take about 1,680 um² of cells at
       synthesis, so the utilization of the fixed outline goes over its band, which stays open.
     - drain_collide (long drain queue: 24 resumes with credits held, and a pass with two waiting
       streams faulted and resumed again)
   * - F9
     - minor
     - A turn runs past the turn limit while no other stream waits, and other streams join while the
       merge takes the stream's last parked group. The stop is asked at the limit, before that take,
       and its kind is fixed then, so the turn ends as a turn end with nothing left, the stream
       rotates with its backlog flag and its next group parks.
     - A stop asked at the turn limit is withdrawn at the group boundary when the stream has nothing
       left to present, and the turn waits for its pops and ends final.
     - drain_collide (last group at a turn limit: the six resumes swept over 11 offsets, a late
       group that must go live)
   * - F10
     - minor
     - A stream's eighth parked group is followed by a last group of one beat, and another stream
       waits. At the turn limit the stop is asked, and a cycle later ``phead_more`` falls, because the
       last group is read whole into the parked head queue, though the merge has not started it. The
       stop is withdrawn, and the merge takes that group as the turn's ninth.
     - A group staged in the parked head queue, or a bank read on its way to it, counts as left to
       present, both for the withdrawal and for the wait at the turn limit.
     - drain_collide (one-beat ninth group: the second resume swept over four offsets; one-beat last
       groups in the turn-end cases)
   * - F11
     - minor
     - A stream faults as its drain takes its last group and is resumed at the next edge. The resume
       reaches the refill engine in the cycle of the final stop that returns the stream to live, was
       judged with the backlog flag of the cycle before, and marks the leaving window entry for a
       rejoin. The stream takes an empty drain turn, whose stop writes the drain register back over
       a live beat's update of the order map, and ``GAP_COUNT`` counts its next beat.
     - In the cycle after such a stop the rejoin mark is cleared, a rejoin in that cycle is dropped and
       the stream's queued and pending flags are cleared again. A resume that reaches the refill engine
       as its stream's discard end is reported is not taken.
     - drain_collide (a fault and a resume at a final stop, swept over five offsets around the last
       parked beat)

Two further points were raised and taken into the plan, though they were not faults. The macros' 2,668
inputs need about 50 ps of hold, so 5,000 to 13,000 integer hold buffers are allowed for in the pin
channels. The first sequence loop was about 20 gate levels, some 860 ps in RVT at the slow corner, so the
loop was reworked to select precomputed seq+1 values in about 12 levels.
