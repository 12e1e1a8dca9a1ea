===============================
Zeravshan-FSQ integration notes
===============================

Zeravshan-FSQ (top module ``zfsq``) sits between one host-write DMA cluster and the host fabric. It
passes writes through at one 384-bit beat per ``core_clk`` cycle and holds back the streams that the ATS
unit has faulted, first in on-chip SRAM and then in a pinned ring in host DRAM that it reaches over its
AXI4 manager port. The processor has four such ports, so the chip places four instances, and each needs
a ring of its own. The block is one flat ASAP7 macro of 283.392 × 190.35 um (the abstract's size) with
22 SRAM macros inside, built from a restricted cell list. Every port is registered inside the block, so
no combinational path passes through it.

What is seen at the ports and registers is specified in the interface specification, and how the block
does it in the specification. These notes cover what the chip needs on top of that.


Release 1.5
===========

Release 1.5 mends two faults of release 1.4 that show at the ports with legal input (the design
review's F8 and F9): drains left the order of the drain queue once more than eight streams waited, and
a turn that took its stream's last group while other streams joined ended as a turn end, so the
stream's next groups parked until its next turn. It also mends a fault of F9's own mend (F10): a turn
whose stream had a one-beat group after its eighth took that group as a ninth. And it mends a fault
that release 1.4 has too (F11): a stream that faulted as its drain took its last group, and was
resumed at the next edge, could be queued again after it had returned to live, and its empty drain
turn made ``GAP_COUNT`` count a gap although every beat left once and in order. The RTL is release
1.4's with a fifth patch, and the layout is a new run of the layout flow from synthesis, so every
cell, wire, scan chain and the clock tree are new. The mends of F10 and F11 are two functional ECOs on
that run's final layout, which together add 592 cells, remove 3 and resize 576.

What stays the same as release 1.4:

- the outline and the abstract's size, the macros and their places, the pin sides and the power grid;
- the registers, the register map, the constraints of all three modes and every port's function, apart
  from the faults' outcomes.

What changes: the drain queue holds every stream (2,048 more flops and 256 clock gates), so the block
has about 15,000 more cells and its utilization is over the band that the fixed outline was drawn for
(README, section Status). The scan enable tree is built as a grid of buffers before repair, which
keeps scan capture setup within release 1.2's margin despite the 2,300 new scan enables. The
integrator must take again every hand-off view, which ``make handoff`` writes to
build/release15/mend/handoff/ (abstract, timing models of every mode, netlists, SPEF, GDS and constraints),
and the scan chain description, since the chains are stitched again. The drain order that software
sees is the interface's (section Drains), for any number of waiting streams.

Release 1.4
===========

Release 1.4 mends four faults of release 1.3 that show at the ports with legal input (the design
review's F3 to F6): a spill write that failed twice could join the ring list, so its contents left
egress; a discard whose stream had a first beat waiting for a parking slot could stop the block;
drains left the order of the drain queue; and a stream whose backlog emptied exactly at the turn limit
stayed queued, so its next group parked. Release 1.5 supersedes it. Its drain order is exact only while
at most eight streams wait outside the drain window; beyond that the later streams drain in round-robin
order over groups of sixteen stream numbers. A turn that takes its stream's last group in the cycles in
which other streams join leaves the stream queued with its backlog flag, so its next groups park and
wait for its next turn. With release 1.4, software that needs the drain order should keep at most eight
streams resumed and waiting at once. Release 1.4 also has F11: a fault and a resume of one stream on
consecutive edges, met at its drain's final stop, can make ``GAP_COUNT`` count a sequence gap with no
beat lost or out of order.

Release 1.3
===========

Release 1.3 is superseded by release 1.4 and was not signed off: its setup slack at SS is +4.7 ps against release 1.2's +33.9 ps, which
its own configuration holds as a goal (the README, section Status). It is a functional ECO of release
1.2's layout that mends five faults of the refill engine that every earlier release has (the
specification's sections Drain handshakes, Error handling and Protocol models, and the known limits
below). The ECO adds 298 cells, removes 59, resizes 549 and moves 74 a few sites, all in the core
logic; at the ports only the faults' outcomes change. Two of the added cells are hold buffers, one
before a scan input and one before a scan enable pin; the scan chains' flops and order stay.

What stays the same as release 1.2:

- the outline, every pin with its shape, layer and order, the abstract's size and the macros;
- the power grid, the scan chains (lengths and order) and the clock tree's cells and places;
- the registers, the register map, the constraints of all three modes and every port's function,
  apart from the faults' outcomes.

Release 1.3 has four faults of its own, which release 1.4 mends. With release 1.4 the workarounds of
the known limits for the faults of releases 1.0 to 1.3 are no longer needed.

Release 1.2
===========

Release 1.2 adds the scan capture mode to the block's sign-off and hand-off, and mends a fault of the
refill engine that releases 1.0 and 1.1 both have: a stream that faulted while its drain turn was
ending could be left marked as queued, so that its next resume was refused and its backlog never left
(specification, section Landing slots). The mend is a functional ECO of release 1.1's layout that adds
37 cells and resizes 12 inside the refill engine's part of the block.

What stays the same as release 1.1:

- the outline, every pin with its shape, layer and order, the abstract's size and the macros;
- the power grid, the scan chains (lengths and order) and the clock tree's cells and places;
- the registers, the register map and every port's function, apart from the fault above.

What the integrator must take again:

- the hand-off views, written by ``make handoff`` at commit 93e6bc7 to build/eco2/handoff/;
- the functional timing models and the netlists, since cells were added and resized;
- the new files: the capture constraints (``constraints/capture.sdc``), the capture-mode timing models
  at the three corners and the scan chain description (section Scan test). Pattern generation must
  follow the test rules of that section.

Release 1.1
===========

Release 1.1 is a functional ECO of release 1.0 that ends the refill engine's extra reads of landing
records (specification, section Landing slots). It changes 321 cells inside the refill engine's part
of the block and leaves everything that the chip sees from outside in place.

What stays the same as release 1.0:

- the outline, every pin with its shape, layer and order, the abstract's size and the macros;
- the supply pins, the power grid and the static IR drop (1.83%), and the power (182.8 mW);
- the scan chains, with the same 16 inputs and outputs, lengths and order, and the clock tree's
  cells and places;
- the registers and their reset values, the register map and every port's function. On AR the block
  reads fewer records twice (interface specification, section AXI4 manager).

What the integrator must take again:

- the hand-off views, written by ``make handoff-1.1`` at commit 93e6bc7 to build/eco1/handoff/ from
  the ECO's database, each read back as for release 1.0: database, DEF, GDS, abstract, timing models,
  netlists, SPEF and constraints;
- the timing models, written from the new layout. Against the 1.0 models each interface's worst
  setup and clock-to-output figure moved by 0.3 ps at most, and the hold slack of the AXI outputs at
  SS fell from 143.1 to 134.7 ps (hand-off timing-model reports of both releases, every interface
  passing). A chip that has timed against the 1.0 models must time again;
- the netlists for gate-level simulation and equivalence, since 106 cells were added and 159 resized.

The ECO builds of releases 1.1 to 1.3 and the hand-offs of releases 1.0 to 1.3 run at commit 93e6bc7
(``make handoff-1.0``, ``handoff-1.1``, ``handoff``, ``handoff-1.3``), where each release's layout
rebuilds with its released DEF. From release 1.4 the clock tree and ECO stages of the flow differ, so
the current tree no longer rebuilds them. Release 1.4's layout and hand-off rebuild at commit a52c3d3
(``make release14``, ``make handoff``); from release 1.5 the clock tree stage builds the scan enable
tree differently, so the current tree no longer rebuilds release 1.4's layout either.


Hand-off views
==============

``make handoff`` brings the release 1.5 layout up to date and writes its hand-off folder,
build/release15/mend/handoff/, with the capture files. All views come from the one final
database. The make rule reads each file back once with the tool that would consume it, and stops at the
first read-back that fails. Nothing in the folder is committed.

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - view
     - file
     - how it is made
     - read back by
   * - routed database
     - ``zfsq.odb``
     - the finishing stage's database (after the ECO round, with fill), copied
     - the router, when it writes the views from it, and a checksum against the flow's copy
   * - routed layout
     - ``zfsq.def``
     - written from the same database
     - OpenROAD with the kit's and the macros' LEF: die equal to the abstract's size, the abstract's
       pins, every instance placed, every signal net routed, both supply nets wired
   * - GDS
     - ``zfsq.gds``
     - the DEF streamed in KLayout, with the kit's cell layouts merged in as instances. The macros stay
       empty cells
     - KLayout: ``zfsq`` the only top cell, outline equal to the abstract's size, every pin labelled
   * - abstract
     - ``zfsq.lef``
     - written from the database in the slow corner's session, with its obstructions replaced: M1 to M7
       closed over the whole block, M8 closed over the block's own straps only, and M9 left to the
       supply pins
     - OpenROAD with the kit's technology LEF, in each corner's model check: class BLOCK, every signal
       pin on its edge and layer, supply pins on M9 alone, obstructions as written
   * - timing models
     - ``zfsq_slow.lib``, ``zfsq_typical.lib``, ``zfsq_fast.lib``
     - functional mode, each corner in a session of its own with that corner's cell Liberty and the
       macros' typical view, from the SPEF and from the functional constraints without their
       ``set_driving_cell`` lines
     - OpenSTA in OpenROAD: the abstract's pins, a wrapper linked with abstract and model, and every
       port path timed against the budgets
   * - capture timing models (from release 1.2)
     - ``zfsq_capture_slow.lib``, ``zfsq_capture_typical.lib``, ``zfsq_capture_fast.lib``
     - the scan capture mode, made as the functional models but from ``capture.sdc``, so they hold
       the arcs of ``scan_en`` to both clocks
     - as the functional models, against the capture budgets (``reports/timing_model_capture.rpt``)
   * - scan chain description (from release 1.2)
     - ``zfsq_chains.txt``
     - ``scripts/scan_chains.py`` traces every chain in ``zfsq.v`` and lists its flops in order with
       their inversion. It fails on a broken, doubly used or mixed-clock chain
     - written by the trace (``reports/scan_chains.log``)
   * - netlist
     - ``zfsq.v``
     - the final database without fill, tap and decap cells, so logic, scan chains, clock tree, hold
       buffers and tie cells
     - linked with the kit's and the macros' LEF and Liberty (every instance found and timed), then
       read with ``zfsq.spef`` and ``func.sdc``
   * - physical netlist
     - ``zfsq_physical.v``
     - every placed cell, with its supply connections
     - linked the same way and read with ``shift.sdc``, and checked by the cell compliance script
   * - parasitics
     - ``zfsq.spef``
     - extracted in the finishing stage with the kit's one set of extraction rules
     - read onto ``zfsq.v``, with every driver that has a load annotated
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, from release 1.2 ``constraints/capture.sdc``,
       and the files they source
     - the block's own constraints by mode, with the port budgets it was closed to
     - read onto ``zfsq.v`` (func, capture) and ``zfsq_physical.v`` (shift) without an unmatched name
   * - cell list
     - ``cells/restrict_cells.py``, ``cells/allowed_cells.txt``, ``cells/removed_cells.txt``
     - the script that derives the restricted list from the installed kit by removing cells, and the
       lists it wrote
     - the script run again into a scratch folder, its lists compared with these
   * - compliance
     - ``cells/check_cells.py``, ``cells/cell_check.rpt``
     - the check of every placed cell against the allowed list and the SLVT cap, and its report on
       ``zfsq_physical.v``
     - written by the check, which must pass
   * - timing-model report
     - ``reports/timing_model.rpt`` (and ``reports/timing_model_capture.rpt``), with
       ``reports/budgets_*.sdc`` and ``reports/model_*``
     - each model's input setup and clock-to-output figures against the port budgets, at each corner
     - written by the hand-off, which fails on a negative slack, an untimed interface, or output delays
       that do not fall from slow to fast
   * - manifest
     - ``README.rst``
     - each file with its size, SHA-256 checksum and read-back
     - written last, and fails on a file that nothing read back or a copy that differs from its source

The database is in the router's own format, so other tools take the DEF. The kit has one set of
extraction rules and none by corner, so ``zfsq.spef`` is the one parasitic file of the layout and
serves the slow, typical and fast corners alike. No corner was made by scaling it.

The timing models are at the slow (0.63 V, 100 C), typical (0.70 V, 25 C) and fast (0.77 V, 0 C)
corners, in the functional mode, and from release 1.2 in the capture mode too. Chip-level test timing
needs the capture models, because the functional models hold ``scan_en`` at 0 and so have no arc from
it, while in capture it switches between the shift and capture edges. Shift needs no model of its own,
since its paths are the chains from ``scan_in`` to ``scan_out``, and it is timed at the chip level from
the netlist, the SPEF and ``shift.sdc``. Each corner is written in a session of its own, because with several corners loaded the
fast model took the slow corner's clock-to-output delays, which would hide hold misses at the chip
level. The driving cells are left out of the constraints for the models, or the port driver would be
counted into every arc. Each model carries the insertion delay of ``core_clk`` and ``reg_clk`` as clock
tree path arcs, and the timing-model report gives the mean clock arrival at each corner.

The SDC files source a procedure of the sign-off environment (``/opt/signoff/sdc.tcl``) that counts
every port delay from the mean clock arrival at the block's port registers. A chip team without that
environment replaces it with a plain ``-clock`` reference, which leaves out the tree's latency. The
budget files in ``reports/`` show the same budgets applied to the timing model, with a virtual clock
whose latency is the model's mean arrival, and can serve as the pattern at the chip level.

Any ECO inside the block must use cells from ``cells/allowed_cells.txt``, and ``cells/check_cells.py``
must pass on the changed netlist.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 26 44 18

   * - clock
     - period
     - source at the chip level
     - pin
   * - ``core_clk``
     - 909 ps (1.1 GHz), 10 ns in shift
     - the clock of the DMA cluster's ingress side, the egress receiver, the AXI interconnect port and
       the ATS unit, since all of their ports are timed to it
     - north edge, M7
   * - ``reg_clk``
     - 10 ns (100 MHz), 10 ns in shift
     - the register host's clock, asynchronous to ``core_clk``
     - north edge, M5

The block neither divides nor generates a clock. Clock gates inside it gate ``core_clk`` to wide
register groups and open while ``scan_en`` is high. The register port is the only crossing between the
two clocks, and it is handled inside the block by a four-phase handshake over two-flop synchronizers, so
the chip needs no synchronizer of its own. Both clocks must run whenever their reset is asserted.

The port budgets start at the mean clock arrival at the block's port registers, which lies at the end
of the block's own tree. So the chip's tree should clock the peers' registers close to that arrival,
which the timing models give as the clock tree insertion delay. The constraints use 27 ps of setup and
8 ps of hold uncertainty, 5% on-chip variation on cells and wires, and 10% on the SRAM macros.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - reset
     - minimum length
     - what it clears
     - applied at the chip level with
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles, clock running
     - the whole ``core_clk`` domain, followed by a sweep of 128 cycles. The ready outputs rise within
       136 cycles of the release
     - the reset of the AXI interconnect port, the DMA cluster's ingress side and the egress receiver
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, clock running
     - the ``reg_clk`` side of the register bridge
     - the register host's reset

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in
their own domain, so the chip may assert them at any phase and need not synchronize the release. From
the moment a reset is asserted, every ready and valid output of its domain is low.

``core_rst_n`` must reset the peers with the block because an AXI burst, an outstanding read or an egress
credit in flight cannot be finished or recounted by a block in reset. A peer that kept its state would
see a broken burst, a stale response or a wrong credit count. Where a clean stop is wanted first,
software sets ``CTRL.quiesce`` and waits for ``STATUS.idle`` (section Software bring-up). After a core
reset all streams are unsynchronised, and software programs the registers again.

``reg_rst_n`` should reset the register host too, because a request that the host still holds when the
bridge leaves reset is taken as a new request and performed again. The outcome of every access that
meets a reset is in the interface specification, section Resets. In ``scan_mode`` the synchronizers are
bypassed and each reset follows its pin.


Pins and interfaces
===================

The block has 1,687 signal pins and no pins on the south edge. The counts below are taken from the final
DEF of the signed-off layout of commit 595cee1, and its abstract has the same pins. The east and west pins use the
horizontal layers M4 and M6, which reach a vertical edge, and the north pins the vertical layers M5 and
M7. Positions are in um from the block's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 8 8 8 8 22

   * - edge
     - interfaces
     - pins
     - M4
     - M5
     - M6
     - M7
     - span along the edge
   * - west
     - ingress
     - 386
     - 237
     -
     - 149
     -
     - y = 51.7 to 124.4, between the macro rows
   * - east
     - egress, AXI4 manager
     - 1,152
     - 677
     -
     - 475
     -
     - y = 0.8 to 189.5, the whole edge
   * - north
     - ATS events, register port, clocks, resets and scan
     - 149
     -
     - 85
     -
     - 64
     - x = 136.2 to 176.2
   * - total
     -
     - 1,687
     - 914
     - 85
     - 624
     - 64
     -

Each budget below is the part of the clock period that the logic outside the block may use, counted
from the mean clock arrival at the block's port registers. It applies to inputs and outputs alike, with
a minimum of 0 ps for hold. The block was closed with every input driven by a BUFx4_ASAP7_75t_R and every
output loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 12 12 34

   * - interface
     - edge
     - pins
     - clock
     - budget
     - ports
   * - ingress
     - west
     - 386
     - ``core_clk``
     - 360 ps
     - ``in_valid``, ``in_ready``, ``in_data[255:0]``, ``in_be[31:0]``, ``in_hdr[95:0]``
   * - egress
     - east
     - 386
     - ``core_clk``
     - 410 ps
     - ``eg_valid``, ``eg_data[255:0]``, ``eg_be[31:0]``, ``eg_hdr[95:0]``, ``eg_credit``
   * - AXI4 manager
     - east
     - 766
     - ``core_clk``
     - 455 ps
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
   * - ATS events
     - north
     - 34
     - ``core_clk``
     - 410 ps
     - ``ats_valid``, ``ats_ready``, ``ats_event[31:0]``
   * - register port
     - north
     - 77
     - ``reg_clk``
     - 4.0 ns
     - ``csr_req``, ``csr_write``, ``csr_addr[9:0]``, ``csr_wdata[31:0]``, ``csr_ack``,
       ``csr_rdata[31:0]``
   * - clocks, resets and scan
     - north
     - 38
     - both
     - section Scan
     - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_mode``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``

**Ingress.** The DMA cluster keeps ``in_valid`` and the beat stable until ``in_ready`` is high. It sends
write groups of one to four beats of one stream, closed by the header's ``last`` bit, and must not mix
streams inside a group. The block survives both mistakes but counts them in ``PROTO_ERRORS``.

**Egress.** The receiver needs room for ``EG_CREDITS`` (32) beats, because the block sends up to 32 beats
ahead of the credits it gets back. It returns one credit in each cycle in which ``eg_credit`` is high. For
the full line rate of 281.6 Gb/s each credit must return within 24 cycles of its beat.

**AXI4.** The interconnect sees one manager with 5-bit IDs, 64-bit addresses and 256-bit data. Spill
writes all use ID 0, and refill reads use IDs 0 to ``REFILL_TAGS`` minus 1 (``REFILL_TAGS`` is 16), each
ID with at most one read outstanding. Read data of different IDs may interleave. Every burst is eight
beats of 32 bytes to a 256-byte aligned address. The block keeps ``axi_rready`` high and takes B responses
within a few cycles, except while four write retries wait behind a write that has not yet passed AW
and W. The interconnect must return only responses to requests that the block issued. An
R beat with an ID of 16 or more is dropped, and any other unexpected response leaves the block's
behaviour undefined (the interface specification, section AXI4 manager).

**ATS.** The ATS unit sends one fault or resume event, with its stream number, per ``ats_valid`` and
``ats_ready`` handshake. ``ats_ready`` is high whenever the core is out of reset and its sweep has ended.


Power pins and grid
===================

The block has one supply pair, ``VDD`` and ``VSS``, at a nominal 0.7 V. Its supply pins are its M9
straps. Each net has 13 straps 1.6 um wide, running from y = 2.151 to 188.199 um at a pitch of 21.6 um.
The ``VDD`` straps start at x = 8.56 um and each ``VSS`` strap lies 3.2 um west of its ``VDD`` strap. The
chip grid must connect to every strap, since sign-off feeds each net from all 13 of them. A grid that
reaches only some of them gives a larger drop than the block was closed to.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 30

   * - layer
     - use
     - width (um)
     - pitch (um)
     - in the abstract
   * - M1, M2
     - rails along every cell row
     - 0.018
     - 0.27 (row)
     - closed
   * - M5
     - vertical straps over the logic; over each macro, straps of its own joined to its M4 supply
       stripes
     - 0.12
     - 5.4, 2.16 over the macros
     - closed
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
     - closed
   * - M7
     - vertical straps
     - 0.544
     - 10.8
     - closed
   * - M8
     - horizontal straps, 18 in all
     - 1.6
     - 21.6
     - closed over the straps only
   * - M9
     - vertical straps, the supply pins
     - 1.6
     - 21.6
     - pins, otherwise open

The straps run over the logic and over every macro. The abstract closes M1 to M7 over the whole block,
so no chip signal crosses it. Between the block's M8 straps and everywhere on M9 outside its pins the
chip may run its own supply, as the specification keeps M8 and M9 for power.


Current and IR drop
===================

Sign-off takes the block's power from the testbench's sustained workload at the typical corner. It counts
each SRAM macro's Liberty power plus the specification's 3.5 mW per active macro, and the current is that
power divided by 0.7 V. The static IR analysis feeds each net from ideal sources on its 13 M9 straps and
holds the worst drop to 3% per rail, 21 mV. The power, the current and the share of that budget that the
block takes are in the table of section Layout sign-off figures.

The block's drop is measured from its M9 pins, so the drop in the chip grid above them adds to it. Where
the chip holds its own limit from the supply to the cell, that limit has to be shared out between the
chip grid and the block, and the table shows how much of the block's 3% is left.


Scan test
=========

The block has 16 scan chains and three modes. Shift and capture are driven from the tester with both
clocks at 10 ns (100 MHz). The table gives every test and reset port in each mode.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - port
     - ``func``
     - ``shift``
     - ``capture``
   * - ``scan_mode``
     - 0, static
     - 1, static
     - 1, static
   * - ``scan_en``
     - 0, static
     - 1
     - 0 around the capture pulse, switched by the tester
   * - ``core_rst_n``, ``reg_rst_n``
     - functional resets
     - 1, held
     - 1, held
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - one pulse, or low
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - one pulse, or low
   * - ``scan_in[15:0]``
     - not used
     - chain inputs
     - not used
   * - ``scan_out[15:0]``
     - last flop of each chain
     - chain outputs
     - last flop of each chain

In functional operation ``scan_mode`` and ``scan_en`` must be held at 0, tied off or driven low by the
test controller as static signals, from before the resets are released. The functional constraints and
the functional timing models assume both at 0. With ``scan_en`` high every clock gate opens and every
flop takes its scan input, and with ``scan_mode`` high the reset synchronizers are bypassed, so either
one corrupts traffic.

Chains
------

No chain crosses a clock, so no lockup element is needed. The lengths below come from the chain
description ``zfsq_chains.txt`` in the hand-off, which ``scripts/scan_chains.py`` writes by tracing each
``scan_out`` back through the scan inputs of the flops in ``zfsq.v``. It lists every chain's flops in
order from ``scan_in``, with the value each holds relative to the bit shifted in. Releases 1.0, 1.1 and
1.2 have the same chains, flop for flop.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - output
   * - 0 to 6 and 8 to 13
     - ``core_clk``
     - 958
     - as shifted in
   * - 7 and 14
     - ``core_clk``
     - 959
     - inverted
   * - 15
     - ``reg_clk``
     - 82
     - as shifted in

That is 14,454 scan flops, every flop in the block except the four of the reset synchronizers. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. A full load takes as many shift cycles as the
longest chain, 959, or 9.59 us at 100 MHz. The ASAP7 scan flops have only an inverted output and the
chains hold no inverter between flops, so flop ``k`` of a chain holds the complement of its bit when
``k`` is even. Chains 7 and 14 therefore deliver the complement of what was shifted in and the others
deliver it unchanged. The DEF has no scan chain section, so the description file is the record for
pattern generation.

Capture procedure
-----------------

1. Load the pattern with ``scan_en`` high, both clocks pulsing, for 959 cycles.
2. After the last load edge, drop ``scan_en`` and apply the pattern's inputs, then measure the outputs.
3. One test cycle after the last load edge, pulse ``core_clk`` or ``reg_clk`` once. The other clock stays
   low.
4. Raise ``scan_en`` and unload the response while the next pattern is loaded.

``scan_en``, ``scan_in`` and ``scan_out`` have 4.0 ns of the 10 ns cycle outside the block in shift and
capture, counted from the mean clock arrival, and ``scan_en`` is timed against both clocks in capture.
The interface ports keep their functional budgets in both test modes. ``scan_mode`` is timed with no
outside delay, as a static signal.

**One clock per capture.** The tester must never pulse ``core_clk`` and ``reg_clk`` in the same capture
cycle, and pattern generation must capture the two domains in separate patterns. The domains are
asynchronous in use and their trees are not balanced against each other (``reg_clk`` reaches its flops
51 to 63 ps after its pin at the fast corner, ``core_clk`` 136 to 190 ps). Timed with both clocks in one
capture, 363 to 460 paths from the register bridge's request side to the core side miss hold by up to
127 ps. With one clock per capture, the flops of the other domain keep their loaded values through the
capture edge, so no flop needs to be masked, the register port's synchronizers included. The capture
constraints carry this rule: they bound each path between the clocks by one test cycle and check no hold
across them.

**Resets.** The tester holds ``core_rst_n`` and ``reg_rst_n`` high through shift and capture, and pattern
generation must take both as constant 1. Only the paths from the reset pins through the synchronizers'
scan bypass are then left untested by scan. The units' resets come from scan flops and are tested.

**Clock gates.** With ``scan_en`` low, the block's nine clock gates pass the capture edge only where
their functional enable is high, so pattern generation must model them (ASAP7 ICG cells, enable latched
while the clock is low). Their enables are timed in the capture mode.

**At-speed test.** Capture runs at the shift rate only. The block takes both clocks from pins and has no
clock controller that could launch and capture at 909 ps, so it offers no transition-delay test. Its
functional timing is covered by static timing sign-off. A chip that wants at-speed test must place a
clock controller ahead of ``core_clk`` and time that mode itself.

Logic around the SRAM macros
----------------------------

The 22 macros are not scanned and have no bypass or test port. Their clocks come straight from
``core_clk``, so they are clocked on every shift edge with addresses and enables driven by the flops
being shifted. Their contents are lost in a scan load, and their read data is unknown at the capture
pulse. With one capture pulse per pattern, pattern generation must treat the macros as black boxes.
``reports/sram_shadow.txt`` in the hand-off counts the logic that this hides, from ``zfsq.v`` of
release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 28 10 16 16 14 16

   * - macros
     - count
     - input shadow (cells)
     - output shadow (cells)
     - of which fed only by read data
     - scan flops capturing read data
   * - ``fakeram7_64x256`` (landing slots)
     - 4
     - 502
     - 2,786
     - 866
     - 768
   * - ``fakeram_256x64`` (parking, descriptors)
     - 14
     - 665
     - 3,702
     - 120
     - 1,496
   * - ``fakeregfile_128x64`` (order and queue maps)
     - 4
     - 158
     - 197
     - 0
     - 94
   * - block
     - 22
     - 1,325 (1.3%)
     - 6,685 (6.5%)
     - 986
     - 2,358

The input shadow is the logic that feeds only macro inputs, which no flop observes. The output shadow is
the logic with a path from read data, which is partly testable through its other inputs. The 2,311 cells
(2.2% of the standard cells) in the input shadow or fed only by read data cannot be tested by scan at
all. Read data reaches the capturing flops through one to eight logic cells and never reaches a port.
The block does nothing about this in release 1.2. A sequential pattern with a write, a read and a capture
pulse could reach the shadow with models of the macros, but it is not part of the test rules above and
has not been timed. The memories themselves need a memory test, which the block does not provide.


Software bring-up
=================

Each instance needs a ring of pinned host memory of ``256 × RING_SLOTS`` bytes at a 256-byte aligned
address, with up to 512 slots (128 KB). The last slot's address must not wrap past 2^64. Spilling stays
off until the ring is set, and without it a faulted stream can park only 128 groups on chip before
``in_ready`` falls for every stream. The full register map is in the interface specification, section
Registers.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - addr
     - register
     - use at bring-up
   * - 0x000
     - ``ID``
     - reads 0x5A465351
   * - 0x001
     - ``CTRL``
     - [0] spill_enable, [1] quiesce
   * - 0x002
     - ``STATUS``
     - [0] ready, [1] idle, [2] stalled, [3] ring_empty. Reads 0x9 after reset
   * - 0x003
     - ``RING_BASE_LO``
     - ring address bits 31 to 8 in [31:8]
   * - 0x004
     - ``RING_BASE_HI``
     - ring address bits 63 to 32
   * - 0x005
     - ``RING_SLOTS``
     - number of 256-byte slots, 0 to 512
   * - 0x00E
     - ``DISCARD``
     - number of a failed stream whose backlog is dropped
   * - 0x018 to 0x01F
     - ``FAILED0`` to ``FAILED7``
     - one bit per failed stream

After the resets are released:

1. Read ``ID``. The access completes once the core is out of reset and its sweep has ended, about
   0.2 us after ``core_rst_n`` rises, so this read also tells software that the block is ready.
2. Write ``RING_BASE_LO`` and ``RING_BASE_HI`` with the ring's address.
3. Write ``RING_SLOTS`` with the number of slots.
4. Read the three ring registers back. They take writes only while ``CTRL.spill_enable`` is 0 and
   ``STATUS.ring_empty`` is 1, and ignore them otherwise.
5. Write ``CTRL`` with ``spill_enable`` set (0x1).

For example, a ring of 512 slots at 0x0000_0040_0010_0000 takes ``RING_BASE_LO`` = 0x0010_0000,
``RING_BASE_HI`` = 0x0000_0040, ``RING_SLOTS`` = 0x200 and then ``CTRL`` = 0x1.

To move or resize the ring, clear ``spill_enable``, let the resumed streams drain until
``STATUS.ring_empty`` reads 1, and repeat steps 2 to 5. Faulted streams keep their ring records until they
are resumed, and failed streams until they are discarded.

For a clean stop, for example before a core reset or a clock stop, set ``CTRL.quiesce`` and poll
``STATUS.idle``. It reads 1 once no AXI transaction is outstanding and all egress credits have returned.
Live traffic keeps flowing while quiesce is set, so the egress side must be idle too for ``STATUS.idle``
to stay 1. Clearing ``quiesce`` resumes spills and refills.

A stream whose ring records could not be read after four tries is marked in ``FAILED0`` to ``FAILED7``
and counted in ``REFILL_FAILURES``. Its data stays in the block and the ring until software writes its
number to ``DISCARD``, which drops it. The other counters (stalls, sequence gaps, protocol errors,
reserved ATS events, spill retries and failures) are for monitoring, and any write clears them.


Known limits
============

- Release 1.0 was signed off by the whole sign-off of commit 595cee1 (section Layout sign-off
  figures), release 1.1 by that of 1de808e, and release 1.2 by that of 6134cff; the release runs
  were made at commits 6f1919b, fcd6566 and b39a666 (the README, section Status). The setup and hold
  margins are smaller than those of the first full pass, for reasons the README gives. Release 1.4 was
  signed off by ``make signoff`` at commit ef34cdb, whose sign-off has the release bars. Release 1.5
  passed the sign-off command with the release bars at commit 4a5c87e, but its stress soak failed seed
  140 (one sequence gap counted, F11). The layout with F11's mend, at commit 4ee85b4, has passed the
  stress soak and partial sign-offs, but its whole sign-off has not finished, so release 1.5 is not
  released, and a chip team should take release 1.4 until it is. Release 1.4 has the same fault (F11,
  section Release 1.4): a sequence gap counted with no beat lost or out of order.
- The SRAM macros (fakeram_256x64, fakeregfile_128x64 and fakeram7_64x256) have typical Liberty views
  only. Sign-off uses them at every corner with a derate of 10%, so the slow and fast timing models, the
  margins on every path to or from a macro, the power and the IR drop are estimates. The timing-model
  report marks each port figure that rests on a macro. A chip team that puts characterized memories in
  their place must repeat the block's timing, power and IR sign-off.
- The macros have LEF abstracts and no layout, so the GDS holds them as empty cells. The memory layouts
  have to be merged in before the chip's DRC and LVS.
- The kit has one set of RC extraction rules, so one SPEF serves every corner, and the wires have the
  same resistance and capacitance in the slow, typical and fast views.
- The timing model writer leaves out path exceptions given with ``-to``, which here are the bounds and
  hold exceptions between the two clocks, so the models may be tighter than the block.
- The activity for power comes from a simulation without cell delays, so glitch power is left out.
- The kit has no antenna rules, so antennas were not checked.
- In release 1.0 the refill engine could drop more landing records than the draining stream needed,
  and a drain turn that ended while a resumed stream waited outside a window that was not full dropped
  all of the draining stream's fetched-ahead records, which were then read again (27 extra reads in
  the testbench's landing_drop run). This cost host read bandwidth, never order or data. Release 1.1
  reads a record again only for a read error, for a slot that a drain needs, or when its stream faults,
  fails or leaves a full window.
- In releases 1.0 and 1.1 a stream that faulted or failed while its drain turn was ending could be
  queued again. After a turn that kept it in the window, its next resume was refused and its backlog
  never left egress. After a turn that ended with it leaving a full window, it was drained before its
  resume. Release 1.2 mends this. With an earlier release, a fault that meets the end of a drain turn
  can leave that stream's backlog stalled in the block.
- Releases 1.0 to 1.2 have five more faults of the refill engine, found by the drain scheduler model
  and the stress run of release 1.3, which mends all five. A fault (or a
  persistent read failure) of a stream in the cycle in which the refill engine takes it into the
  drain window, 1 to 17 cycles after its resume, is lost: the faulted stream drains, and its next
  resume is refused while it holds the window entry. A ``DISCARD`` of a failed stream with more than
  eight ring records while another stream is queued stops the refill engine, and only a core reset
  ends that. A descriptor read returning into a stream that left the window and came back is the
  third, which the RTL's timing cannot build. The fourth stalls ingress when parking and the ring
  are full and the draining stream has nothing left but a first beat that waits for a parking slot:
  the refill engine asks for a final stop that the classifier refuses until a later ATS event on that
  stream breaks the loop, and meanwhile ``in_ready`` stays low for every stream (about one run in
  three of a million cycles with a small ring in the block's stress run). The fifth corrupts the host
  ring lists after a persistent read error on a draining stream: the failed record's landing slot is
  freed at once, the record before it then names the wrong successor when it leaves, records drop out
  of the stream's ring list, and the later discard frees ring slots of other streams that spills then
  reuse, so another stream's records can reach egress (about 3 runs in 100 of a million cycles with
  error injection). With these releases, a ``DISCARD`` whose stream's ``FAILED`` bit stays set while
  egress has credit needs a core reset, and a persistent refill read error (``REFILL_FAILURES``
  rising) should be followed by a quiesce and a core reset rather than a ``DISCARD``.
- Release 1.3 has four faults that release 1.4 mends (the design review's F3 to F6). A spill write whose
  repeated write also fails, with its B response in the cycle after the last W beat or while a younger
  group's repeated write is outstanding, joins the ring list unwritten, so the failed write's contents
  leave egress as that group; with release 1.3, spill write errors (``SPILL_RETRIES`` rising) call for
  ``spill_enable`` to be cleared. A ``DISCARD`` whose stream has a first beat waiting for parking, with
  parking and the ring full and other streams queued, stops the block until a core reset. Drains leave
  the order of the drain queue, so a waiting stream can wait many turns. A stream whose backlog empties
  exactly at the turn limit stays queued and its next group parks.
- Release 1.4 has three faults that release 1.5 mends (the design review's F8, F9 and F11), described
  in the section Release 1.4.
- Scan reaches no logic that only feeds the SRAM macros or only depends on their read data (section
  Scan test), the macros have no memory test, and no pattern generation or fault simulation has been
  run on the block, so its test coverage is not known.
- Capture runs only at the shift rate, one clock per capture, with both resets held, so no at-speed
  test is offered and the reset pins' bypass paths are not tested by scan.
- Synthesis gives about 83,000 cells against the requirements' estimate of 50,000 (the README, section
  Targets and results).


Layout sign-off figures
=======================

Every figure here comes from the whole sign-off of commit 595cee1 (``make signoff`` from a clean
checkout, ``SIGNOFF PASS``), which also built the hand-off views.

.. list-table:: Figures of the whole sign-off of commit 595cee1
   :header-rows: 1
   :widths: 46 18 36

   * - figure
     - value
     - condition
   * - power of the block
     - 182.8 mW
     - testbench workload, functional mode, typical corner
   * - of which SRAM macros
     - 156.9 mW
     - Liberty power plus 3.5 mW per macro, an estimate
   * - of which standard cells
     - 26.0 mW
     - clock network 8.2, registers 15.7, logic 2.1
   * - leakage
     - 3.0 mW
     -
   * - current per rail
     - 261.2 mA
     - power / 0.7 V
   * - mean current per M9 strap
     - 20.1 mA
     - 13 straps per net
   * - worst static IR drop, ``VDD``
     - 12.8 mV (1.83%)
     - at the order-map macro ``u_merge.u_order_map1.u_macro``
   * - worst static IR drop, ``VSS``
     - 12.7 mV (1.81%)
     - at the same macro
   * - mean static IR drop, ``VDD`` and ``VSS``
     - 2.2 mV and 2.1 mV
     -
   * - share of the 3% budget (21 mV) that the block takes
     - 61% on ``VDD``, 60% on ``VSS``
     - ideal sources on the M9 pins
   * - left of 21 mV for the chip grid above the pins
     - 8.2 mV on ``VDD``, 8.3 mV on ``VSS``
     -
   * - setup slack, functional mode
     - +33.7 ps
     - slow corner (+146.0 ps typical, +200.8 ps fast)
   * - hold slack, functional mode
     - +9.0 ps
     - fast corner (+19.3 ps slow)
   * - setup slack, shift mode
     - +66.0 ps
     - slow corner
   * - worst slew
     - 0.305 ns (limit 0.32 ns)
     - slow corner
   * - port registers' clock skew from their mean arrival
     - 16.8 ps (limit 45.5 ps)
     - ``core_clk``, slow corner
   * - signal nets open
     - 0 of 105,975
     -
   * - routing rule violations, DRC beyond the stock classes
     - 0, 0
     -
