=============================
Zeravshan-FSQ specification
=============================

Zeravshan-FSQ is the fault stall queue on one host-write port of the I/O MMU. The network processor has
four such ports, one per host-write DMA cluster. Writes from the cluster pass through the queue to the
host fabric at one beat per cycle. When the ATS unit reports a translation fault on a stream, the later
writes of that stream are parked in on-chip SRAM, and when parking runs short, whole write groups are
spilled to a pinned ring in host DRAM over an AXI4 manager port. When the fault is resolved, the queue
fetches the stream's ring records back and the ordering merge sends refilled, parked and live beats so
that each stream leaves in its arrival order. Streams without a fault keep flowing past one that has
one, unless a shared resource is full, as described below.

The block is one flat level, ``zfsq``, in ASAP7 at 1.1 GHz, with about 50,000 standard cells (an
estimate) and 22 SRAM macros, on a restricted cell list. At that size a flat run takes a few minutes
of placement, so partitions would only add port budgets and abstracts. Everything seen at the ports
and registers is specified in the Zeravshan-FSQ interface document, which this document does not repeat. Here we explain
how the block meets it and derive its main sizes and margins.


Beats, streams and write groups
===============================

A beat is 384 bits: 256 bits of data, 32 byte enables and a 96-bit header. Inside the block a beat is
packed as ``{hdr, be, data}``. The queue reads three header fields (stream, seq and last) and carries
the whole beat to egress unchanged. There are 256 streams, and each stream numbers its beats modulo 2^16.

A write group is one to four beats of one stream, sent one after another at ingress and closed by a beat
with ``last`` set. Four beats (128 bytes) is the largest group, because a spill record holds one group
and its metadata in one 256-byte burst. The group is the unit of decision in the block: a group
goes live or parks as a whole, is spilled as a whole and leaves egress as a whole. Because a group may
pause at ingress, the block also has the notion of an open group, one whose closing beat has not arrived
yet. Only one group is open at ingress at a time.

Two ingress mistakes close a group early and count as protocol errors: another stream's beat arriving
inside an open group, and a fourth beat without ``last``. In both cases the block closes the group and
carries on, so a misbehaving source costs a counter increment rather than a hang. The exact rules are in
the interface document, section Beats and write groups.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 16 18 50 16

   * - unit
     - module
     - job
     - estimate
   * - ingress classifier
     - ``zfsq_classifier``
     - skid buffer and ingress register, per-stream faulted and backlog flags in flops, ATS event
       intake, live or park decision, protocol errors
     - 6,000 cells
   * - parking buffer
     - ``zfsq_park``
     - two banks of parking SRAM, group-slot allocator, per-stream parked and ring lists in the queue
       map, bank arbitration
     - 9,000
   * - spill engine
     - ``zfsq_spill``
     - victim choice, record assembly, AXI AW, W and B, ring slot pool, descriptor writes
     - 7,000
   * - refill engine
     - ``zfsq_refill``
     - drain queue and scheduling, descriptor walk, AXI AR and R, read-tag table, landing buffer and its
       slot state
     - 11,000 at 32 tags
   * - ordering merge
     - ``zfsq_merge``
     - order map, sequence loop, drain register, three-way 384-bit select, egress register and credits
     - 9,000
   * - register port
     - ``zfsq_regs``
     - ``reg_clk`` handshake bridge, registers and counters in ``core_clk``
     - 4,000

Leaf wrappers stand between the logic and the library: ``zfsq_sram_256x64``, ``zfsq_sram_2p_128x64``
and ``zfsq_sram_64x256`` for the macros, ``zfsq_clock_gate`` for the integrated clock gate, and
``zfsq_sync`` and ``zfsq_reset_sync`` for the synchronizers. The number of outstanding refill reads,
``REFILL_TAGS``, was planned at 32 and may be set from 16 to 32. After the first synthesis it is set to
16, the end of its range nearest the 50,000-cell estimate, and the README gives the synthesized count.

Live path
---------

The live path has six register stages. A beat accepted at edge 0 into an empty skid buffer is in I0
after edge 0 and in E0 after edge 5, so ``eg_valid`` is high for it in the sixth cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - I0
     - ingress register, behind a two-entry skid buffer so that ``in_ready`` comes from a flop
   * - I1
     - read the stream's flags (a 256-to-1 select), decide live or park at the group's first beat, and
       present the order-map read address
   * - M1
     - the order map returns the stream's next expected seq (about 240 ps after the edge, an estimate
       from the typical-only macro model), registered. The stream is compared with the three pending
       updates
   * - M2
     - the sequence loop: compare, select the next expected value, load the write-back register
   * - M3
     - 384-bit source select (live, parked head, landed head) from registered source heads
   * - E0
     - egress register, with the credit check

The classifier decides live or park as the first beat of a group leaves I0, from the stream's faulted
and backlog flags. An ATS event is registered at the edge that accepts it and bypassed into the decision
of the following cycle, so a group decided after that edge already sees it. The later beats of a group
follow the decision of its first beat, which is what keeps a group whole when a fault arrives in the
middle of it.

The sequence loop
-----------------

The merge keeps each stream's next expected seq in the order map, one 64-bit row per stream, and uses it
to count gaps and to load the drain register. A live beat of a stream without a backlog always leaves.
Its seq plus one becomes the next expected value, and if its seq was not the expected one, the gap
counter rises. After a core reset all streams are unsynchronised, and its first beat sets the expected
value without a gap.

For back-to-back beats of one stream, the compare, the select of the next expected value and its
write-back must close in one cycle. This loop cannot be pipelined away, because the next beat of the same
stream needs its result in the following cycle, and the 7-cycle latency leaves no room for a replay.

**Why three pending updates.** The order map is read at the edge that starts M1. It returns the old word
when a row is read and written at the same edge, and it is written from a registered write-back. Take
live beats A1, B, C and A2 back to back, where A1 and A2 are of stream 5. When A2 is read at edge ``t``,
A1 is three stages ahead: it left M2 at ``t-1``, sat in the write-back register, and is written at edge
``t``, which the same-edge read does not see. The updates of B and C are missed in the same way. So a
beat in M2 can miss the updates of the three beats ahead of it, and the merge keeps those three pending
updates with their streams. The stream compares against them are made in M1, one stage early, so the
loop itself only sees a four-input mux: the order-map word or one of three pending values. A beat held
in M1 or M2 by a stall snoops every write-back into its held value, since a held beat misses one more
update for each cycle it waits.

**The drain register.** A drain beat must be compared with its stream's expected value, while the
single read port of the order map is busy with the live stream. The merge therefore keeps a dedicated
drain register for the draining stream. It is loaded from the order map when the drain starts, after
the stream's last pending update, and written back when the drain stops. The loop has two paths: the
live path compares the live head with the order-map value, and the drain path compares the draining
stream's head with the drain register. Without this register, stream 9 draining at seq 40 while stream
5 runs live at seq 40 would match stream 5's value, advance row 5, and leave stream 5's live beats
mismatched from then on.

**Precomputed seq+1.** Each head carries its seq plus one, computed a stage earlier, so the loop selects
the next expected value without an adder. That leaves about 12 gate levels. At the slow corner an RVT
gate costs about 35 ps, or about 420 ps for the loop, against roughly 800 ps left of the 909 ps period
after 27 ps of setup uncertainty and the flops' clock-to-output and setup. It is still the tightest path
in the block, so it is placed as one compact cluster beside the order map and may use LVT or SLVT cells.
The 384-bit data stays out of the loop. Only the registered select drives the M3 mux.

Source select and egress
------------------------

The merge arbitrates per group. Once a source's group has started at egress, the merge holds the grant
until that group's closing beat, so no beat of another group can come between. Whenever the live and the
drain head are both ready at a group boundary, the merge alternates between the two sources, so under
full live load a drain gets close to half of the egress groups. Within a drain, landed beats go first
while the stream has ring or landed records not yet sent, then parked beats. The live latency bound
applies without contention only.

``eg_valid`` is raised only with a credit in hand. The egress credit counter starts at ``EG_CREDITS``
(32), and each ``eg_credit`` pulse returns one. When credits run out, E0 holds its beat and the hold
travels back through the live path to ``in_ready``.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 17 22 45 16

   * - memory
     - macros
     - organisation
     - owner
   * - parking data
     - 8 × fakeram_256x64
     - two banks of four macros side by side, 256 beats of 256 bits per bank, one beat per access
     - ``zfsq_park``
   * - parking metadata
     - 4 × fakeram_256x64
     - two per bank beside the data, 128 bits (byte enables and header) per beat
     - ``zfsq_park``
   * - spill descriptors
     - 2 × fakeram_256x64
     - 512 entries of 64 bits, one per ring slot, and slot bit 8 selects the macro
     - ``zfsq_spill``, read by ``zfsq_refill``
   * - order map
     - 2 × fakeregfile_128x64
     - 64 bits per stream, and stream bit 7 selects the macro
     - ``zfsq_merge``
   * - queue map
     - 2 × fakeregfile_128x64
     - 64 bits per stream: heads, tails and counts of the parked and ring lists
     - ``zfsq_park``
   * - landing buffer
     - 4 × fakeram7_64x256
     - 32 landing slots of one record each
     - ``zfsq_refill``

The four sequence-map macros give 128 bits to each of the 256 streams. They are split into two 64-bit
halves so that the merge (order map) and the queue manager (queue map) each own a read and a write port.
After a core reset both maps are cleared by a sweep of 128 cycles, one row of each macro per cycle. The
parking, landing and descriptor rows are always written before they are read, so they need no sweep.

**Parking.** Parking is managed in group slots of four beats, 64 slots per bank and 128 in all. Slot
``s`` of a bank takes rows ``4s`` to ``4s+3`` of each of its six macros. The classifier writes a group
into one bank, and reads by the merge and by the spill engine use the other bank in the same cycle. A
write to a bank has priority, and a read of that bank waits a cycle. Each slot has an open flag, so the
spill engine does not take a group whose closing beat has not arrived. Parking-slot next pointers are in
flops.

**Queue manager.** The queue map is updated by one read-modify-write pipeline inside ``zfsq_park``. Each
list operation (append a closed group, move a spilled group to the ring list, pop a drained group or
record, free a slot) enters one operation queue with a fixed priority: appends first, and the other
kinds with a bounded wait. The pipeline bypasses each update that a later read can miss, for the same
reason as the order map. Without the bypass, two one-beat groups of one faulted stream parked on
consecutive cycles would both link onto the old tail, and the first group would be lost. Each ring
record's next pointer is written into its predecessor's descriptor when the record joins the list.

**Landing buffer.** A landing slot holds one record. Slot ``k`` takes row ``k`` of each of the four
macros for its data and row ``32+k`` for its metadata, and the record's beats are placed so that each
beat's data and its metadata lie in different macros. The merge can then read a full 384-bit beat in one
cycle.

.. list-table::
   :header-rows: 1

   * - record beat
     - contents
     - macro
     - row
   * - 0 to 3
     - data of group beats 0 to 3
     - 0 to 3
     - ``k``
   * - 4
     - metadata of group beats 0 and 1
     - 2
     - ``32+k``
   * - 5
     - metadata of group beats 2 and 3
     - 0
     - ``32+k``
   * - 6 and 7
     - not stored. Beat 6 gives the group's beat count, and both responses are checked
     -
     -

Group beat 0 is read from macros 0 and 2, beat 1 from 1 and 2, beat 2 from 2 and 0, and beat 3 from 3
and 0. An R beat is written from its input register into one macro. If that macro is also read by the
merge in that cycle, the write wins and the merge waits a cycle, so ``axi_rready`` does not have to fall.

The fakeram and fakeregfile models are typical-only. Sign-off derates them by 10%, and every timing and
power figure here that rests on them (the 240 ps order-map read, the macros' hold and power) is an
estimate. fakeram7_64x256 ships only an empty stub and the fakeregfile model has other ports, so the
project has behavioural models of all three macros in macros/.


Host ring and spill records
===========================

The ring holds up to 512 records of 256 bytes at ``RING_BASE + 256 × slot``. Its base and size are
registers, and spilling stays off until software has set them and enabled it. A record is one AXI4
write burst of eight 32-byte beats, always full, with all strobes set.

.. list-table::
   :header-rows: 1

   * - AXI beat
     - contents
   * - 0 to 3
     - data of group beats 0 to 3, zero where the group is shorter
   * - 4
     - byte enables and header of group beats 0 and 1
   * - 5
     - byte enables and header of group beats 2 and 3
   * - 6
     - record header: stream, first seq, beat count, ring slot
   * - 7
     - zero

The bit positions are in the interface document, section Spill records. A record carries 128 bytes of data in
256 bytes, so half of each spill and refill is metadata and padding. All spill writes use AXI ID 0, so
the B responses return in issue order.

A spilled group stays at the head of its stream's parked list until its B response. On OKAY it moves to
the tail of the stream's ring list and its parking slot is freed. So no refill can read a record that is
not yet in host memory: AXI4 does not order a read behind a write to the same address, and without this
rule a resume right after a spill could fetch the slot's old contents. If the merge takes the group
from parking before the response arrives, the ring slot is released at the response. A ring slot is freed
once the merge has taken the last beat of its record into M3, where the beat may still wait for an
egress credit, so it is not reused while its record may still be read.

A refill read takes one tag per record, eight beats and 256 bytes. The refill engine knows the record's
stream from the ring list it walks and takes the group's beat count from the record header. The read tag
table is held in flops, and each tag owns a landing slot from its AR until its record has been sent or
dropped.


Fault, resume and drain
=======================

A fault event marks its stream as faulted. Each group of that stream decided after the event parks, and
beats already past the decision leave normally. A stream with a backlog (parked groups, ring records or
landed records) also parks its new groups when it is not faulted, so that no beat overtakes an older one.
A resume clears the faulted flag and queues the stream for draining.

The merge drains one stream at a time, in drain-queue order: first its landed records, then its parked
groups. Up to eight queued streams wait in the drain window, which the refill engine drains from its
first entry, and the rest wait in the drain queue in front of it, in their order of arrival. The queue
has 256 entries of one stream number each, with its head at entry 0, which enters the window as soon as
the window has room. Up to three joins a cycle land above the last entry. A fault of a
waiting stream clears its entry, which each entry finds by comparing its stream number with the
fault's, and in each later cycle the entries from the hole up move down one place until it is closed.
The head waits while a hole is open, so there is never more than one. Every valid entry holds a
different stream that is queued and outside the window, so the entries and the one hole fit in 256
places whenever a stream is in the window. With the window empty the head enters in every cycle without
a hole, and a cycle with a hole follows a fault, which takes a stream off the queue, so the queue cannot
fill then either. The stream numbers take 2,048 flops behind one clock gate per entry, which opens when
the entry moves or takes a join. They are read only through a copy of the whole array, so that a
reader of the RTL that infers memories from arrays read by index keeps them as flops rather than a RAM
with 256 write clocks. With the compares this is about 1,680 um² of cells at synthesis, which
takes the utilization of the fixed outline over its band (section Outline). The refill engine walks the
ring lists of the queued streams in the same order, oldest record first, and goes on into the next
streams while tags and landing slots are free, so the tags stay busy when streams have only a few
records each. Landing slots carry their stream. Eight streams resumed together with four records each
would otherwise keep at most four tags busy and refill at about 1 GB/s.

The spill engine evicts only closed parked groups, and of each stream the oldest one not yet spilled, so
a stream's ring records are always older than its parked groups. It evicts groups of faulted streams and
of resumed streams whose drain has not started. A drain that meets a fault stops at the next record or
group boundary, and its landed records are dropped and fetched again later, so landing slots cannot all
be held by faulted streams.

A drain never waits for a missing seq once its heads are present. It takes the oldest head and counts a
gap. The stream returns to live only when its backlog is empty, counting a group that parks in the same
cycle, and the classifier reads that state in the cycle in which it decides. When parking is full and the
spill engine cannot free a slot (ring full, spilling disabled, or writes still outstanding), a beat that
must park waits at ingress and ``in_ready`` falls for every stream. The registers count those cycles.

Rules from the second review
----------------------------

A second review of the plan worked more cases through it and added six rules. The design review record
(Zeravshan-FSQ design review) gives the failing case of each.

1. **Landing slots cannot deadlock a drain.** When the draining stream needs a landing slot and none is
   free, the refill engine drops the youngest record fetched ahead for another stream and fetches it again
   later. Otherwise all 32 slots could hold records of streams queued behind the drain, which cannot leave
   until the drain ends. The section on landing slots says which record goes and when.
2. **Groups leave egress whole and contiguous.** The merge arbitrates per group and holds the grant to the
   group's closing beat. Fault and return-to-live decisions apply at a group's first beat only, and only
   closed groups are drained.
3. **Spill order after an error.** A group moves to the ring list only in parked-list order. After a spill
   error, responses, OKAY or error, of the same stream's later groups still in flight are ignored, their
   ring slots are released, and those groups are spilled again after the failed one, or stay parked
   behind it if it finally fails. Otherwise a later group could reach the ring while an earlier one
   stays parked, and the drain, which sends ring records first, would reverse them.
4. **Drain turns are bounded.** A drain turn ends after ``DRAIN_TURN_GROUPS`` (8) groups or records when
   another stream is queued, and the stream rejoins the tail of the queue. A stream whose source keeps
   parking new groups then cannot hold the merge for ever. A drain whose only backlog left is a parked
   group that is still open waits for it to close. Only the source can end that wait, and its next
   beat of any stream ends it, since another stream's beat closes the open group.
5. **Draining and failed streams can spill too.** The oldest closed parked group of a draining stream that
   still has ring or landed records, and of a failed stream, may be spilled. It joins the tail of the
   stream's ring list, behind the records the drain has yet to send. Without this, a long drain or a failed
   stream could fill parking with groups that nobody may evict, and ``in_ready`` would fall for every
   stream.
6. **A drain starts after its stream's last live beat.** A drain starts only when no live beat of that
   stream is between I1 and M2, and the drain register is loaded after that stream's last pending
   order-map update. A parked group already presented at the parked head and partly sent is never spilled.

Landing slots
-------------

The 32 landing slots go to streams in drain order. A record takes a free slot at its AR and holds it
until the merge has taken its last beat into M3, so a stream queued behind the drain may hold slots with records
fetched ahead. Two rules keep those records from being read twice without need. They are the rules of
release 1.1; release 1.0 dropped more records than a drain needed, as the release notes say.

- A drop frees exactly one slot that the draining stream needs. Only when the draining stream has a
  record to fetch, no slot is free and no dropped read is still waiting for its last beat, does the
  refill engine drop the youngest record fetched ahead for the last stream queued behind the drain
  that holds one. A landed record frees its slot at once. A record still in flight frees it when its
  last beat arrives, and no other record is dropped meanwhile. The stream that lost the record reads it
  again when its turn comes. Streams queued behind the drain never take slots from one another.
- A drain turn that ends keeps the stream's records. The stream moves to the tail of the drain window
  with its landed and in-flight records. It leaves the window, and drops its records, only when the
  window holds eight streams and a resumed stream waits outside it. In that case seven streams drain
  before it, so it does not drain next.

The search for the record to drop is registered. It is made only while the draining stream is the one
that the refill engine would fetch for and no dropped read is outstanding, and the drop itself is taken
one cycle later if the slot is still needed then.

**A fault at the end of a turn.** A stream that faults or fails while its drain turn is settling
leaves the window and is not queued again, whatever the turn's end would have done with it. It drains
only after its next resume. Releases 1.0 and 1.1 queued such a stream again at the end of the turn. A
stream that moved to the tail of the window was then marked queued while it left, its next resume was
refused and its backlog never left egress. One that left a full window was drained again before its
resume. Release 1.2 corrects this. The fault timing sweep of ``landing_drop`` (section Testbench)
fails without the correction of the rotation, and from release 1.3 a second sweep fails without the
correction of the requeue.

**A fault at the start of a drain.** The queued flag of a stream refuses a second join while the stream
waits in the drain queue or the window. The merge's start acknowledge clears the flag
of the stream at window entry 0, except when that entry is leaving. Its fault or failure during the
drain start has cleared the flag already, and a resume taken since has set it again for the rejoin, so
the acknowledge must not clear it. Otherwise a later resume queues the stream a second time, both copies
enter the window, one of them waits for its ring-list read for good, and once it is entry 0 no drain
starts again. The drain start sweep of ``drain_collide`` (section Testbench) fails without this rule.

**A resume at a final stop.** The classifier judges a resume by the stream's backlog flag in the cycle
after the edge that accepts it, and the refill engine takes it a cycle later. A final stop that returns
the stream to live in that later cycle has ended the backlog, yet a stream that faulted as its drain
took its last group still has its window entry leaving, so the resume marks the entry for a rejoin and
sets the stream's queued and pending flags. The stream would then join the drain queue with no backlog,
and its empty turn would write the drain register back over the order map after a live beat of the
stream had updated it, so that ``GAP_COUNT`` counted the stream's next beat although no beat was lost
or out of order. Release 1.5 clears the mark in the next cycle, on the classifier's registered stop
(``drain_stop_cleared``), drops the rejoin if the entry leaves in that cycle, and clears the two flags
again. The stop cannot be read in the cycle of the resume itself, since the live stop settles about
750 ps into the cycle. A resume that reaches the refill engine in the cycle in which its stream's
discard end is reported was accepted while the stream was failed, and is not taken. Release 1.4 has
the fault too. The sweep of a fault and a resume at a final stop in ``drain_collide`` (section
Testbench) fails without the correction.

Drain handshakes
----------------

The refill engine owns the drain queue and picks the draining stream. It asks the merge to start a drain
and holds the request until the merge acknowledges. The merge acknowledges once no live beat of the
stream is in I1, M1 or M2 and it has loaded the drain register, and drain heads are presented from then
on. To end a turn, the refill engine asks the merge to stop at a group boundary, saying whether it sees
no backlog left (final) or the turn is merely over (turn limit, fault or failure). The merge writes the
drain register back to the order map at the stop. A final stop returns the stream to live unless the
classifier parks a first beat of that stream in the acknowledge cycle. In that case the drain goes on
and takes the new group. The classifier clears the stream's backlog flag in the cycle of a stop that
returns it to live.

A stream has something left to present while the refill engine holds a record of it that the merge
has not taken, or the parking buffer a parked group. For parked groups the parking buffer gives two
flags: ``phead_more``, raised while another group follows those being read, and ``phead_staged``,
raised while a beat waits in the two-entry parked head queue or a bank read is on its way to it.
``phead_more`` falls as soon as the last group is being read, before the merge has taken it, so the
refill engine counts a staged group as left too.

A turn that reaches the turn limit while the stream has nothing left to present waits for the pops of
the groups it took, so that the turn that takes the stream's last backlog group ends with a final stop
and the stream returns to live. The merge cannot start a ninth group meanwhile, since it takes only a
group that is staged in the head queue, and a staged group counts as left to present.

The kind of a stop at the turn limit is settled at the group boundary, not when it is asked. The limit
can be reached while no other stream waits, and the turn then runs on until one joins. The refill
engine asks for the stop while the merge may still be taking the stream's last group or record. At the
boundary the stop is withdrawn if the stream has nothing left to present, the merge acknowledges
nothing, and the turn waits for its pops as above and ends with a final stop. A group that is staged at
the boundary but not started, such as a last group of one beat read whole into the head queue, keeps
the stop, so the turn ends after eight groups and that group leaves in the stream's next turn.

The refill engine asks for a turn end instead of a final stop while a first beat of the stream waits in
I0 or I1 for a parking slot (the classifier's ``stall_wait`` and ``block_drain``) and another stream
waits in the drain queue or the window, for drains and discards alike. With parking and the ring full,
only another stream's drain can free the slot that the first beat waits for. The stream stays queued,
with its backlog flag, and its new group drains in a later turn. A discard keeps its stream failed, and
its next turn drops the group that parked meanwhile. With no other stream queued, the first beat waits
until software resumes a faulted stream or discards one, as any ingress stall on full parking does.

Quiesce
-------

``CTRL.quiesce`` lets software stop the AXI side cleanly, for example before a core reset. No new spill
or record fetch starts while it is set. Those already started run to their end, retries included.
``STATUS.idle`` reports when nothing is outstanding on AXI and all egress credits have returned. Live
traffic, parking and drains of what is already on chip go on.


Error handling
==============

An AXI write error (SLVERR or DECERR on B) is retried to the same slot, up to ``SPILL_TRIES`` (4) writes
in all, unless it answers a later group of a stream whose earlier group is being written again, in which
case it is ignored like an OKAY there (rule 3). Only a successful response moves a group to the ring
list. After the last failure the ring slot is returned, the group stays parked and is not chosen again,
and ``SPILL_FAILURES`` counts it. The group leaves by the stream's next drain, and the stream's later
groups stay parked behind it (rule 3).

A read error on any beat of a record drops the record from its landing slot, and the record is read
again, up to ``REFILL_TRIES`` (4) reads in all. Each landing slot keeps an error bit for this. A
persistent error marks the stream as failed in ``FAILED0`` to ``FAILED7``, stops its drain before the
bad record and moves on to the next stream. No beat of an errored read ever reaches egress.

From release 1.3, the failed record keeps its landing slot, in the used state but never popped (its
error bit is set and its tries are used up), until its stream leaves the window. The record before
it is often consumed and popped after the failure, and its pop then names the failed record as its
successor, so the stream's ring list stays whole for the discard. Releases 1.0 to 1.2 freed the slot
at the failure. That pop then found no fetched successor and named the walk cursor, some records
further on, so the records in between dropped out of the list while their ring slots stayed taken, and
the discard followed a stale descriptor into other streams' lists and freed their ring slots (design
review F2).

A failed stream keeps its backlog. Its new groups park and may be spilled (rule 5). It is not drained
again until software discards it through ``DISCARD``. A discard runs like a drain whose beats are
dropped instead of sent. It reads each ring record once, whatever the response, so a bad record cannot
hold it up, and ends with an ordinary final drain stop at which the merge marks the stream
unsynchronised. A fault stops a discard as it stops a drain, and the stream stays failed until software
discards it again. A discard of a stream that is not failed is ignored. Retry counts, counters and the
outcome of each case at the ports are in the interface document, section AXI errors and failed streams.

Protocol mistakes by the peers are handled where they can be: ingress group errors close the group, and
ATS events of a reserved kind are ignored, each with a counter. AXI responses with an unexpected ID are
outside the contract with the interconnect and are not handled.


Resets
======

Both resets, ``core_rst_n`` and ``reg_rst_n``, are asserted asynchronously and released through a
two-flop reset synchronizer (``zfsq_reset_sync``) in their own domain. The other flops have a synchronous
reset or none, because no ASAP7 scan flop has an asynchronous reset. A synchronous reset alone would
leave ``in_ready`` high until the first edge after ``core_rst_n`` falls, and a beat accepted at that edge
would be lost. So each ready and valid output is ANDed with its domain's synchronized reset, whose
assertion is asynchronous, and no port offers or accepts a transfer from the moment its reset is
asserted.

In the ``core_clk`` domain the synchronizer's output drives only those port gates and a register stage
of six flops, from which each unit takes its synchronous reset. So the asserting edge drives a few gates
and six flops within the cycle, instead of the reset logic of some 14,000 flops. The units' flops enter
reset one edge later and leave it one edge later, which the four-cycle minimum below covers.

In ``func`` the pin clears the synchronizer's output flop at once, so a few flops see the assertion
asynchronously. They are the six stage flops, the AXI registers of the spill and refill engines whose
next state reads a gated ready or valid output (the W buffer, the outstanding and retry queues, the ring
slot pool, the B results and the AR and R registers), and on the ``reg_clk`` side the bridge's port
registers and acknowledge synchronizer, which take the synchronized reset directly as their synchronous
reset. Each of them may capture a wrong value at the first edge after the pin falls. This is harmless
because a reset lasts at least four cycles. The stage holds 0 from the second edge, the AXI registers
are cleared by the third edge or are not read before they are written again, and what they pass on
meanwhile is cleared with the rest of the domain. The bridge's registers are cleared at the second
``reg_clk`` edge, while ``csr_ack`` is held low by its gate. The release is synchronous in both domains.

After ``core_rst_n`` the order and queue maps are swept for 128 cycles, and ``in_ready``, ``ats_ready``,
``axi_bready``, ``axi_rready`` and the register acknowledge stay low until the sweep ends.

**Minimum lengths.** ``core_rst_n`` must stay low for 4 ``core_clk`` cycles and ``reg_rst_n`` for 4
``reg_clk`` cycles, with the clocks running. In both domains the reset synchronizer needs two edges, and
each synchronously reset flop then sees at least two edges in reset. The register handshake needs more
only on the ``reg_clk`` side: the bridge must leave reset with the core side idle. The core side sees the
request level fall through its two-flop synchronizer and drops its acknowledge level within about five
``core_clk`` cycles (4.5 ns), far inside the 40 ns of the ``reg_rst_n`` minimum. On the ``core_clk`` side
the acknowledge level is cleared by the reset and stays low through the 128-cycle sweep (116 ns), more
than the three ``reg_clk`` edges the bridge needs to see it low.

**core_rst_n alone** clears the whole ``core_clk`` domain: parked beats, ring bookkeeping, the drain
queue, flags, registers and counters. At the chip level it is applied together with the reset of the AXI
interconnect port, the DMA cluster's ingress side and the egress receiver, because an AXI burst or a
credit in flight cannot be completed or recounted by a block in reset. A core reset between W beats 2 and
3 of a spill would otherwise leave the interconnect waiting for five more beats, which the next record
would supply. The testbench resets its peer models with ``core_rst_n``. The register bridge's ``reg_clk``
side keeps its state, and a request still waiting for its acknowledge is performed after the sweep.

**reg_rst_n alone** returns the ``reg_clk`` side of the bridge to idle and drops ``csr_ack``. The core
side sees the request level fall and returns to idle too. A write already performed in ``core_clk`` stays
performed, the data of a read in flight is lost, and core traffic is not affected.

**Both together**, in any overlap, each meeting its minimum, leave the block as after a core reset, with
the bridge idle on both sides. The four-phase handshake survives a reset of either side alone because
each side returns to its idle level and waits for the other. The outcome of each access that meets a
reset is in the interface document, section Resets.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - everything except the request side of the register bridge
   * - ``reg_clk``
     - 10 ns, asynchronous to ``core_clk``
     - the request side of the register bridge

The registers live in the ``core_clk`` domain. The ``reg_clk`` side registers each request, and its level
crosses to ``core_clk`` through a two-flop synchronizer (``zfsq_sync``), with address and data held
stable while the request is up. The core side performs the access once, holds the read data in a register
and raises an acknowledge level, which returns through another two-flop synchronizer. The read data is
captured on the ``reg_clk`` side only after the synchronized acknowledge is seen, by which time it has
been stable for at least one ``reg_clk`` cycle. These are the only crossings in the block.

The modes are ``func``, ``shift`` and ``capture``. ``scan_mode`` and ``scan_en`` are 0 in ``func``. The
two test modes are described in the next section.


Scan test
=========

Every flop except the four of the reset synchronizers is a scan flop. Scan flops replace the
synthesized flops after the floorplan, and the chains are stitched by placement after a first global
placement, so in the RTL ``scan_out`` is tied to 0. There are 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``): 15 on ``core_clk``, balanced to within one flop, and one on ``reg_clk``. No chain
crosses a clock, so no lockup latch is needed, and latches are banned anyway. The ASAP7 scan flop SDFHx1
has only an inverted output, so each chain inverts at each stage, and the shift test accounts for it.

Clock gates sit behind ``zfsq_clock_gate`` on wide register groups (the 384-bit skid buffer and pipeline
registers, for example), with their test enable on ``scan_en`` so that all flops shift. In
``scan_mode`` each reset synchronizer is bypassed and its domain's reset follows the pin, so no reset
net depends on the synchronizers' flops, which are not on a chain.

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - port
     - ``func``
     - ``shift``
     - ``capture``
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0 for the capture pulse, timed as a test input
   * - ``core_rst_n``, ``reg_rst_n``
     - functional resets
     - 1, held by the tester
     - 1, held by the tester
   * - ``core_clk``
     - 909 ps
     - 10 ns from the tester
     - one pulse, or held low
   * - ``reg_clk``
     - 10 ns
     - 10 ns from the tester
     - one pulse, or held low
   * - ``scan_in``, ``scan_out``
     - unused, last flop of each chain
     - chain data
     - unused, last flop of each chain

**Capture procedure.** The tester loads a pattern with ``scan_en`` high and both clocks pulsing at
10 ns (100 MHz). After the last load edge it drops ``scan_en`` and applies the pattern's inputs, and one
test cycle after that edge it pulses the capture clock once. It then raises ``scan_en`` and unloads the
response while the next pattern is loaded. ``scan_en`` may change up to 4 ns after an edge, the budget of
the scan ports, so it settles well inside the 10 ns cycle. There is one capture pulse per pattern, at
the shift rate.

**One clock per capture.** The tester never pulses ``core_clk`` and ``reg_clk`` in the same capture
cycle. A capture procedure pulses one of them and holds the other low. The two domains are asynchronous in
use, so their trees are not balanced against each other: at the fast corner ``reg_clk`` reaches its flops
after 51 to 63 ps and ``core_clk`` after 136 to 190 ps. With both clocks pulsed together, the paths from
the bridge's request side to the core side would miss hold at 363 to 460 endpoints, by up to 127 ps at
the slow corner, and fixing that would take hundreds of hold buffers on paths that never need them in use. With one clock per
capture, a path between the domains starts at a flop of the other domain that keeps its shifted value
through the capture edge, so it has a whole test cycle for setup and no hold race. No flop needs masking
for it, the synchronizers' first stages included, since each captures a stable value. Coverage of the
crossing logic is the same, because the source values come from the load. The cost is that pattern
generation captures the two domains in separate patterns, and the ``reg_clk`` domain holds only 82 flops.

**Resets in test.** The tester holds ``core_rst_n`` and ``reg_rst_n`` high through shift and capture, and
pattern generation takes them as constant 1. With ``scan_mode`` high each pin would otherwise reach the
units' reset stage and the ready and valid gates through the bypass, and the synchronizer flops through
their asynchronous reset. Holding them keeps the capture mode free of recovery and removal checks. The
units' synchronous resets are still tested, because the reset stage flops that drive them are scan flops
and take their values from the load. Only the bypass paths from the reset pins to those flops and to the
port gates are left untested by scan.

**Clock gates and synchronizers in capture.** With ``scan_en`` low, each clock gate passes the capture
edge only when its enable, computed from the loaded state and the inputs, is high. Pattern generation
must therefore model the gates, and the capture mode times each enable against its gate. The two-flop
synchronizers of the register port (``zfsq_sync``) are ordinary scan flops in capture. The reset
synchronizers' flops are not read while ``scan_mode`` is high.

**At-speed test.** Capture runs only at the shift rate. Both clocks come from pins, and the block has no
clock controller that could give a launch and capture pair at 909 ps, so it offers no transition-delay
test. The functional timing is covered by static timing sign-off instead. A chip that wants at-speed test
must place a clock controller ahead of ``core_clk`` and time it as a mode of its own.


Floorplan and clocking
======================

Outline
-------

The 22 macros take 17,180 um²:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um²)
   * - fakeram_256x64
     - 16.72 × 42.0
     - 14
     - 9,831
   * - fakeregfile_128x64
     - 8.36 × 33.6
     - 4
     - 1,124
   * - fakeram7_64x256
     - 33.25 × 46.8
     - 4
     - 6,224

The logic is estimated at 9,500 um² after scan, clock tree and repair. At the required 56% utilization
the core needs (17,180 + 9,500) / 0.56 = 47,640 um², which at 1.5:1 is 268 × 178 um. The synthesized
logic came out larger, and the outline was fixed at RTL freeze where the synthesized cells, counted at
the size of their scan twins, and the macros filled 56% of the core: 689 rows of 5,168 sites, a core of 279.072 × 186.03 um and a die of 283.392 × 190.35 um
(53,943 um², with 2.16 um on each side). The floorplan takes these dimensions as they are and no longer
derives them from the netlist, so a late fix cannot grow the block. The floorplan check holds the
placed utilization to 54% to 60%, and the README reports the measured figure. Release 1.5's drain
queue takes it to 61.7% placed and 63.65% final. That miss is listed as open, and the checks report it
as open up to 62.5% placed and 64.0% final and fail beyond.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
   * - west
     - ingress
     - 386
   * - east
     - egress 386, AXI4 766
     - 1,152
   * - north
     - ATS 34, register port 77, clocks, resets and test 38
     - 149

The east edge is the tight one: 1,152 pins on 178 um is 155 nm a pin, about three M4 tracks (48 nm
pitch) each. The pins are spread over M4 and M6, the horizontal layers that reach a vertical edge, which
leaves room between them. The north pins use the vertical layers M5 and M7. Each port register stands
next to its pin.

Macro rows
----------

The macros sit in two rows along the south and north edges. Each macro has all its pins on its left
edge, on M4, so the macros stand in mirrored pairs whose pin edges face one shared channel. Parking bank
0 (four data and two metadata macros) is on the south row and bank 1 on the north row, both in the west
half beside the classifier that writes them. The landing buffer is split into two pairs at the east end
of each row, beside the AXI read channel that fills it. A parking pair shares a 16 um pin channel, and a
landing pair a 24 um one, because each landing pair brings 1,042 pins into its channel. Neighbouring
parking pairs stand 0.54 um apart (ten sites), because abutted macros bring their M4 obstructions
closer than the 72 nm that wide metal needs. A row is then 3 × (2 × 16.72 + 16) + 2 × 0.54 + (2 × 33.25
+ 24) = 240 um long, so starting at the west edge it stops about 30 um short of the east edge, which
carries 1,152 pins. The 46.8 um landing macros set the row height, so the
central band between the rows is about 84 um tall.

The order map, queue map and descriptor macros stand in the central band near the merge, the queue
manager and the spill and refill engines. The band holds the logic in data-flow order from west to east:
classifier, queue manager, spill and refill, merge, and the egress and AXI registers. The merge sits in
the east third, about equally far from parking bank 1, the landing pairs and the live pipeline, so its
384-bit source buses run along the band and only short stubs reach the macro pins. That select and its
fanout are the main congestion risk, because its three sources sit apart. Signals may cross the macros
on M5 to M7, since the macros block M1 to M4 only. The north pins stand in the gap between bank 1 and
the north landing pair.

The macros' data, address and control inputs need about 50 ps of hold at each corner (an estimate from
the typical-only models), so each of their 2,668 non-clock inputs will get two to five integer hold
buffers in the pin channels, 5,000 to 13,000 cells on top of the synthesized count. The channels are
sized for that.

Power grid and IR drop
----------------------

The grid uses M1 followpins, M2, M5 and M6 straps over the logic and over each macro (whose supply
stripes are on M4), and M7 to M9. M8 and M9 carry power only, and the block's supply pins are its M9
straps. Signals use M1 to M7.

Sign-off counts each macro's Liberty power (about 3 mW at its clock pin at 1.1 GHz) plus the
specification's 3.5 mW per active macro, so the macros count about 157 mW and the block about 200 mW.
Both are estimates on the typical-only macro models. At 0.7 V that is about 286 mA per rail. The IR
budget is 3% of 0.7 V, 21 mV of static drop, so the grid from the M9 pins to the farthest cell must stay
under about 21 mV / 286 mA = 73 mΩ effective. The block is one flat level, so it takes the whole budget.
The drop in the chip's grid above the M9 pins belongs to the integration.

Clock tree
----------

``core_clk`` enters on the north edge and drives one tree over the whole core. The tree builder would put
the 22 macros on a separate macro tree, clocked well ahead of the flops, which costs read-path slack and
doubles the hold buffers at the macro inputs. So the macros' clock pins are taken off before clock tree
synthesis and hung on the register tree afterwards, with a small early offset that helps both the read
paths and input hold. The tree stage aims each macro 20 ps ahead of the mean register arrival at the slow
corner, and on the routed layout every macro clock must arrive 0 to 50 ps ahead of it at both corners,
which the clock report checks. The tree uses integer-drive RVT buffers, since the restricted list has no
fractional ones. The port registers on each edge are kept within the sign-off skew limit of the mean
clock arrival, because the port budgets are counted from that mean. ``reg_clk`` drives a small tree for
the bridge's request side and its scan chain.


Restricted cells and threshold voltages
=======================================

Product engineering restricts the cell list for yield. A build script derives the restricted Liberty and
LEF set from the kit by removing cells, so the kit's decks apply unchanged. It bans:

- every fractional drive, any drive written with a ``p`` (such as xp33 or x1p5), clock gates included;
- AO, OA, AOI and OAI cells of five inputs or more;
- full adders, half adders and majority cells (FAx1, HAxp5 and the MAJ cells);
- every latch except the one inside the ICG cells.

Fill and tap cells stay. The hold buffers (HB*xp67) are fractional, so hold is fixed with integer
buffers. Synthesis names RVT first, so flops and clock buffers are RVT, and LVT or SLVT is used only
where the slow corner needs it. SLVT is held to 32% of instances. A compliance script checks the final
netlist, the clock tree, hold and tie cells included, against the generated list and the SLVT count, and
must find no banned instance.


Sizes and margins
=================

**Port budgets.** All ports are registered inside the block, so each budget is the period less the
outside delay, less 27 ps of setup uncertainty, for the input buffer, the wire and the port register.

.. list-table::
   :header-rows: 1

   * - interface
     - outside delay
     - left of the period
     - after uncertainty
   * - ingress
     - 360 ps
     - 549 ps
     - 522 ps
   * - egress
     - 410 ps
     - 499 ps
     - 472 ps
   * - AXI4 manager
     - 455 ps
     - 454 ps
     - 427 ps
   * - ATS events
     - 410 ps
     - 499 ps
     - 472 ps
   * - register port
     - 4.0 ns on ``reg_clk``
     - 6.0 ns
     - 5.97 ns

The AXI port is the tightest, and its 427 ps still leave room for an input buffer and a short wire when
each port register stands beside its pin.

**Latency.** The live path has six register stages, so a beat accepted at edge 0 leaves at edge 5: a live
latency of 5 cycles against the specification's 7. The two spare cycles are kept for wire pipelining
between the pins and the merge if the layout needs it.

**Throughput.** Live traffic moves one beat per cycle, 256 data bits × 1.1 GHz = 281.6 Gb/s (35.2 GB/s).
The workload run of the testbench measures it.

**Spill rate.** A record takes eight W beats for at most four beats of data, so the AXI write channel can
absorb a faulted stream at half the line rate with four-beat groups, and at an eighth with one-beat
groups. The spill engine itself writes one record at a time, about one every 17 cycles with the write
channel always ready, so once parking is full it takes a stream of four-beat groups at about a quarter
beat per cycle. It keeps at most eight writes outstanding, and a group keeps its parking slot until its
B response, so a write round trip above about 140 cycles lowers the rate to eight records per round
trip (about 1 GB/s of data at 1 us). Parking (512 beats, 16 KB) covers the difference only for a short
burst: a single faulted stream at line rate in four-beat groups fills it in about 500 cycles, after
which ``in_ready`` follows the spill rate.

**Refill rate.** A refill moves ``REFILL_TAGS`` × 256 bytes per host round trip. At the chosen 16 tags
and a 1 us round trip that is 4.1 GB/s, of which half (2.0 GB/s) is write data. At 32 tags it would be
8.2 GB/s and 4.1 GB/s. A drain is therefore many times slower than live traffic (35.2 GB/s), which is
why the merge alternates drain and live groups rather than letting a drain wait behind live traffic. Each
tag owns a landing slot from its AR on, so the 32 landing slots cover the largest tag count, and at 16
tags the other 16 hold landed records that wait for their drain. Over the refill window of the workload
(section Testbench) the block must reach 95% of the ideal rate, at least 3.9 GB/s at 16 tags and
7.8 GB/s at 32 tags.

**Credits.** ``EG_CREDITS`` is 32. A beat sent in cycle ``t`` needs its credit back by cycle ``t + 32``
for the egress to run at one beat per cycle. If the fabric returns a credit within 24 cycles of the beat,
the block's part of the loop (the ``eg_credit`` input register, the counter and the stages between
the credit check and ``eg_valid``) has 8 cycles. A fabric that returns credits more slowly gets 32 beats
per credit loop, not one per cycle.

**Reset and sweep.** The sweep takes 128 cycles, 116 ns at 1.1 GHz, and a register access takes a few
``reg_clk`` cycles, so software sees the core ready about 0.2 us after ``core_rst_n`` rises.


Protocol models
===============

The ordering and replay rules are the main job of this block, so they are model-checked in Murphi, and
``make model`` runs the models outside CI.

murphi/message.m models the messages between ingress, parking, the spill engine, host memory, the refill
engine and the merge, at the smallest size at which requests collide: two streams of three beats each in
groups of one or two beats, two parking slots, three ring slots, two landing slots and a live pipeline two
beats deep. The ring is larger than the landing buffer, so a record fetched ahead for one stream can stand
in the way of the draining one. Host memory completes writes in any order and may fail them, and R may
return before the B of an earlier write to the same slot. The model checks that each ring slot and
parking slot has one owner, that a landed record holds data that was written and matches its descriptor,
that ring records are older than parked groups, that each stream leaves egress in order with every beat
once and every group whole, and that everything drains. Its writer widened three choices so that the
model covers the plan's narrower ones: a group may be spilled whenever it is a victim, not only when
parking runs short, any landed record of another stream may be dropped for the draining stream (rule 1
drops the youngest), and the merge may pick live or drain groups in any order (the RTL alternates). The
read tags are folded into the landing slots, since a tag is held exactly while its slot waits for R. The
model leaves out ingress protocol errors, persistent read errors (failed streams and discard), the queue
manager's read-modify-write pipeline, quiesce and resets, which the testbench covers.

murphi/merge_pipeline.m models the merge pipeline from I1 to E0 with one rule firing per ``core_clk``
edge, for two streams, sequence numbers modulo 4 and one-beat groups. It holds the order map, the
write-back with its two delayed copies (the three pending updates) and the drain register, with only the
stalls and bypasses stated here. Each edge the environment may offer a live beat with or without a gap
ahead of it, return an egress credit, present a drain head, and fault, start or stop a drain. The model
checks every beat that passes the loop against the expected value from its stream's previous beat, checks
their order, and checks the value that the drain register writes back, which covers review cases R1 and
R2 and the drain start of rule 6. It leaves out multi-beat groups and the group grant (which the message
model covers), unsynchronised streams after a reset, discard, and the credit counter, which it reduces to
a credit present or not at each edge. M3 and E0 only hold beats in order after the loop, so they are
modelled by their valid bits. Every counterexample that a model finds becomes a testbench case.

murphi/drain_scheduler.m models the drain scheduler of the refill engine with one rule firing per
``core_clk`` edge, for three streams, a drain window of two entries, turns of one group and at most two
records a stream. The constant ``RELEASE`` selects the rules of release 1.1, 1.2 or 1.3, and the source
holds those of release 1.3. The drain queue of release 1.5, the wait for the pops at the turn limit and
the stop withdrawn at the boundary, and a discard's turn end for a waiting first beat are not in the
model; only the testbench's directed cases and ``fault_storm`` exercise them. The model holds the queued,
pending and failed sets, release 1.3's registered search of the pending set, the window entries with their leave and discard marks, ring-list read state, cursor,
descriptor wait and record counts, the turn states from idle to settle with their end actions, the pops
that a settle waits for, the descriptor read, the registered failure and discard end, and the
classifier's faulted and backlog flags. In the whole run the environment may park three groups, send
four faults, make one read fail for good and write one discard, and it resumes only a faulted stream.
Each edge may take one such event (or a spill of a parked group) together with one step of the merge,
the queue manager or the descriptor read. The model checks that no stream is queued while it is neither
pending nor in the window, that a faulted or failed stream holds no window entry without a leave mark (a
discard apart), that a resume of a faulted stream that is not failed is taken, that every read address
names the next record of its stream in ring-list order, that the backlog flag covers every parked group
and ring record, that each entry's counts match its stream's ring list, and that everything drains. The
scheduler has an enabled rule at every edge, so a deadlock is a state that every rule leaves as it is,
and the drained end state toggles a bit to avoid counting as one.

Its writer made these choices. Records are counts, and a cursor is a place in its stream's ring list,
counted from the head and moved down by each pop. A ring-list read sets it to the head, a record that
joins a list with nothing left to fetch sets it to that record, and a descriptor read returns the place
after the record just fetched. Each fetch compares the cursor with the first record that the entry has
not fetched yet. The successor that a pop hands to the queue manager, which can also come from the
cursor, is not checked. Read addresses, read tags and landing slots are always free, so a record is
fetched as soon as the walker picks it and no record is dropped for the draining stream (the message
model covers that). A held record may fail for good whether it has landed or not, and a spill joins the
ring list in one step with its note. The search may find any pending stream, or none for a cycle, which
covers release 1.3's search of the pending set over sixteen groups of streams. The merge may acknowledge
at any edge of a start or a stop, and may send any number of records while a stop waits. A group that
parks in the acknowledge cycle of a final stop keeps the drain going, and one that parks in the settle
cycle or the next keeps its backlog flag at the discard end, as the classifier's checks of I0 and I1 do.
The classifier passes a resume on if the stream has a backlog at that edge. A resume of a stream that is
not faulted is left out, because it would put back on the queue a stream that the scheduler had lost.
Two events never arrive at one edge. The model leaves out the landing slots and their drops, re-reads
after an error that does not persist, quiesce and resets. The two faults that the stress run found later
(design review F1 and F2) lie outside it: F1 needs a first beat that waits at ingress for a parking
slot, while in the model a group parks in one step, and F2 needs the landing slots.

With the end-of-turn rule of release 1.1 the model finds the fault that release 1.2 corrects, with a
single stream: a group parks while a final stop waits, so the stop becomes a rotation, the stream faults
in the acknowledge cycle, and the settle marks it queued while its leaving entry goes, so its next resume
is refused. A turn that ends at its limit while another stream waits, as in the fault timing cases of
``landing_drop``, does the same.

With the rules of release 1.2 the model finds three counterexamples, all of them in the release 1.2
RTL. Release 1.3 removes each one, and with its rules the model finds no error and hits every cover. Three
of the covers show each correction at work: a fault or failure that meets the insert of its stream, a
descriptor read that returns to an entry that does not wait for it, and a discard that fetches after a
turn's worth of records while another stream waits. With any one of the three corrections taken out
again, its counterexample comes back.

- A fault or failure that reaches the refill engine in the cycle in which the search inserts its stream
  into the window is lost. The insert reads the pending flag before the fault clears it, and the new entry
  has no leave mark, so the stream drains while it is faulted and its next resume is refused. A fault
  that follows a resume by two cycles or more can meet the insert, although section ATS events of the
  interface document takes such a stream off the queue again. Release 1.3 still inserts the stream, but
  with its leave mark set when ``fault_valid`` or ``fail_event`` names it in that cycle. The fault clears
  the queued and pending flags as before, the entry never starts a drain and is removed by the leave rule,
  and the next resume is taken.
- A descriptor read keeps the window entry number at which it was issued. When a settle moves the entry
  down the window, the leave rule lets it go with the read in flight, and if its stream is resumed and
  inserted again before the read returns, the returned successor overwrites the new entry's cursor. The
  new entry then fetches the stream's second record first and never its head record, so the stream leaves
  egress out of order. The read must be held off by link writes to its descriptor macro for about six
  cycles. Release 1.3 keeps the leave rule, and a returning successor sets the cursor and clears the
  descriptor wait only of an entry that waits for it (``window_descriptor_wait``). An entry inserted again
  waits for none, so it ignores the late return and keeps the cursor of its own ring-list read. The model
  sees this fault only through the order of the read addresses. Without that check, the rules of release
  1.3 with this correction taken out pass every other check.
- A discard that has sent ``DRAIN_TURN_GROUPS`` records while another stream is queued fetches no more,
  because the walker leaves the draining stream no room in its turn, but a discard's turn never ends at
  the turn limit. The refill engine then waits for ever. Release 1.3 leaves the walker's room
  (``first_room``) as it was and stops ``turn_count`` while the drain is a discard, so a discard keeps a
  whole turn's room for as long as it runs.

``make model`` runs the model with the rules of release 1.3, which must pass. It then runs the rules of
release 1.2 up to their first error, which must be the fault at the insert edge, seen as a faulted or
failed stream that holds a window entry without a leave mark. Last it runs the rules of release 1.1,
which must break the queued check. Those rules break other checks first, so that run counts every
error. With the rules of release 1.3 the model also passes with four parked groups, five faults and
three records a stream, but that run takes about nine minutes, so ``make model`` keeps the smaller
size.


Testbench
=========

The self-checking testbench ``zfsq_tb`` drives the block only at its ports, with a model of each peer:
an ingress source, an egress receiver that returns credits, the ATS unit, the register host, and host
memory behind the AXI4 port, which holds the ring, returns B and R after a set round trip and can
inject error responses. The reference model in ``tb/zfsq_ref_model.sv`` keeps every accepted beat in
its stream's queue and checks each beat at egress against the head of that queue, so a beat that is
lost, repeated, reordered or altered fails the run, and so does a group split at egress. It also checks
each spill record against the group it holds and keeps the counters that the registers must show. Host
memory checks the AXI rules: bursts of eight full beats at 256-byte aligned ring slots, one write ID,
no read of a slot before its write's OKAY and no read tag used twice.

Each run ends with ``BENCH PASS`` only if every accepted beat has left egress, except those that a core
reset or a discard dropped, and no check has failed. The sign-off bench check runs them all in
Verilator.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it exercises
   * - ``workload``
     - line rate and latency without contention, then eight faulted streams that fill parking and
       spill about 30 records each, resumed together with a 1 us read round trip (R4)
   * - ``live_rr``
     - back-to-back beats of three and four streams, with random egress stalls, in two passes drawn
       from the run's seed and the next one (R1)
   * - ``drain_collide``
     - a drain under live traffic of another stream with the same sequence numbers, drains behind
       held live beats, drain turns, from release 1.3, a fault in each cycle after a resume, across
       the cycle in which the stream enters the drain window, from release 1.4, a fault and a
       resume of the stream at window entry 0 across the start of its drain, and, from release 1.5,
       24 streams and a full queue of 247 waiting in the drain queue, with faults at every queue
       entry, a turn that takes its last group as others join, and a fault and a resume of a stream
       at its final stop (R2, S2, S4, S6, M1, F7, F8, F9, F11)
   * - ``spill_order``
     - B after 1 us with R early and a resume right after a spill, no record read twice without a
       cause, a fault of a queued stream, long ring lists, spills of a draining stream, and drain turns
       with a fault in mid-drain (R3, S3, S5)
   * - ``landing_drop``
     - eight streams in the window with the last one short of landing slots, then the draining stream
       short of slots while the latest reads of another stream are in flight, with a bound on each
       queued stream's wait for a read, and, from release 1.1, a drain turn that ends while resumed
       streams wait outside a window that is not full, from release 1.2, a fault on the draining
       stream in each cycle of a drain turn with a full window, and, from release 1.3, the same sweep
       on a turn after which its stream leaves the full window for a resumed stream waiting outside (S1)
   * - ``park_groups``
     - one-beat groups back to back, an open group at a drain, ring and parking full, a long gap
       inside an open group while parking is full, and, from release 1.3, a drain with nothing left
       but a first beat that waits for a parking slot while another stream is queued (R5, R10, F1)
   * - ``seq_gap``
     - sequence gaps, a repeated beat, protocol errors, ATS corner cases, the register map and a core
       reset in mid-traffic (R6)
   * - ``axi_errors``
     - SLVERR and DECERR on B and on R, a failed stream and its discard, and, from release 1.3, the
       discard of a failed stream with more ring records than a drain turn takes while another
       stream waits behind it, a persistent error on the record after one that the drain has begun
       to send, and, from release 1.4, the failure of a stream's only parked group as its next group
       is appended, and the discards of two failed streams whose numbers differ in bit 4 (R9, M3,
       F2)
   * - ``reset_core``
     - ``core_rst_n`` in mid-burst and during refill reads, after quiesce, and with ``reg_rst_n``
       (R7, R8)
   * - ``reset_reg``
     - ``reg_rst_n`` and ``core_rst_n`` in each cycle of a register transfer, and the bridge's release
       after ``reg_rst_n``
   * - ``reset_random``
     - both resets and each alone, in mid-traffic, from a random power-up state
   * - ``fault_storm``, seed 1
     - line-rate traffic of 16 to 24 streams with faults, resumes, read errors and discards at random,
       aimed at streams outside a full window, in the window, draining and at the end of a turn, with
       a stall bound on every resumed stream (S1)

**Live figures.** The workload prints ``live_gbps``, the egress data rate over a window of 1,500 cycles
of uncontended line-rate traffic on four streams, and ``live_latency_cycles``, the largest number of
cycles between the ingress handshake and the first cycle of ``eg_valid`` for a beat of that traffic.
The workload run of the bench check gives 281.6 Gb/s and 5 cycles.

**Refill window.** The refill rate is measured while every resumed stream still has a ring record to
fetch. The window opens at the first read address after the eight resumes and closes at the read
address that takes the last unread record of any of them from host memory. A read tag moves 256 bytes
per read, so each tag's rate is 256 bytes over its mean time between read addresses in the window, and
``refill_gbytes_per_s`` is the sum over the tags. Counting bytes over the window itself would depend on
where the window cuts the bursts of reads that follow each round trip. The run fails if the window
lasts less than four round trips or fewer than 15 reads are outstanding on average in it.

In the workload run of the bench check the window lasts 11,208 cycles, 15.94 reads are outstanding on
average, and the rate is 4.00 GB/s. The 4.1 GB/s derived under Sizes and margins assumes that a tag is
free again exactly one round trip after its read. Host memory offers the beats of every read that is
due in random order, so a read's last beat comes tens of cycles after its first is due, and the tag is
issued again three cycles after that beat. A tag's mean cycle is therefore about 1,127 cycles instead
of 1,100.

**Register bridge release.** The bridge leaves reset at the second ``reg_clk`` edge after ``reg_rst_n``
rises and samples ``csr_req`` from the third edge on. A request held high across the release is
therefore acknowledged exactly two edges later, counted from the release, than a request raised
between two edges is, counted from its raise. ``reset_reg`` checks this, which a one-flop synchronizer
would fail.

**Landing slots.** ``landing_drop`` first holds egress with four credits left while one stream fetches
ahead into the landing slots. Six streams with one ring record each and a last stream with many are
then resumed, so the last window entry finds a few slots free. It must fetch into them, and no record
may be read twice, since a stream never drops its own records for itself. In the second case the
draining stream finds no free slot while the latest reads of the stream ahead of it are in flight.
The engine drops those reads, and the run checks that they are read again and that every beat leaves
once and in order. The testbench of release 1.1 adds a third case. Stream 170 drains alone and fetches
ahead into every slot while egress is held. Egress then runs, and once 170 has sent more than eight
records, three streams with six spilled records each are resumed in consecutive cycles. The turn of 170
ends while some of them still wait to enter the window, which is not full, so 170 keeps its window entry
and its records. Each of the three then takes the slots it needs from 170 one at a time.

**Extra refetches.** From release 1.1, ``landing_drop`` also counts the records that are read from the
host more than once. A read is a refetch when an earlier read of the same ring record had no error
response, since a read after an error response is a retry. Every refetch must pay back one landing slot
that a drain needed. A first read of a record is taken as the draining stream's when the next ring
record to leave egress is of the same stream, and it needed a slot when the slot count of the refill
progress check shows all 32 slots held before it, at least one of them by another stream's record. A
needed slot stays counted for its dropped record until some record is read again, so needed slots not
yet paid back are taken off that count. The count is made after the first three cases, because the
draining stream is known only from what leaves egress later. The run prints ``extra_refetches``, the
refetches beyond the needed slots, and fails if it is above 0. The count is only meaningful in cases
without faults, failures or a full window after their resumes, since those refetch records by design,
and it is a lower bound: a record dropped without need stays in the slot count until it is read again
and can make a later drain read look needed. The release 1.0 RTL fails it with 27 extra refetches of 31.

**Refill progress.** Throughout ``landing_drop`` the testbench also checks that fetching never stalls
while there is room for it. A resumed stream that has a record in host memory not yet read, and none
in flight or landed, must see a read address for one of its records within 256 cycles in which a read
tag and a landing slot stay free. The testbench takes 16 tags, the fewest that ``REFILL_TAGS`` allows,
and counts a record as landed from its read address until its last beat leaves egress. A record that
the engine drops is counted until it is read again, so the testbench never sees more free slots than
there are. The bound follows from the fetch path. The stream's ring-list read waits in the queue
manager's operation queue behind appends and at most one operation of each other kind, then passes the
read-modify-write pipeline, the descriptor read and the AR register, about 30 cycles in all. Up to
eight resumed streams can wait for this at once, and 256 cycles covers eight such fetches one after
another. The check needs no other traffic to move the queue manager along, so a round robin that skips
the ring-list read fails it while egress is held. In the ``landing_drop`` run of the bench check the
longest wait is 25 cycles.

**Fault timing.** From release 1.2, ``landing_drop`` ends with a fault on the draining stream in each cycle of a drain
turn, with eight streams in the window. Every case starts from a core reset asserted at a falling
edge and runs the same cycles up to its fault, so the cases can be compared with each other. Stream
181 drains first and fetches ahead alone while egress is held. Stream 180 and six streams with three
or four ring records each are then resumed, and the six fetch all their records into the slots left.
The records of 180 join the ring only after its resume. When egress runs, the turn of 181 ends and it
moves to window entry 7 with eight records landed. Stream 180 then drains with room for five records
and no free slot, so each of its fetches drops the youngest record of 181. From the second drop on,
181 is the only stream in the window with a record left to fetch. The case without a fault comes
first and must show two or more drops, each paid back by one read of 180. The fault on 180 is then
sent at every offset from the cycle in which egress runs to four cycles past the end of the turn of
180 in that case, 0 to 152 in the bench check. Stream 180 is resumed 100 cycles after its fault, and
every beat must leave in order within 2,500 cycles.

A drop is decided one cycle after its search, and only if the draining stream still needs the slot
then. A fault that reaches the refill engine in that very cycle leaves the slot to the next stream
that fetches, which reads its own dropped record again with no drain to take the slot. A fault one
cycle earlier must find no drop made. So the run counts the offsets at which a record of another
stream is read again beyond the reads of the draining stream into a full set of slots, and fails if
there are more of them than drops in the case without a fault. In the bench check both numbers are
5. A match at window entry 7 that reads as entry 15 in ``victim_now`` makes 181 drop its own record
when the fault reaches the refill engine one cycle before a drop, which adds four offsets.

On the release 1.1 RTL, and on the release 1.0 RTL, these cases fail. A fault that reaches the refill
engine while the turn of 180 settles into a rotation is overwritten when the rotation marks 180 as
queued again. Stream 180 then leaves the window still marked queued, its resume is refused, and 13 of
its beats never leave. With the release 1.1 RTL this happens at offsets 121 to 134. Release 1.2 keeps
a stream that leaves during the settle out of the queue (section Landing slots), and all 153 offsets
pass.

**Leaving a full window.** From release 1.3, ``landing_drop`` ends with the same kind of sweep on a
turn after which its stream leaves the window, the other half of the release 1.2 correction. Stream
190 drains first and fetches its 16 ring records ahead while egress is held with no credit left.
Streams 191 to 197, with one ring record each, are resumed behind it and fill the window, and stream
198, with one ring record, is resumed as egress runs and waits outside. The turn of 190 ends after
eight records, so 190 leaves the window for 198, drops its eight landed records and is queued behind
198. The case without a fault must show this at the ports: eight groups in the turn, no read for 198
before the last beat of the turn, eight records of 190 read again and none of another stream, and
every beat of 198 out before the next beat of 190. The fault on 190 is then sent at every offset from
the cycle in which egress runs to four cycles past the end of the turn, 0 to 61 in the bench check.
The resume of 190 waits until all other streams have drained and 40 cycles more, so that a stream
queued again despite its fault would start to drain before it. No beat of 190 may leave egress later
than 16 cycles after the fault's handshake and before the resume, no record of another stream may
be read again, and every beat must leave within 2,500 cycles of the resume. Each case starts from a
core reset at a falling edge, and the ring stays at host address 0, the reset value of its base, so
that only its size and the enable are written.

On the release 1.1 RTL this sweep fails at offsets 22 to 42, the 21 cycles in which the fault reaches
the refill engine while the turn settles. Stream 190 is queued again at the end of the turn, and eight
of its beats leave egress before its resume. The release 1.2 RTL with only the rotation half of its
correction fails at the same offsets, while the first sweep passes. The release 1.2 RTL passes at all
62 offsets, and the last beat of a stopped drain leaves at most 5 cycles after the fault's handshake.

**Fault at the window insert.** From release 1.3, ``drain_collide`` ends with a fault that follows a
resume by 1 to 24 cycles. Every case starts from a core reset asserted at a falling edge and runs the
same cycles up to its fault. Stream 32 starts to drain while egress is held with no credit left, so it
keeps window entry 0. Stream 33 has ring records and about 120 parked groups. It is resumed, enters the
window behind 32 and reads ahead, and its fault is sent the given number of cycles after the resume.
Since 33 never reaches the head of the window before its fault, no beat of it may leave egress before
its next resume, at any offset. That resume must be accepted, and every beat must leave in order within
3,000 cycles of it. A resumed stream that finds room in the window enters it within three cycles of its
resume, so the sweep takes in the cycle of the insert. The cases in which 33 reads a record before its
fault show that it was in the window by then, and the run fails unless the first offset has no such read
and the last one has. In the bench check the reads begin at offset 7.

The first counterexample of the drain scheduler model (section Protocol models) is a fault in the very
cycle of the insert, which was lost. The stream entered the window without a leave mark, was drained
while faulted, and had its next resume refused while it held the entry. On the release 1.2 RTL, and on
the release 1.1 RTL, the case with the fault 13 cycles after the resume fails, with 7 beats of 33 at
egress before its next resume. Release 1.3 inserts such a stream as leaving, and all 24 offsets pass.

A read failure cannot meet the insert, so it has no case. The refill engine fails a stream only while
the stream holds a window entry, a stream resumed while its window entry leaves joins the drain queue
only when the entry has gone, and a failure in the next cycle cancels that join, so the stream stays out
until it is discarded.

**Discard of a long ring list.** From release 1.3, ``axi_errors`` ends with the discard of a failed
stream that has more ring records than a drain turn takes. Stream 106 spills part of its backlog to the
ring and fails on its first record, and it holds 39 ring records at the discard in the bench check.
Stream 107, with parked groups and ring records, starts to drain while egress is held, and the discard
of 106 is written meanwhile, so the turn of 107 ends with the discard of 106 ahead of it in the window.
A discard's turn never ends at the turn limit. Every ring record of 106 must be read once,
``PARKED_GROUPS``, ``RING_USED`` and the stream's ``FAILED`` bit must return to 0, no beat of 106 may
leave egress, and 107 must drain within 20,000 cycles. The third counterexample of the drain scheduler
model is this case. The refill engine held a discard at the head of the window to the room of a drain
turn, so after eight records it fetched no more while another stream waited, and neither the turn nor
the discard could end. On the release 1.2 RTL, and on the release 1.1 RTL, the discard reads 8 of the 39
records and 107 keeps 12 beats. Release 1.3 counts no groups in a discard's turn, so the discard keeps a
whole turn's room for its fetches, and all 39 records are read.

**Parking wait at a final stop.** From release 1.3, ``park_groups`` ends with a drain whose stream
has nothing left but a first beat that waits at ingress for a parking slot. A ring of four slots and
parking are filled, nearly all with one-beat groups of the faulted stream 70. Stream 71 has three
parked groups, and stream 72 has three more and is resumed right after 71. Behind them at ingress
wait three beats of 70, a group of 71 and a live group of stream 73. The beats of 70 take the three
parking slots that the drain of 71 frees, so the first beat of 71 is held in I0 or I1 when its drain
has nothing left, with parking and the ring full again. No ATS event follows. The turn of 71 must
end, every beat of 72 and 73 must leave egress within 78 cycles of the last parked beat of 71, and
by then ingress must have taken every beat offered. The bound is the merge's handshakes at the end
of one turn and the start of the next (64 cycles, as in the stall bound of ``fault_storm``), the
seven beats at one a cycle and the live latency limit. Stream 72 has no ring record, so no read is
waited for. The case is run again with two and with four beats of 70 ahead of 71, so that a parking
slot freed a little earlier or later still meets one of the three. In the bench check the beats
leave within 25 to 29 cycles. The RTL without the correction of F1 (section Drain handshakes) fails
the case with three beats ahead: it refuses every final stop of 71 while the first beat waits, and
the refill engine asks again every other cycle, so 72 keeps its six beats and 73 its one until a
later ATS event. With two beats ahead the drain takes the first beat of 71 as a new group, and with
four the final stop comes before that beat reaches I0, so both pass there. The ports cannot show that
the refused stop was reached in the passing cases; only the case's own preconditions (``in_ready``
low, 128 parked groups, 4 of 4 ring slots used) are checked.

**Failure behind a part-sent record.** From release 1.3, ``axi_errors`` also fails a stream on its
second ring record while the drain is sending its first. Stream 109 spills 52 ring records in the
bench check, more than there are landing slots, and every read of the record that holds its second
group returns an error. Egress is held with two credits left, so the drain of 109 sends two beats of
its four-beat first record and waits, while the refill engine fetches ahead and reads the second
record four times. The credits return once ``FAILED`` shows 109. Exactly the four beats of the first
record may then leave, and ``REFILL_FAILURES`` counts the failure. The discard of 109 must read each
of its remaining ring records exactly once, the failed one included, and no other ring slot, and
``PARKED_GROUPS``, ``RING_USED`` and the stream's ``FAILED`` bit must return to 0. Streams 110 and
111 then fault, spill to the same ring and drain, and every beat must leave once and in order. The
RTL without the correction of F2 (section Error handling) frees the failed record's landing slot at
the failure, so the pop of the first record names the walk cursor as its successor and the records in
between drop out of the ring list. Its discard leaves 19 of the 52 records unread and reads 19 ring
slots of older records instead, and in the four-state simulator it also sends read addresses that are
unknown. The case builds only a failure of the second record with the first part-sent. A failure
further down the list, or one whose pop has no unfetched record left, is left to ``fault_storm``.

**Fault at a drain start.** From release 1.4, ``drain_collide`` ends with a sweep over the start of a
drain. Each case starts from a core reset with spilling off. Stream 60 starts to drain at window entry
0 while egress has no credit, 61 is resumed behind it, 62 to 67 fill the window, and 68 and 69 wait
outside. When egress runs, 61 takes entry 0 and starts its drain, and its fault and a resume follow on
consecutive edges, 0 to 24 cycles after egress runs. A second resume of 61, sent once 62 drains, must
change nothing, and every beat must then leave in order within 2,000 cycles, including one group of
stream 71 that is resumed last. The RTL without the rule for a fault at the start of a drain (section
Landing slots) fails at offsets 7, 8 and 9, where the resume meets the drain start or its acknowledge.
The second resume queues 61 again, and 71's beat never leaves.

**A long drain queue.** From release 1.5, ``drain_collide`` also queues 24 streams at once. Each is
faulted and gets two parked two-beat groups, and 40 one-beat live groups of stream 101 then use up the
egress credits, so that no drain can end. The 24 streams are resumed three cycles apart in the order
200, 13, 120, 77, 250, 5, 160, 99, 230, 18, 140, 66, 241, 2, 171, 90, 47, 46, 45, 44, 43, 42, 41, 40, so
16 of them wait outside the drain window, and the credits return 100 cycles after the last resume. The
streams must leave egress in the order of their resumes, each backlog being shorter than a turn, and no
beat may leave while the credits are held. A second pass faults 171 and 45 while they wait in the
middle of the queue and resumes them again, 45 first, and both must then drain last, in that order.
The case has 24 streams, not 256, parked groups only
and no turn that ends at the limit.

**A full drain queue.** From release 1.5, ``drain_collide`` then fills the queue. With spilling on, 247
streams in a shuffled order, without the live stream 101, are faulted and get one one-beat group each,
of which about 130 spill to the ring, so eight fill the window and 239 wait in the queue once they are
resumed three cycles apart with the credits held. Six waiting streams are faulted at queue entries 20 to 220, from the
top down, and resumed again. Then each waiting stream is faulted at every queue entry in turn and
resumed two cycles later; the top entry is faulted with no join, shrinking the queue to one entry; and
the top entry is faulted again in the cycle in which a join lands, growing it back, 1,190 events in
all, each taken by the ATS port at the planned cycle or the case fails. The credits then return, and
every stream's beat must leave once and in the order of the joins. The case catches damage to one
entry's clock gate or move, to the top-of-queue prefix, to the index of a high entry's stream number,
and to the top drop at one entry or in all, each seen in a scratch copy of the RTL, and the sign-off's
mutant that holds the hole flag of entry 62 at 0 passed the case before the faults at every entry were
added and fails it since. Entries 239 to 255 never hold a stream, only one join lands in a cycle, and no
head enters the window during a fault.

**The last group at a turn limit.** From release 1.5, ``drain_collide`` ends with a sweep over the cycle
in which other streams join as a turn takes its last group. Streams 30, 61, 83, 104, 152, 187 and 226
are faulted, 30 gets twelve parked two-beat groups and the six others sixteen four-beat groups each, and
credits return at once. Stream 30 is resumed alone, so its turn runs past the limit, and the six are
resumed on consecutive cycles 32 to 42 cycles after the last beat of the first group of 30 has left
egress, one offset a round. A one-beat group of 30 offered 112 cycles after its last parked beat, later
than the 103 cycles of the interface's bound, must leave egress live, within the live latency limit and
four cycles more, since one four-beat drain group of the six can go first, while the six still hold
beats. At the first offset a joined stream must drain ahead of the last group of 30 and at the last
offset none may, so that the sweep is seen to cross the cycle. The bound of 11 cycles passes a live path that is up
to four cycles slow, which only ``workload`` and ``live_rr`` would catch.

**A one-beat ninth group.** From release 1.5, ``drain_collide`` also drains stream 160, which has
eight parked two-beat groups and a ninth of one beat, while 161, with sixteen parked four-beat groups,
is resumed 1, 2, 7 or 12 cycles after it and waits in the drain window before the eighth group of 160
is taken. At every offset the turn of 160 must end after eight groups, a turn of 161 must come before
the ninth group of 160, and every beat of both streams must leave egress once and in order. The turn
end after exactly eight parked groups, and the sweep of the last group at a turn limit over offsets 33
to 36, are also run with a last group of one beat, and each turn that takes the stream's last group
must still end with a final stop, so that the late group goes live.

**A fault and a resume at a final stop.** From release 1.5, ``drain_collide`` ends with a sweep over
the cycle in which a stream's drain takes its last group. Each point starts from a core reset with
spilling off, and credits return at once. Streams 118, 207 and 229 are faulted, 118 parks one or two
two-beat groups from seq 0 and 207 sixteen four-beat groups, and 118 and 207 are resumed two cycles
apart. A fault and a resume of 118 then follow on consecutive edges, with the fault from three cycles
before the edge at which the last parked beat of 118 leaves egress to one cycle after it. That edge
is measured in a point without the two events. From the 32nd cycle after its first resume, 118 sends
thirty one-beat live groups, each followed by 3, 5 or 7 one-beat groups of 229, which park. Idle
cycles take their place once 90 groups of 229 have parked, so that parking never fills. Every beat
of 118 and 207 must leave egress once and in order, no beat of 229 may leave before its resume, and
``GAP_COUNT`` and ``STALL_CYCLES`` must read 0. Without the correction the sweep fails at the edge of
the last parked beat with 3 and 5 groups of 229 between the live groups (4 of its 30 points), where
``GAP_COUNT`` reads 1. With 7 groups between, the stream still takes its empty turn, but its next live
beat comes after the write-back, so the ports show nothing.

**Failure of a stream's only parked group.** From release 1.4, ``axi_errors`` also spills the only
parked group of a faulted stream while another stream holds 124 parking slots behind a group that
failed for good, and every write of that group fails. The stream's next group arrives 3 to 9 cycles
before the last error response, one lead a round, so that in one round its list append meets the
failure. No spill write may follow before the resume, since a group behind a failed one stays parked.

**Discards of two failed streams.** From release 1.4, ``axi_errors`` ends with streams 72 and 88, whose
numbers differ only in bit 4, failed together on their ring reads. Stream 72 is discarded first, and 88
once the failed bit of 72 has cleared. Both discards must drop their backlog and clear their ``FAILED``
bits, and ``PARKED_GROUPS`` and ``RING_USED`` must return to 0.

**Descriptor return into a stream that entered again.** The second counterexample of the drain scheduler
model has no case. In it a stream leaves the window while the descriptor read for its next record is
outstanding, enters again, and the late descriptor overwrites the read position of the new entry. The
model lets a descriptor read wait any number of cycles, but in the RTL it waits only while a ring link
is written to the same descriptor macro. Links come from spill completions, and the spill engine takes a
B response only while no completion waits for the queue manager, so two links are at least two cycles
apart and a descriptor read waits one cycle at most. Leaving the window, entering it again and passing
the ring-list read through the queue manager takes at least seven cycles, so the descriptor always
returns first. The release 1.3 check that such a return is ignored is therefore not exercised by any
run.

**Seeding of the host model.** Each process of the four-state simulator draws from a generator of its
own, while in Verilator all processes share one. The cases that must run the same cycles up to their
fault therefore seed the host model's generator, which orders the R beats of reads that are due
together, as well as their own, at a cycle in which nothing draws, so the Verilator runs make the same
draws as before.

**Reset phase.** Apart from the sweeps whose cases each start from ``core_rst_n`` asserted at a falling
edge, the testbench asserts ``core_rst_n`` and ``reg_rst_n`` at a random phase of the cycle, drawn so
that the assertion and the release both stay at least 50 ps clear of every rising edge of ``core_clk``
and ``reg_clk``. A reset pin that changed in the time step of an edge would race the checks that the
testbench makes at that edge. The rest of the cycle is still drawn at random, so the assertion stays
asynchronous, as the crossing reasons of the sign-off configuration assume. The resets at a falling edge
of ``core_clk`` keep their assertion and release clear of ``reg_clk`` too. The window predicts the edges
in whole picoseconds, so the testbench sets its own timescale of 1 ns with 1 ps precision and checks the
second edge of each clock against the prediction. The cell models set a precision of 10 ps, which a
simulator that keeps a timescale from one file to the next would otherwise give the testbench, running
``core_clk`` at 910 ps.

**Fault storm.** ``fault_storm`` draws its events at random, so that the timing of faults, resumes,
read errors and discards is not limited to the cases that a directed run builds. Each round of the run
(``+storm_cycles``, 150,000 cycles by default, from the seed of ``+seed``) takes 16 to 24 streams, a
ring of 32 to 96 slots and a round trip for each read of 20 to 600 cycles, most of them under 120. The
source offers groups of one to four beats of all the streams back to back. In waves, it faults 3 to 20
of them until parking and the ring are full, and resumes them, the larger sets within 40 cycles so that
streams wait outside a full window. Each wave ends with slow ingress, so that drains reach their final
stops. About every 24 cycles the run sends a fault, a resume or a write to ``DISCARD``, and it puts an
error response on reads in flight. A record gets at most one such error, in its first three reads. In
about half of the waves one stream is made to fail by an error on every read of one of its records,
and it is discarded once ``FAILED`` shows it. Egress credits stall at random in a third of the waves.

The run keeps its own drain order from what it sees at the ports. A stream that is resumed with beats
parked joins its tail. The stream whose parked groups leave egress is draining, and when another
stream's parked group starts, the last one has gone to the tail, or has left the order if it was
faulted or its backlog is empty. The first eight streams are the window. A stream is at the end of its
turn from the start of its eighth group while another stream is queued, or of its last parked group,
until another stream's parked group starts. The run aims its events at these places, and at the end
of a turn it sends them from the seventh group on, because an ATS event takes a few cycles to reach the
refill engine. It counts each event where the stream stands when the event takes effect. These places
are estimates. In a build that also read the refill engine's state, more than 80% of the faults counted
outside the window, in the window or draining met the same state there, while a turn end seen at the
ports lasts longer than the settle state, and about one fault in six counted there met the settle
state. A ``DISCARD`` write for a stream that is not failed is dropped by the register block, so such
writes check only that nothing happens.

Besides the reference model and host memory, the run keeps the refill progress check of
``landing_drop`` on whenever at most eight streams can hold window entries, counting a stream from its
resume until a fault or a final stop, and a faulted one for 900 cycles more. After a fault, a parked
group of the stream may start at egress only within 48 cycles with a credit, until its next resume. The
fault takes about four cycles to stop the drain, and the group in progress, one live group ahead and
the two egress stages add at most ten beats, so 48 leaves three times that. Every failure must have
been planned, in ``REFILL_FAILURES`` and ``FAILED``, and the round ends with every stream resumed, every
failed stream discarded, every beat left and the counters, ``PARKED_GROUPS``, ``RING_USED`` and
``FAILED`` as expected.

**Stall bound.** A stream waits from a resume that leaves it with parked beats until they have left,
unless it is faulted, fails or is discarded meanwhile. A drain turn sends at most 8 groups or records
while another stream is queued (rule 4), and a turn that ends puts its stream at the tail of the drain
order, behind the streams outside the window when the window is full. So each of the other N - 1
streams of the round has at most one turn between two turns of a waiting stream, and at most one ahead
of its first. A stream with G groups needs G/8 turns, rounded up, and its backlog must have left before
the others have started 8 × (N - 1) × (G/8 + 1) parked groups at egress. This bound catches a stream that
others overtake without end. A stream that nothing drains, such as one whose resume was refused, is
caught by a second bound. While a stream waits, a parked group must start at egress, or a record of a
stream under discard be read, within 2 × (600 + 128) + 256 + 64 = 1,776 cycles in which the block holds
an egress credit, counted from the last such group, fault of a queued stream or error response. This
covers the end of one turn and the start of the next with the merge's handshakes (64 cycles), the next
stream's ring-list read and read address (256 cycles, the refill progress bound) and at worst one dropped
read to wait for and one read of its own, each at the longest round trip of 600 cycles with up to 128
beats of the other fifteen reads ahead of its last beat.

**Event classes.** Each round prints how often it met each class, and the run fails if one of them stays
at zero: each of fault, resume, read error and discard outside the window, in the window, draining and
at the end of a turn; turn ends by rotation, by requeue and by a final stop; faults at a turn end before
a rotation and before a requeue; a full window with streams waiting; a landing record read again with no
fault or failure of its stream since its last read; a failure and the discard of a failed stream; and,
from register samples every few hundred cycles, a full ring and ingress stalled on full parking. In the
rounds of 150,000 cycles of seeds 1 to 24 on the release 1.2 RTL that reach their end, the rarest classes,
discards outside the window and faults before a requeue, were met 1 to 24 and 2 to 37 times.

The release 1.1 RTL fails 11 of seeds 1 to 24 first on the fault at the end of a turn. Either the stream
leaves the window still marked queued, and the refill progress check or the stall bound finds its
backlog stuck, or it is drained again after a requeue while faulted, which the 48-cycle check finds. No
other run builds the requeue case. The release 1.2 RTL fails every one of seeds 1 to 24 on two other
faults of the refill engine. A fault that reaches the refill engine in the cycle in which its stream
enters the window leaves the stream in the window without the mark that it is leaving, so it drains
while faulted (6 seeds). A discard with more than eight ring records, while other streams are queued,
stops fetching after its eighth record, because the fetch limit of a turn applies to it while its turn
never ends, and from then on nothing drains (18 seeds). A third fault shows in longer runs: the drain of
a stream with nothing left cannot end while a first beat of that stream waits at ingress for a parking
slot, with parking and the ring full, so parking is never freed.

Longer seeds show two more faults, in every release so far. The drain of a stream with nothing
left asks for a final stop, which the classifier refuses while a first beat of the stream waits in I1
or I0 to park, and with parking and the ring full the refill engine asks again every other cycle while
the other queued streams wait (design review F1; 5 of seeds 101 to 116 of 1,000,000 cycles failed on it
in the four-state simulator before it was mended). And when a read of a draining stream's ring record
fails for good, its landing slot was freed at once, the record before it then named the walk cursor as
its successor, records dropped out of the ring list, and the discard that followed freed other
streams' ring slots, so another stream's record could reach egress out of order (design review F2;
seeds 104 and 120 of 1,000,000 cycles).

The release 1.3 RTL mends all four. The bench check's seed 1 passes on it, and so do the 48 seeds of
1,000,000 cycles of the soak in ``make signoff``. The last cases of ``park_groups`` and ``axi_errors``
build F1 and F2 on their own.

Mutants
-------

The bench catches every mutant of the sign-off draw except the ones below. The draws of releases 1.1,
1.2 and 1.3, on the patched copies, have the same survivors at their new line numbers (in release 1.3
``zfsq_refill.sv`` lines 1306, 1283 and 1286 for lines 1273, 1250 and 1253 below), except that release
1.3 catches ``pop_find`` stuck at 1 (its line 641 for line 639 below) in ``axi_errors``: a record that
fails for good now keeps its slot in the used state, which the pop search skips, and the mutant's pop
does not wait for that search. The one other
survivor of release 1.1, bit 1 of the match at window entry 7 stuck at 1 in ``victim_now``
(``zfsq_refill.sv`` line 187), is caught in release 1.2 by the fault timing cases of ``landing_drop``.
Release 1.4's draw leaves three survivors of the kinds below: the write clock of order map macro 0,
``lhead_more`` stuck at 0 (its line 1506) and no reset of ``window_cursor`` (its line 1482). Each mutant below changes no
output, or only the cycle of an internal step that the ports leave free, so no check at the ports
can catch it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place and change
     - why no run can catch it
   * - ``zfsq_sram_2p_128x64.sv`` line 12, write clock of order map macro 0 inverted
     - Each update is written half a cycle early. A read that then returns the new word is of the
       stream whose update is pending in ``upd2``, and M1 takes that pending value in any case, so
       every expected value stays the same.
   * - ``zfsq_refill.sv`` line 1273, ``lhead_more`` stuck at 0
     - ``lhead_more`` is 1 only while ``drain_has_ring`` is 1, and parking presents no parked head
       then, so the merge never has a parked head to take in place of the landed one.
   * - ``zfsq_refill.sv`` line 1250, no reset of ``window_cursor`` of entry 4, and line 1253, no
       reset of ``window_present`` of entry 2
     - A window entry's fields are read only while the entry is valid, and they are written whole
       when a stream is inserted, so their reset value is never used.
   * - ``zfsq_refill.sv`` line 639, ``pop_find`` stuck at 1 in ``pop_issue`` (releases 1.0 to 1.2)
     - A consumed record in landing slot 0 is popped one cycle earlier, because records are consumed
       and popped in ring order, so a used slot 0 always holds the next record to pop. Only the cycle
       of the pop and of the ring slot's release changes.

Release 1.5's draw differs, since a sixth of its netlist is the new drain queue. Its bench catches 29
of the 30 mutants of the whole design and 19 of the 20 of the control logic, over both bars. The
survivor of the whole design is the order map's write clock, and that of the control logic is
``lhead_more`` stuck at 0 (both above; ``lhead_more`` is at line 1554 of the mended copy). Of the
other mutants drawn, the check's prover showed two equivalent, a reset write of one bank's
``alloc_index`` with its address inverted and the reset value of ``window_leave`` set, and set aside
by its rule the chip enable of landing macro 3 held on and bit 1 of ``present_beat`` stuck at 0 where
the landed-record search loads it.
