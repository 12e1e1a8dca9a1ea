===============================
Zeravshan-FSQ integration notes
===============================

Zeravshan-FSQ (top module ``zfsq``) sits between one host-write DMA cluster and the host fabric. It
passes writes through at one 384-bit beat per ``core_clk`` cycle and holds back the streams that the ATS
unit has faulted, first on chip and then in a pinned ring in host DRAM that it reaches over an AXI4
manager port. The processor needs four instances, one per cluster, and each needs its own ring. These
notes list what the chip must provide and what the block hands over. The ports and registers are
specified in doc/interface.rst and the design in doc/spec.rst.


Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - notes
   * - ``core_clk``
     - 1,100 MHz
     - every port except the register port is timed to it
   * - ``reg_clk``
     - 100 MHz
     - register port only, asynchronous to ``core_clk`` with no phase relation

Both clocks must run whenever their reset is asserted, because all flops except the reset synchronizers
have a synchronous reset. In scan shift both clocks run at 10 ns.

The port budgets assume the outside logic uses up to the following part of the ``core_clk`` period,
counted from the mean clock arrival at the block's port registers: 360 ps on ingress, 410 ps on egress
and ATS, 455 ps on AXI4, and 4.0 ns of the ``reg_clk`` period on the register port. All ports are
registered inside the block, so nothing combinational passes through it.


Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low, may be asserted at any time, and are synchronized inside
the block. Each must stay low for at least 4 cycles of its clock.

``core_rst_n`` must reset, at the same time, the AXI interconnect port that the block's manager port
connects to, the ingress side of the DMA cluster and the egress receiver in the host fabric. An AXI
burst, an outstanding read or a credit in flight cannot be completed or recounted by a block in reset,
so a peer that kept its state across a core reset would see a broken burst, stale responses or a wrong
credit count. Where a clean stop is wanted before the reset, software sets ``CTRL.quiesce`` first and
waits for ``STATUS.idle``.

``reg_rst_n`` should reset the register host as well. A request that the host still holds when the bridge
leaves reset is taken as a new request and performed again.

After ``core_rst_n`` rises the block clears its sequence maps for 128 cycles, and ``in_ready``,
``ats_ready``, ``axi_bready``, ``axi_rready`` and the register acknowledge stay low until that ends.
Peers must simply wait for ready. All streams start unsynchronised, so the first beat of each stream
sets its expected sequence number without counting a gap.


Peers
=====

**Ingress.** The DMA cluster keeps ``in_valid`` and the beat stable until ``in_ready`` is high. It sends
write groups of one to four beats of one stream, closed by the header's ``last`` bit, and must not mix
streams inside a group. The block tolerates both mistakes but counts them in ``PROTO_ERRORS``.

**Egress.** The receiver needs buffering for ``EG_CREDITS`` (32) beats, since the block sends up to 32
beats ahead of the credits it gets back. It returns one credit per ``eg_credit`` cycle. For the full
line rate of 281.6 Gb/s it must return each credit within 24 cycles of the beat.

**AXI4.** The interconnect sees one manager with 5-bit IDs, 64-bit addresses and 256-bit data. Spill
writes all use ID 0. Refill reads use IDs 0 to ``REFILL_TAGS`` minus 1 (``REFILL_TAGS`` is 16), each
with at most one read outstanding, and read data of different IDs may interleave. Each burst is eight
beats of 32 bytes to a 256-byte aligned address. The block keeps ``axi_rready`` high and takes B
responses within a few cycles, so it does not hold up the interconnect on responses. A burst that gets
an error response is repeated, up to four tries in all, and a final failure is reported in the
registers.

**ATS.** The ATS unit sends one event per ``ats_valid`` and ``ats_ready`` handshake: a fault or a resume,
with the stream number. ``ats_ready`` is high whenever the block is out of reset and its sweep has ended.


Register programming
====================

Each instance needs a ring of pinned host memory, ``256 × RING_SLOTS`` bytes at a 256-byte aligned
address, with up to 512 slots (128 KB). Spilling stays off until the ring is set, and without it a
faulted stream can park only 128 groups on chip before ``in_ready`` falls for every stream.

1. Read ``ID`` (0x5A465351). The access completes once the core is out of reset and its sweep has ended.
2. Write ``RING_BASE_LO`` and ``RING_BASE_HI`` with the ring's address.
3. Write ``RING_SLOTS`` with the number of 256-byte slots.
4. Write ``CTRL`` with ``spill_enable`` set.

The ring registers accept writes only while ``spill_enable`` is 0 and ``STATUS.ring_empty`` is 1, and
ignore them otherwise. To move or resize the ring, clear ``spill_enable``, let the resumed streams drain
until ``STATUS.ring_empty`` reads 1, and repeat steps 2 to 4. Faulted streams keep their ring records
until they are resumed, and failed streams until they are discarded.

For a clean stop, for example before a core reset or a clock stop, set ``CTRL.quiesce`` and poll
``STATUS.idle``. It reads 1 once no AXI transaction is outstanding and all egress credits have returned.
Live traffic keeps flowing while quiesce is set, so the egress side must be idle too for ``STATUS.idle``
to stay 1. Clear ``quiesce`` to resume spills and refills.

A stream whose ring records could not be read after four tries is marked in ``FAILED0`` to ``FAILED7``
and counted in ``REFILL_FAILURES``. Its data stays in the block and the ring until software writes its
number to ``DISCARD``, which drops it. The other counters (stalls, sequence gaps, protocol errors,
reserved ATS events and spill retries) are for monitoring, and any write clears them.


Scan
====

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - shift mode
   * - ``scan_mode``
     - 0
     - 1: reset synchronizers bypassed, each domain's reset follows its pin
   * - ``scan_en``
     - 0
     - 1: every clock gate open, flops shift
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - unused
     - chains 0 to 14, on ``core_clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - unused
     - chain 15, on ``reg_clk``

No chain crosses a clock domain. The scan flops (SDFHx1) have only an inverted output, so each chain
inverts at each stage, and a pattern comes out inverted when the chain length is odd. The chains are
stitched by placement, and their lengths are read from the final netlist. ``scan_mode`` and ``scan_en``
must be tied to 0, or driven 0 by the test controller, in functional operation.


Physical integration
====================

The block is a rectangle of 1.5:1, planned at about 268 × 178 um and fixed at RTL freeze. Ingress pins
are on the west edge, egress and AXI4 on the east edge, and the ATS, register, clock, reset and scan
pins on the north edge. The south edge has no pins. Signals use M1 to M7. M8 and M9 carry the supply
only, and the block's supply pins are its M9 straps, which the chip grid must connect. The block uses
the whole static IR budget of 3% (21 mV at 0.7 V) inside itself, so the chip grid's drop to the M9 pins
adds to it and must be budgeted at the chip level. The block draws about 200 mW, an estimate based on
the typical-only macro models.

The block is built from a restricted cell list with no fractional-drive cells, no AO, OA, AOI or OAI
cells of five or more inputs, no adders or majority cells and no latches outside clock gates. SLVT cells
are at most 32% of its instances.


Hand-off views
==============

``make backend`` builds the layout through routing and writes the hand-off views under build/flow/. They
are build outputs and are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
     - content
   * - GDS
     - build/flow/final.gds
     - ``gds``
     - the final layout with the kit's cells as instances; the macros have no layout in the kit and
       stay empty cells
   * - LEF
     - build/flow/views/zfsq.lef
     - ``abstract``
     - the block's abstract: outline, pins and obstructions
   * - Liberty
     - build/flow/views/zfsq_slow.lib, zfsq_fast.lib
     - ``abstract``
     - timing models at the slow and fast corners, each written in a session of its own from
       constraints without the ports' driving cells
   * - netlist
     - build/flow/final.v
     - ``finish``
     - the final Verilog netlist, scan chains included, without fill
   * - SPEF
     - build/flow/final.spef
     - ``finish``
     - the parasitics of the final layout
   * - DEF
     - build/flow/final.def
     - ``finish``
     - the final placed and routed design
   * - SDC
     - constraints/func.sdc, constraints/shift.sdc
     -
     - the block's constraints for the functional and shift modes, committed; each reads the other files
       in constraints/

The SDC reads a procedure of the sign-off environment that counts port delays from the mean clock arrival
at the port registers. A chip team without that environment replaces it with a plain ``-clock``
reference, which leaves out the tree's latency at the port registers.

Limits of the macro models
==========================

The 22 SRAM macros (fakeram_256x64, fakeregfile_128x64 and fakeram7_64x256) come with typical-only
Liberty views. Sign-off derates them by 10% at each corner, so the slow and fast Liberty views of the
block, its setup and hold margins on the macro paths, its power and its IR drop all rest on an estimate
rather than on characterized corners. The macros have LEF abstracts and no layout, so the GDS holds no
memory array. The kit ships only an empty stub for fakeram7_64x256 and a fakeregfile model with other
ports, so the project's behavioural models of the three macros are in macros/. A chip team that replaces
them with characterized memories must repeat the timing, power and IR sign-off of the block.
