=========================
Zeravshan-FSQ interface
=========================

Zeravshan-FSQ passes host writes from one DMA cluster to the host fabric, one 384-bit beat per
``core_clk`` cycle. Streams that the ATS unit has faulted are held back on chip and, when parking
runs short, in a ring in host memory that the block reaches over its AXI4 manager port. Each beat
leaves as it arrived, and the beats of one stream leave in the order in which they arrived.
This document gives what is seen at the ports and registers. The Zeravshan-FSQ specification
explains how the block achieves it.

All port timing below is in rising edges of the port's clock. An edge "accepts" a transfer when
valid and ready are both high at that edge.


Ports
=====

All inputs are registered inside the block, and all outputs come from registers, except that
the ready and valid outputs are also gated by the reset of their domain (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 12 51

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 909 ps (1.1 GHz)
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of the ``core_clk`` domain, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - reset of the register port bridge, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs, bits 14 to 0 on ``core_clk`` and bit 15 on ``reg_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs, same clocks as ``scan_in``
   * - ``in_valid``
     - in
     - 1
     - core_clk
     - ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - core_clk
     - ingress ready, from a flop
   * - ``in_data``
     - in
     - 256
     - core_clk
     - beat data
   * - ``in_be``
     - in
     - 32
     - core_clk
     - byte enables
   * - ``in_hdr``
     - in
     - 96
     - core_clk
     - beat header (section Beats and write groups)
   * - ``eg_valid``
     - out
     - 1
     - core_clk
     - egress beat valid, one beat per cycle in which it is high
   * - ``eg_data``
     - out
     - 256
     - core_clk
     - beat data
   * - ``eg_be``
     - out
     - 32
     - core_clk
     - byte enables
   * - ``eg_hdr``
     - out
     - 96
     - core_clk
     - beat header, unchanged from ingress
   * - ``eg_credit``
     - in
     - 1
     - core_clk
     - returns one egress credit in each cycle in which it is high
   * - ``axi_awvalid``
     - out
     - 1
     - core_clk
     - spill write address valid
   * - ``axi_awready``
     - in
     - 1
     - core_clk
     - write address ready
   * - ``axi_awid``
     - out
     - 5
     - core_clk
     - always 0
   * - ``axi_awaddr``
     - out
     - 64
     - core_clk
     - ring slot address
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_awlock``, ``axi_awcache``,
       ``axi_awprot``, ``axi_awqos``, ``axi_awregion``
     - out
     - 8, 3, 2, 1, 4, 3, 4, 4
     - core_clk
     - constants (section AXI4 manager)
   * - ``axi_wvalid``
     - out
     - 1
     - core_clk
     - write data valid
   * - ``axi_wready``
     - in
     - 1
     - core_clk
     - write data ready
   * - ``axi_wdata``
     - out
     - 256
     - core_clk
     - spill record beat
   * - ``axi_wstrb``
     - out
     - 32
     - core_clk
     - always all ones
   * - ``axi_wlast``
     - out
     - 1
     - core_clk
     - high on the eighth beat of a record
   * - ``axi_bvalid``
     - in
     - 1
     - core_clk
     - write response valid
   * - ``axi_bready``
     - out
     - 1
     - core_clk
     - write response ready
   * - ``axi_bid``
     - in
     - 5
     - core_clk
     - write response ID, expected 0
   * - ``axi_bresp``
     - in
     - 2
     - core_clk
     - write response
   * - ``axi_arvalid``
     - out
     - 1
     - core_clk
     - refill read address valid
   * - ``axi_arready``
     - in
     - 1
     - core_clk
     - read address ready
   * - ``axi_arid``
     - out
     - 5
     - core_clk
     - refill read tag, 0 to ``REFILL_TAGS`` minus 1 (``REFILL_TAGS`` is 16)
   * - ``axi_araddr``
     - out
     - 64
     - core_clk
     - ring slot address
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arlock``, ``axi_arcache``,
       ``axi_arprot``, ``axi_arqos``, ``axi_arregion``
     - out
     - 8, 3, 2, 1, 4, 3, 4, 4
     - core_clk
     - constants (section AXI4 manager)
   * - ``axi_rvalid``
     - in
     - 1
     - core_clk
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - core_clk
     - read data ready
   * - ``axi_rid``
     - in
     - 5
     - core_clk
     - read data ID (the tag)
   * - ``axi_rdata``
     - in
     - 256
     - core_clk
     - record beat
   * - ``axi_rresp``
     - in
     - 2
     - core_clk
     - read response of this beat
   * - ``axi_rlast``
     - in
     - 1
     - core_clk
     - last beat of the burst
   * - ``ats_valid``
     - in
     - 1
     - core_clk
     - ATS event valid
   * - ``ats_ready``
     - out
     - 1
     - core_clk
     - ATS event ready
   * - ``ats_event``
     - in
     - 32
     - core_clk
     - fault or resume event (section ATS events)
   * - ``csr_req``
     - in
     - 1
     - reg_clk
     - register request level
   * - ``csr_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 10
     - reg_clk
     - register word index
   * - ``csr_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``csr_ack``
     - out
     - 1
     - reg_clk
     - register acknowledge level
   * - ``csr_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``csr_ack`` is high after a read

The block has 1,687 signal ports: ingress 386, egress 386, AXI4 766, ATS 34, register port 77, and
clocks, resets and test 38.


Beats and write groups
======================

A beat is 256 bits of data, 32 byte enables and a 96-bit header. The block reads three header fields
and carries the whole beat unchanged to egress, including the bits it reads.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - stream
     - ``hdr[7:0]``
     - one of 256 stream contexts
   * - seq
     - ``hdr[23:8]``
     - the stream's beat sequence number, modulo 2^16
   * - last
     - ``hdr[24]``
     - last beat of a write group
   * - other
     - ``hdr[95:25]``
     - passed through

A write group is one to four beats of one stream, the last with ``last`` set. Its beats arrive one
after another at ingress, and ``in_valid`` may be low between them. At most one group is open at
ingress at a time. Two cases are protocol errors, and each adds one to ``PROTO_ERRORS``:

- A beat of another stream arrives while a group is open. The open group is closed at its last
  accepted beat, and the new beat starts a new group.
- The fourth beat of a group has ``last`` clear. The group is closed after that beat, which is
  treated as the group's last beat everywhere inside the block, although its header still shows
  ``last`` clear at egress.

The next beat of the same stream after either case starts a new group and is not an error by itself.

The beats of one stream leave egress in the order in which they arrived. A group leaves egress whole,
with no beat of another group between its first and its closing beat, though ``eg_valid`` may be low
for some cycles inside it while its later beats are still on their way.


Ingress
=======

A beat is transferred at an edge at which ``in_valid`` and ``in_ready`` are both high. Once the
source raises ``in_valid``, it keeps it high with the beat unchanged until that edge.
``in_ready`` comes from a flop, in front of a two-entry skid buffer, and it falls in three cases:

- the core is in reset, or the sweep after a core reset has not ended (section Resets);
- a beat must park, no parking slot is free and the spill engine cannot free one (the ring is full,
  spilling is disabled, or its writes are still outstanding). ``in_ready`` then falls for every
  stream, ``STATUS.stalled`` is 1 and ``STALL_CYCLES`` counts the cycles;
- the live pipeline is held, because egress has run out of credits or is sending a drain group.

Whether a group goes live or parks is decided once, at its first beat, and the later beats of the
group follow that decision. A group parks if its stream is faulted or has a backlog (parked groups,
ring records or landed records not yet taken by the merge), and otherwise goes live. Beats that the
merge has already taken leave ahead of any later live group of the stream.


Egress and credits
==================

The egress port has no ready signal. Each cycle in which ``eg_valid`` is high delivers one beat and uses
one credit. Each cycle in which ``eg_credit`` is high returns one credit. The credit counter resets to
``EG_CREDITS`` (32) and ``eg_valid`` is raised only with a credit in hand, so at most 32 beats are ever
waiting for their credits. The counter stops at 32, and a credit pulse that would take it
above 32 is ignored. A credit pulse and a beat in the same cycle leave the counter unchanged. A
credit pulse in a cycle in which the core is in reset is lost, which matches a receiver that is reset
with the block.

A beat of a stream without a backlog, accepted at ingress at edge 0 while the block is otherwise idle,
is presented with ``eg_valid`` high after edge 5, so the live latency without contention is 5 cycles.
The specification's bound is 7 cycles.

When a live group and a drain group are both ready, the merge alternates between the live and the
drain source, one whole group at a time.


ATS events
==========

An event is transferred at an edge at which ``ats_valid`` and ``ats_ready`` are both high, one event
per transfer. The source keeps ``ats_valid`` and ``ats_event`` stable until that edge.
``ats_ready`` is high whenever the core is out of reset and the sweep has ended, and it is not lowered
at other times.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``ats_event[7:0]``
     - stream
     - the stream the event applies to
   * - ``ats_event[9:8]``
     - kind
     - 0 fault, 1 resume, 2 and 3 reserved
   * - ``ats_event[31:10]``
     -
     - ignored

An event of a reserved kind changes nothing and adds one to ``ATS_ERRORS``.

**Fault.** The stream becomes faulted at the edge that accepts the event. Each group whose first beat
is decided after that edge parks, and a group whose first beat was decided earlier goes on live to its
closing beat. A first beat is decided in the cycle in which it leaves the ingress register, which is
the cycle after the edge that accepted it when the pipeline is not held. At the ports this means:

- a group whose first beat is accepted at the same edge as the event, or later, parks;
- a group whose first beat was accepted at an earlier edge goes live, if it would have gone live
  without the event, unless the beat was still waiting in the skid buffer or the ingress register at
  the event's edge. Only the three beats accepted last can be waiting, and only while the pipeline is
  held, so a testbench that does not model the skid buffer accepts either outcome for a first beat
  among the last three accepted before the event. Both outcomes keep the stream's order.

A fault of a stream that is already faulted has no further effect. A fault of a stream whose drain is
running stops the drain at the next group or record boundary, and the stream waits for its next
resume. If that resume arrives before the drain has stopped, the stream rejoins the tail of the drain
queue when it stops. A fault of a stream
that is queued for draining but not yet draining removes it from the drain queue, and records already
fetched for it are dropped and fetched again later.

**Resume.** The stream stops being faulted at the edge that accepts the event. If it has a backlog and
is neither queued nor draining, it joins the tail of the drain queue, or, if its fault has not yet taken
it out of the drain window, it joins when it leaves the window. A resume of a stream that is not faulted
is accepted in the same way: it queues the stream if the stream has a backlog and is not queued, and
otherwise changes nothing. A resume of a failed stream clears only its faulted flag, since a failed
stream is not drained until it is discarded (section AXI errors and failed streams).

Because events are accepted one at a time, a fault and a resume of one stream take effect in the order
of their arrival. For a resume at edge ``e`` followed by a fault at edge ``e+1``, the stream ends up
faulted. A first beat decided in the single cycle between the two edges (one accepted at edge ``e``
while the pipeline is not held) sees the stream resumed, and goes live if the stream has no backlog.
If the resume had queued the stream, the fault takes it off the queue again, or stops its drain at the
first boundary if the drain has already started.


Drains
======

A drain sends a resumed stream's backlog to egress: first its ring records (fetched into the landing
buffer), oldest first, then its parked groups, oldest first. The merge drains one stream at a time, in
the order in which the streams joined the drain queue. A stream joins it when it is resumed with a
backlog, when its discard is accepted, or when it leaves a full drain window of eight streams at the end
of its turn, and a stream resumed while its window entry still leaves joins when the entry has gone.
The order holds for any number of waiting streams, up to all 256. A stream that faults while it
waits leaves the queue, and a later resume puts it at the tail. The refill engine fetches records ahead
for the streams queued behind the draining one while read tags and landing slots are free.

A drain starts only after the last live beat of its stream has left the merge's sequence stages, so no
drained beat ever leaves ahead of a live beat of the same stream that arrived before it. A drain takes
only closed groups. Its turn ends after 8 groups or records (``DRAIN_TURN_GROUPS``) if another stream is
queued, and the stream then rejoins the tail of the queue, unless that turn took its last backlog group,
in which case it returns to live. This holds in whichever cycle the other streams join, also when they
join while the turn takes its last group or record. When all that is left of the backlog is a parked group that is still
open, the drain waits for that group to close.

A stream returns to live when its backlog is empty. If a first beat of the stream parks in the same
cycle in which its drain would end, the drain goes on and takes that group too. Its later groups go live
only once the drain has ended. The stream is live again 5 cycles after the merge has taken the last beat
of its last parked group, or 8 cycles after the last beat of a landed record, when the queue manager
takes the pop of that group or record at once. Each cycle in which the queue manager holds the pop back
behind other requests adds one, which gives at most 103 cycles by the queue manager's order of service.
A first beat decided after that goes live.


AXI4 manager
============

The block is an AXI4 manager with the following fixed fields. It follows the AXI4 handshake rules:
a valid output, once high, stays high with its payload unchanged until accepted. W beats of a record
may be offered before, with or after its AW. W bursts follow the order of their AWs.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``axi_awid``
     - 0 for all spill writes
   * - ``axi_arid``
     - the refill tag, 0 to ``REFILL_TAGS`` minus 1. A tag is not reused until the last beat of its
       read has been accepted
   * - ``axi_awlen``, ``axi_arlen``
     - 7 (eight beats)
   * - ``axi_awsize``, ``axi_arsize``
     - 3'b101 (32 bytes)
   * - ``axi_awburst``, ``axi_arburst``
     - 2'b01 (INCR)
   * - ``axi_awlock``, ``axi_arlock``
     - 0
   * - ``axi_awcache``, ``axi_arcache``
     - 4'b0011
   * - ``axi_awprot``, ``axi_arprot``
     - 3'b000
   * - ``axi_awqos``, ``axi_arqos``, ``axi_awregion``, ``axi_arregion``
     - 0
   * - ``axi_wstrb``
     - all ones
   * - ``axi_awaddr``, ``axi_araddr``
     - ``RING_BASE + 256 * slot``, where slot is below ``RING_SLOTS``

``RING_BASE`` is 256-byte aligned, so a record cannot cross a 4 KB boundary. Software must place the
ring so that the last slot's address does not wrap past 2^64. The block chooses the free slot, and a
testbench accepts any slot below ``RING_SLOTS`` that is not in use.

**Read order and repeated reads.** The refill engine reads the records of queued streams in drain
order, each stream's records in ring-list order, and may read ahead into the records of streams queued
behind the draining one. From release 1.1 a record is read more than once only in these cases:

- its earlier read had an error response (a retry, counted in ``REFILL_RETRIES``);
- the draining stream needed a landing slot while all 32 were taken, and the record was the youngest
  one fetched ahead for the last queued stream that held one (one record for each slot needed);
- its stream was faulted, failed, or left a full drain window of eight streams for a resumed stream
  waiting outside it, which drops every record that the stream had fetched.

A drain turn that ends keeps the stream's fetched records. Release 1.0 also read records again when one
drop freed more slots than the drain needed, and when a drain turn ended while a resumed stream waited
outside a window that was not full. Neither case changes the order or the data at egress, only the
number of reads on AR.

OKAY (2'b00) and EXOKAY (2'b01) are success, SLVERR (2'b10) and DECERR (2'b11) are errors.
``axi_rready`` is high whenever the core is out of reset and the sweep has ended, so the interconnect is
not held back on R. ``axi_bready`` is high while a spill write is outstanding, except in cycles in which
the block is still recording an earlier response, which takes a few cycles, and while four write
retries wait behind a write that has not yet passed AW and W. A B response can then wait until that
write has passed AW and W. ``axi_bid`` is
expected to be 0, and ``axi_rid`` is expected to name a tag with a read outstanding. An R beat whose
ID is REFILL_TAGS or more is taken and dropped. The block's behaviour after any other unexpected ID, or
after a response without a request, is undefined. Read data of
different tags may interleave beat by beat, and the beats of one tag arrive in order.

Spill records
-------------

A spill writes one closed parked group as one record, an eight-beat burst to one ring slot, with
``axi_wlast`` on the eighth beat.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - beat
     - bits
     - contents
   * - 0 to 3
     - [255:0]
     - data of group beats 0 to 3, zero for beats the group does not have
   * - 4
     - [31:0]
     - byte enables of group beat 0
   * - 4
     - [127:32]
     - header of group beat 0
   * - 4
     - [159:128]
     - byte enables of group beat 1
   * - 4
     - [255:160]
     - header of group beat 1
   * - 5
     - [255:0]
     - the same for group beats 2 and 3
   * - 6
     - [7:0]
     - stream
   * - 6
     - [23:8]
     - seq of the group's first beat
   * - 6
     - [26:24]
     - beat count, 1 to 4
   * - 6
     - [31:27]
     - zero
   * - 6
     - [40:32]
     - ring slot
   * - 6
     - [255:41]
     - zero
   * - 7
     - [255:0]
     - zero

Byte enables and header of a missing beat are zero. Each 128-bit half of beats 4 and 5 is the
``{hdr, be}`` part of one beat. A refill takes the group's beats from record beats 0 to 5 and the beat
count from bits [26:24] of beat 6. It knows the stream from the ring list it walks and does not
check the rest of beat 6 or beat 7.

The spill engine takes only closed parked groups, and of each stream the oldest that is not yet in the
ring. It takes groups of faulted streams, of streams queued for a drain that has not started, of a
draining stream that still has ring or landed records (the group joins the end of the ring list, behind
those records), and of failed streams. Once a draining stream has no ring or landed records left, the
group at the head of its parked list, which the drain takes next, is not spilled. A group that a drain
has started to send is never spilled.
Which stream it picks, and how long before parking is full it starts, is left to the block.

A spilled group stays parked until its B response. On success it joins the tail of its stream's ring
list and its parking slot is freed. If a drain takes the group from parking before the response, the
record is never read and its ring slot is released at the response. Groups join a ring list only in the
order of their stream's parked list. A refill reads a record only after its B response was a success, so
no read ever overtakes the write of the same slot. A ring slot is freed once the merge has taken the last beat of its
record, and is not written again before that.

AXI errors and failed streams
-----------------------------

**Write errors.** A record whose B response is an error is written again to the same slot, unless the
response is ignored as described below. A group is written at most ``SPILL_TRIES`` (4) times, not
counting writes whose responses were ignored. Each write after the first adds one to ``SPILL_RETRIES``.
If the fourth write fails too, the ring slot is returned, the group stays parked, ``SPILL_FAILURES``
rises by one, and the group is not chosen for a spill again. It leaves by the stream's next drain. After
an error on one group, responses, OKAY or error, of the same stream's later groups (later in its parked
list) that were already in flight are ignored, their ring slots are released, and those groups are
spilled again after the failed group has been written. If the failed group stays parked for good, the
later groups stay parked behind it. These repeated writes are not counted as retries.

**Read errors.** A record is in error if any of its eight R beats carries an error response. Such a
record is dropped from the landing buffer and read again. A record is read at most ``REFILL_TRIES`` (4)
times. Each read repeated after an error response adds one to ``REFILL_RETRIES``. A record dropped and
fetched again for another reason starts its ``REFILL_TRIES`` again. If the fourth read fails too, the
stream is marked failed (its bit in ``FAILED0`` to ``FAILED7`` is set and ``REFILL_FAILURES`` rises by
one). Its drain stops before that record, or the stream leaves the drain queue if it was only queued.
Its landed records are dropped and the merge goes on to the next queued stream. No beat of an errored
read ever reaches egress.

A failed stream keeps its backlog. Its new groups park, and its oldest closed parked groups may be
spilled. It is not queued for a drain while it is failed, and its backlog stays until software discards
it by writing its number to ``DISCARD``. The discard runs like a drain whose beats are dropped instead
of sent. It reads each of the stream's ring records once and drops it whatever its response. It also
drops the parked groups, including any group of the stream that parks while it runs, and may drop them
while the ring reads are still in flight. A discard runs whether or not the stream is faulted. A read
error during a discard is neither retried nor counted. In releases 1.0 to 1.2, a failure on the record
after one that the drain had begun to send could drop records out of the stream's ring list, so that the
discard read other streams' ring slots and freed them; release 1.3 keeps the list whole (the
specification, section Error handling). When the discard ends, the stream's failed bit clears and the
stream is unsynchronised, so its next beat at egress sets its expected sequence number without a gap
count. A discard of a stream that is not failed, or whose discard is already running, is ignored. A
fault during a discard stops it at the next group or record boundary, as it stops a drain. The stream
stays failed with what is left of its backlog, and software writes ``DISCARD`` again.


Register port
=============

The register port is a four-phase request and acknowledge handshake on ``reg_clk``:

1. The host raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable.
2. The block performs the access once in the ``core_clk`` domain and raises ``csr_ack``. After a read,
   ``csr_rdata`` holds the data while ``csr_ack`` is high.
3. The host drops ``csr_req``, and may change the other inputs from then on.
4. The block drops ``csr_ack``. The host raises ``csr_req`` again only after it has seen ``csr_ack``
   low.

The request crosses to ``core_clk`` over a two-flop synchronizer and the acknowledge comes back over
another, so with the core out of reset and swept, ``csr_ack`` rises within eight ``reg_clk`` cycles of
the first edge that samples ``csr_req`` high. ``csr_ack``, once high, stays high until after ``csr_req``
has fallen, unless ``reg_rst_n`` is asserted. A write takes effect in the ``core_clk`` domain before
``csr_ack`` rises. A read returns the value at the ``core_clk`` edge at which it is performed.

``csr_addr`` is a word index. Unlisted addresses read 0 and ignore writes. Fields not listed read 0,
and writes to them are ignored.


Registers
=========

The registers are in the ``core_clk`` domain. RC marks a counter that is read-only and cleared by any
write. Counters are 32 bits wide and stop at 0xFFFFFFFF.

.. list-table::
   :header-rows: 1
   :widths: 8 17 7 11 57

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5A465351
     - [31:0] block identifier
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - [0] spill_enable, [1] quiesce
   * - 0x002
     - ``STATUS``
     - RO
     - 0x9
     - [0] ready: the sweep has ended (always 1 when read). [1] idle: quiesce is set, no AXI
       transaction is outstanding and all egress credits have returned. [2] stalled: ``in_ready`` is
       held low by a full parking buffer in this cycle. [3] ring_empty: ``RING_USED`` is 0
   * - 0x003
     - ``RING_BASE_LO``
     - RW
     - 0
     - [31:8] ring base address bits 31 to 8, [7:0] read 0
   * - 0x004
     - ``RING_BASE_HI``
     - RW
     - 0
     - [31:0] ring base address bits 63 to 32
   * - 0x005
     - ``RING_SLOTS``
     - RW
     - 0
     - [9:0] slots in the ring, 0 to 512. A written word above 512, bits above [9:0] included,
       reads back as 512
   * - 0x006
     - ``STALL_CYCLES``
     - RC
     - 0
     - cycles in which a beat waited at ingress because parking was full
   * - 0x007
     - ``GAP_COUNT``
     - RC
     - 0
     - beats that left egress with a seq other than the expected one
   * - 0x008
     - ``PROTO_ERRORS``
     - RC
     - 0
     - ingress group protocol errors
   * - 0x009
     - ``ATS_ERRORS``
     - RC
     - 0
     - ATS events of a reserved kind
   * - 0x00A
     - ``SPILL_RETRIES``
     - RC
     - 0
     - spill writes repeated after their own error response
   * - 0x00B
     - ``SPILL_FAILURES``
     - RC
     - 0
     - groups left parked after their last write failed
   * - 0x00C
     - ``REFILL_RETRIES``
     - RC
     - 0
     - record reads repeated after an error response. A record dropped and fetched again for another
       reason starts its ``REFILL_TRIES`` again
   * - 0x00D
     - ``REFILL_FAILURES``
     - RC
     - 0
     - streams marked failed
   * - 0x00E
     - ``DISCARD``
     - WO
     - 0
     - [7:0] stream whose backlog is dropped, ignored unless the stream is failed. Reads 0
   * - 0x00F
     - ``PARKED_GROUPS``
     - RO
     - 0
     - [7:0] parking slots in use, 0 to 128, counting open groups and groups whose spill is in flight
   * - 0x010
     - ``RING_USED``
     - RO
     - 0
     - [9:0] ring slots in use, 0 to 512, from the spill write's start until the slot is freed
   * - 0x018 to 0x01F
     - ``FAILED0`` to ``FAILED7``
     - RO
     - 0
     - one bit per stream: stream ``32*i + b`` is bit ``b`` of register ``0x018 + i``

The expected seq of a stream is the seq of its previous beat at egress plus one, modulo 2^16.
``GAP_COUNT`` counts each egress beat whose seq differs from that value. The first beat of a stream
to leave egress after a core reset, or after a discard of the stream, sets the value and is not
counted.

``RING_BASE_LO``, ``RING_BASE_HI`` and ``RING_SLOTS`` can be written only while ``CTRL.spill_enable``
is 0 and ``STATUS.ring_empty`` is 1. A write at any other time is ignored and the register keeps its
value. Spilling happens only while ``spill_enable`` is 1, ``quiesce`` is 0 and ``RING_SLOTS`` is above
0. Clearing ``spill_enable`` stops new spills. Writes already started complete, their retries included,
and their records stay in the ring until drained.

While ``quiesce`` is 1, no new spill or record fetch starts. A spill or fetch that started earlier runs
to its end, including its retries after error responses and the repeated writes that follow a write
error. An AW or AR already presented stays until it is accepted. Parking, live traffic and drains of
records already landed and of parked groups go on. ``STATUS.idle`` then rises once nothing is
outstanding on AXI and all 32 egress credits are back. Groups and records that could not be spilled or
fetched stay where they are until ``quiesce`` is cleared.


Resets
======

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a two-flop reset
synchronizer in their own domain, so each domain leaves reset at the second edge of its clock after the
pin rises. Both clocks must run while their reset is asserted. From the moment a reset is asserted,
every ready and valid output of its domain is low: ``in_ready``, ``eg_valid``, ``ats_ready``,
``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready`` and ``axi_rready`` for
``core_rst_n``, and ``csr_ack`` for ``reg_rst_n``. No port accepts or offers a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - the whole ``core_clk`` domain: parked beats, ring bookkeeping, drain queue, flags, registers and
       counters, the core side of the register bridge. Then the order and queue maps are cleared by a
       sweep of 128 cycles
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the ``reg_clk`` side of the register bridge

Four cycles cover the synchronizer's two flops and give each synchronously reset flop at least two
edges in reset. For ``reg_rst_n`` they also cover the handshake: the core side sees the request fall
and drops its acknowledge within about five ``core_clk`` cycles, far inside 40 ns, so the bridge leaves
reset with both sides idle.

**After core_rst_n.** All registers return to their reset values. ``in_ready``, ``ats_ready`` and
``axi_rready`` rise once the sweep has ended, within 136 ``core_clk`` cycles of the rising edge of
``core_rst_n``, and the core side completes no register access before then. ``eg_valid`` and the AXI
valid outputs stay low until there is something to send, and ``axi_bready`` until a spill write is
outstanding. All streams are unsynchronised. ``core_rst_n`` is the reset of the whole ``core_clk``
domain at the chip level: the AXI interconnect port, the ingress source and the egress receiver are
reset with it, because an AXI burst or a credit in flight cannot be finished or recounted by a block in
reset.

**core_rst_n alone.** The register port keeps its state. A request that has not been acknowledged is
performed after the sweep, on the reset values. If the core had already performed it and its acknowledge
was on its way to ``reg_clk``, the access may instead complete at once. A read then returns either the
value read before the reset, since the core's read-data register has no reset, or the register's value
after the sweep, when the core performs the read again. A write may take effect before the reset (and be
cleared by it) or after the sweep. A testbench accepts either outcome, and software programs the
registers again after a core reset. An acknowledge already seen on ``csr_ack`` stays high until after
the host drops ``csr_req``.

**reg_rst_n alone.** ``csr_ack`` falls and the bridge returns to idle. A request in flight is
performed in the core if its level had crossed before the reset, and is lost otherwise. A write that was
performed stays performed. The data of a read in flight is lost. Core traffic is not affected.
``csr_req`` is ignored while ``reg_rst_n`` is asserted. A request that is high when the bridge leaves
reset, or that is raised in the first cycle after it, is a new request and is performed.

**Both together.** Each reset must meet its minimum length, and they may overlap in any way. The
register port completes no access until both domains are out of reset and the sweep has ended.

In ``scan_mode`` each reset synchronizer is bypassed, and its domain's reset follows the pin directly.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource. Where the
outcome is "order free", a testbench accepts every order the table allows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - a parking write and a drain or spill read of the same parking bank in one cycle
     - The write wins and the read waits one cycle. Only timing changes at the ports.
   * - a drain read and a spill read of the same parking bank in one cycle
     - Order free: one waits a cycle. Only timing changes at the ports.
   * - an R beat written into a landing macro that the merge reads in the same cycle
     - The write wins and the merge read waits one cycle, so ``axi_rready`` does not fall for it.
   * - the draining stream needs a landing slot and every slot holds a record of another stream
     - The youngest record fetched ahead for the last queued stream that holds one is dropped and
       fetched again later, one record for each slot needed. A drain does not wait for a landing slot
       that only another drain can free.
   * - a fault and a resume of one stream
     - Taken in the order of arrival, one per edge. Resume then fault in consecutive cycles: the stream
       ends faulted (section ATS events).
   * - a fault or read failure of a resumed stream in the cycle in which it enters the drain window
     - The stream enters the window marked as leaving and leaves it again, as any queued stream that
       faults does, and drains only after its next resume. Releases 1.0 to 1.2 drained it while it was
       faulted and refused its next resume while it held the window entry.
   * - a fault while the stream's group is part-way through ingress
     - The group goes on live to its closing beat, and the stream's next group parks.
   * - a fault accepted at the edge that accepts the first beat of a group of that stream
     - The group parks, because its first beat is decided after that edge (section ATS events).
   * - a fault of a stream whose drain is running
     - The drain stops at the next group or record boundary. Its landed records are dropped and fetched
       again after the next resume.
   * - a resume of a stream that is not faulted
     - Accepted. The stream is queued if it has a backlog and is neither queued, draining nor failed,
       and otherwise nothing changes.
   * - a first beat of a stream that parks in the cycle in which the stream's drain would end
     - The drain goes on and takes the new group. The stream returns to live only when its backlog is
       empty.
   * - drains of two streams
     - One at a time, in the order in which the streams were queued while at most eight wait outside
       the drain window (section Drains), each turn bounded at 8 groups or records while another stream
       waits.
   * - a write to ``RING_BASE_LO``, ``RING_BASE_HI`` or ``RING_SLOTS`` while spilling is enabled or the
       ring is not empty
     - Ignored, and the register keeps its value.
   * - a write to ``DISCARD`` for a stream that is not failed
     - Ignored.
   * - a counter increment and a clearing write in one cycle
     - The write wins: the counter reads 0 afterwards and the increment is lost.
   * - a register read while a counter increments
     - The read returns the value before the increment.
   * - a register access while ``core_rst_n`` is asserted or the sweep runs
     - Not completed until the sweep has ended, then performed on the reset values (section Resets).
   * - a register access while ``reg_rst_n`` is asserted
     - ``csr_req`` is ignored and ``csr_ack`` stays low.
   * - an access raised in the first ``reg_clk`` cycle after ``reg_rst_n`` is released
     - Performed normally.
   * - an ingress beat or ATS event offered before the sweep ends
     - Held by the source until the first edge at which ``in_ready`` or ``ats_ready`` is high, and
       accepted there.
   * - ``eg_credit`` high in a cycle in which the core is in reset
     - Lost.
   * - ``eg_credit`` high while the counter is at 32
     - Ignored.
   * - ``eg_credit`` high in a cycle in which a beat leaves
     - The counter is unchanged.
   * - a spill write and a refill read of the same ring slot
     - Cannot meet: a slot is read only after its write's successful B response, and written again only
       after the merge has taken its record's last beat or the record has been discarded.
   * - ``quiesce`` set with AXI transfers in flight
     - Spills and fetches already started run to their end, retries included. No new spill or fetch
       starts. ``STATUS.idle`` rises when nothing is outstanding and all credits are back.
   * - ``spill_enable`` cleared with spill writes in flight
     - They complete, their retries included, and their groups join the ring on success.
