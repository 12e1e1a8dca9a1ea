Release 1.3: five refill engine faults, a functional ECO on release 1.2
=======================================================================

Release 1.3 model-checks the refill engine's drain scheduler and stress-tests it against fault,
resume, read-failure and discard timing. The new Murphi model (``murphi/drain_scheduler.m``) found
three faults in the release 1.2 RTL, the stress run ``fault_storm`` found two of them and two more,
and release 1.3 mends all five by a functional ECO on the final layout of release 1.2.

The faults
----------

The first three were first seen as counterexamples of the model with the rules of release 1.2. The
specification's Protocol models section gives the traces. The last two lie outside the model, and
the section Stress below gives their traces.

1. **A fault in the cycle of a window insert is lost (M1).** The insert takes a stream from the
   pending set by its registered flag. A fault (or a read failure) of that stream in the same cycle
   clears its queued and pending flags, but it looks for the stream in the window as it was before the
   insert, so the new entry gets no leave mark. The stream then drains while it is faulted, and its
   next resume is refused while the entry is there.
2. **A descriptor read can return into a re-inserted entry (M2).** The leave rule holds an entry while
   a descriptor read is out for the entry number that issued it. That number goes stale when the window
   shifts, so an entry can leave with its read out. If its stream is inserted again before the read
   returns, the return finds the new entry by stream and overwrites the cursor that its ring-list read
   gave, and the stream's records leave out of order.
3. **A discard of more than a turn of records hangs (M3).** Once a discard at window entry 0 has sent
   ``DRAIN_TURN_GROUPS`` records while another stream waits, the walker's turn room is used up, but a
   discard's turn never ends, so nothing is fetched again and the refill engine waits for ever.
4. **A drain cannot end while its stream's first beat waits for parking (F1).** With parking and the
   ring full, the classifier refuses every final stop while a first beat of the draining stream waits
   to park, and only another stream's drain could free a slot, so ingress stalls.
5. **A persistent read error breaks the ring list (F2).** The failed record's landing slot was freed
   at once, so the pop of the record before it named the wrong successor, records dropped out of the
   ring list, and the discard freed other streams' ring slots.

``eco/eco3_rtl.patch`` mends them in the refill engine and, for F1, adds one output to the classifier.
An insert of a stream that faults or fails in the same cycle marks the new entry as leaving. A
descriptor return updates only an entry that waits for a descriptor, which an entry inserted again
does not. A discard at entry 0 is never held to a turn's room. The entry number of a descriptor read
stays in the leave rule, where it can only delay another entry's leave by the read's few cycles, so its
three registers and their scan flops stay. A drain whose stream has nothing left but a first beat
waiting for a parking slot ends its turn with a stop that is not final while another stream waits. A
record that fails for good keeps its landing slot as used, and the pop search skips it, until its
stream leaves the window. No register is added.

Netlist change and the ECO's bounds
-----------------------------------

The bounds on the frozen figures are derived here from the netlist change, counted before the ECO
was built. ``make eco3-netlist-change`` synthesizes the patched copy with the 1.0 script, makes the
target netlist with the scan structure of release 1.2 (as for releases 1.1 and 1.2), and has a copy
of the release 1.2 database take on that netlist, with no placement, routing or repair, and nothing
written (``flow/eco_count.tcl``). For the patch with all five fixes (M1 to M3, F1 and F2):

::

  netlist change: 290 cells added, 59 removed, 0 resized, 131 cells that stay with 165 pins on other nets, 815 nets touched

The 290 cells are 91 inverters, 14 tie cells and 185 gates. The 59 removed cells are listed by name
in the count and under the frozen table's ``except``. The change is larger than its few lines: the
F2 fix changes the next state of each of the 32 landing slots and the pop search over them, and
synthesis rebuilds the refill engine's landing-slot and window logic around it. The repair allowance
is the one that was set for the third build below, from the two earlier ECOs. In release 1.1 the repair
added one cell for each cell of the netlist change (53 and 53), resized 159 cells and moved 56 (0.35
a resized cell). In release 1.2 it added three a cell (28 for 9), all of them on the one slow enable
net of the 256-bit queued and pending sets. So the allowance is one repair cell added and one resized
for each cell of the netlist change, with moves at release 1.1's rate, and every added, resized or
moved cell reroutes the 2.65 nets that it did on average in release 1.1 (851 nets for 321 such
cells). The trim's further rounds of repair (section ECO flow) are repair, and count against the same
allowance.

.. list-table::
   :header-rows: 1

   * - figure
     - netlist change
     - repair allowance
     - bound
   * - ``cells_added``
     - 290
     - 290
     - 580
   * - ``cells_removed``
     - 59
     - 0, the repair removes no start cell
     - 59
   * - ``cells_moved``
     - 0, the legalizer moves only new cells
     - 0.35 x 290 resized = 102
     - 102
   * - ``nets_rerouted``
     - 815 touched
     - 2.65 x (290 + 290 + 102) = 1,808
     - 2,623

These are the bounds of the fourth build, written before it was made.

Earlier builds
~~~~~~~~~~~~~~

The third build held only the three model fixes (M1 to M3). Its count was 94 cells added, 11 removed
and 246 nets touched (22 inverters, 2 tie cells and 70 gates), with the bounds 188, 11, 33 and 832 by
the same allowance. It built to +26.9 ps on the flow's extraction and +33.667 ps at sign-off, and its
figures stand in the section Timing at sign-off below, beside those of the fourth.

Two earlier forms of the three fixes missed setup in their ECO builds. In the first, the descriptor
guard picked the wait flag of the entry that the return found by stream, a multiplexer on the
encoded entry number that put ten more levels on the path from the descriptor read's stream to the
window cursors: -166.3 ps at SS after the repair (207 cells added, 48 removed, 476 nets; bounds 414,
48, 73 and 1,766). In the second, with the guard written for each entry, the discard's room was
opened in the walker's own turn-room term, on the path from the pending set through the walker to
the record counters, which the layout of release 1.0 had restructured for speed. The netlist change
rebuilt that cone as synthesis writes it, 44 levels deep, and the ECO ended at -175.6 ps after the
repair (-542.7 ps before it; 215 cells added, 72 removed, 612 nets; bounds 430, 72, 75 and 1,950).
The discard now stops its turn count instead, a register off that path.

Before the fourth build, forms of the F1 and F2 fixes were tried in ECO builds of scratch trees from
the same release 1.2 database, each through the ECO stage and its repair only, and judged by setup
on the flow's extraction after the repair (release 1.2: +27.2 ps; the third build: +26.9 ps):

.. list-table::
   :header-rows: 1

   * - form
     - cells added, removed
     - setup after the ECO's repair
   * - F1 alone, the classifier's ``stall_wait & block_drain`` into ``stop_final``
     - 116, 16
     - +26.7 ps
   * - F2 with the re-read search skipping a slot whose tries are used up (with F1)
     - 389, 140
     - -92.1 ps
   * - F2 with a new slot state for a failed record, six forms (its code 6 or 7, set in the read's
       branch, after it, or for each slot; with F1)
     - 213 to 515, 51 to 221
     - -33.3 to -152.3 ps
   * - F1 as a turn end after any refused final stop, with F2 as below
     - 303, 60
     - -75.9 ps, and soak seed 109 failed on the refill progress check
   * - F2 with the failed record's slot kept as used and skipped by the pop search (with F1), the
       form of the patch
     - 290, 59
     - -8.8 ps

The kept form changes one of the three state bits of the read's branch, and leaves the re-read search
and the landing-slot searches that feed the read address alone.

ECO flow
--------

``make eco3`` runs release 1.1's ECO stages again, from the final database of release 1.2, with the
copy that carries the patches of all three releases, and then a timing trim of its own. For the fourth
build (the patch with all five fixes):

1. The copy is synthesized with the 1.0 script (83,126 cells before scan, 14,458 flops).
2. The scan plan of the 1.2 layout and the target netlist are made as for releases 1.1 and 1.2.
3. The layout takes on the target netlist (290 cells placed, 59 removed, 700 nets routed again with
   no router violation). Setup at SS on the flow's extraction falls to -175.3 ps (-7,087 ps total),
   on the landing-slot state paths from the read channel's ID register and on the window paths that
   synthesis rebuilt.
4. The repair on extracted parasitics resizes 262 cells and adds six hold buffers, to -8.8 ps setup
   and +9.3 ps hold on the flow's extraction (release 1.2: +27.2 ps). Its legalizer moves 55 cells
   of the start a few sites along their rows.
5. The trim (``flow/eco3_trim.tcl``) repairs again on the layout's own extraction, with the cells
   that drive the clock nets locked so that no legalizer moves the frozen tree: its first round
   resizes or re-thresholds 68 cells, to -0.3 ps, and its second (108 buffers) gains too little and
   is undone. It then gives ``_127814_``, an OR5 on the slowest shift path from the register bridge,
   the LVT threshold in its footprint, and tries the next drive of every cell on the 20 slowest paths,
   which keeps one (``_127558_``, AO22 x1 to x2, +0.2 ps).
6. The trim also gives ``rebuffer22577``, the inverter on the scan enable of the fourteen slowest scan
   capture endpoints in the spill engine, the next drive (x2 to x3; item 7).
7. The change adds about 20 um2 of cells (296 added, 59 removed, 256 resized), which takes the
   utilization from release 1.2's 59.97% to 60.011%, over the top of the specification's band of 54%
   to 60%. The trim's area recovery gives 292 cells with at least 200 ps of setup slack at every pin,
   none untimed, and at most six loads the next smaller drive of their family, the largest saving
   for each net first, down to 59.995%.
8. Two hold buffers (BUFx2, regular threshold) go before the scan input of ``pending[96]`` and the
   scan enable of ``hold_addr[9]``, placed at their cells. The first path was release 1.2's tightest
   functional hold path and gave 0.024 ps away in the build without the buffers; the second, the
   tightest scan capture hold path, gave 0.06 ps away once the first buffer was in (section Timing
   at sign-off).
9. The 297 changed cells are legalized with every other cell locked, and their 605 nets are routed
   again with no router violation. Setup ends at -0.5 ps and hold at +10.3 ps on the flow's
   extraction (the build without items 6 and 8: -0.1 ps and +9.3 ps).

The legalizers of the repair and the trim moved 74 cells of the start in all, a few sites along their
rows (listed in ``eco1_moved.txt`` and ``eco3_trim_moved.txt``). A first build of the trim, without
the clock cells locked, reached +1.4 ps, but its legalizer moved 148 cells of the start, one clock
buffer among them (``clkbuf_leaf_631_core_clk``, 0.054 um), which the frozen check fails. A second,
with the clock cells locked and no area recovery, ended at 60.01% utilization, which the project's
utilization check fails. A recovery down to 59.98% took 824 cells and routed 1,816 nets again, more
than the ECO's bound on rerouted nets leaves, so the ceiling is 59.995% and the order favours cells
with few nets.

The third build, with the three model fixes alone, ran the same stages without the trim's repair: 94
cells placed, -140.8 ps before the repair and +26.9 ps after it, with 85 cells resized, three added and
9 moved, and the trim kept no drive change.

``make eco3-picture`` lists the netlist difference against release 1.2 and draws the layout with the
changed cells marked (``runs/eco3.png``).

Netlist difference
------------------

Counted by the sign-off frozen check against the release 1.2 final layout, on the fourth build with
the final trim (run ``eco3_frozen4``) and without the trim's hold buffers and scan enable drive (run
``eco3_frozen3``), with the bounds derived before the fourth build:

.. list-table::
   :header-rows: 1

   * - figure
     - fourth build
     - without buffers and drive
     - bound
     - third build (bound)
   * - cells added
     - 298
     - 296
     - 580
     - 97 (188)
   * - cells removed
     - 59
     - 59
     - 59
     - 11 (11)
   * - cells resized or threshold changed
     - 549
     - 547
     - no bound
     - 66
   * - cells moved
     - 74
     - 74
     - 102
     - 9 (33)
   * - nets rerouted
     - 2,438
     - 2,532
     - 2,623
     - 459 (832)

The 549 resized cells are the repair's 256, the area recovery's 292 and the scan enable inverter,
beyond the allowance of one resized cell for each cell of the change (290), but the frozen table
bounds no resize, and the nets that they reroute stay within their bound. The two hold buffers are
repair cells within the allowance of 290 added. The router left fewer nets with new wiring in the
final build than in the one before it, though it routed more nets again.

Timing at sign-off
------------------

From ``signoff run signoff/zfsq_eco3.toml --only slack,corners,parasitics,electrical`` on the fourth
build with the final trim (run ``eco3_timing5``), with the first hold buffer alone (run
``eco3_timing4``) and without the buffers and the scan enable drive (run ``eco3_timing3``, the layout
of the whole run of 87fe12e), against the third build (run ``eco3_timing2``) and release 1.2. The
release 1.2 figures come from the same checks run with ``signoff/zfsq_eco2.toml`` on release 1.2's
layout (run ``eco2_slack``); its setup and worst hold equal those of release 1.2's whole sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - third build
     - fourth, no buffers
     - fourth, one buffer
     - fourth build
   * - functional setup at SS
     - +33.896 ps
     - +33.667 ps
     - +5.266 ps
     - +5.225 ps
     - +4.730 ps
   * - functional hold at FF
     - +9.096 ps
     - +9.108 ps
     - +9.072 ps
     - +9.990 ps
     - +9.990 ps
   * - scan shift setup at SS
     - +66.209 ps
     - +69.148 ps
     - +67.285 ps
     - +68.481 ps
     - +67.300 ps
   * - scan capture setup at SS
     - +4.459930 ns
     - +4.459 ns
     - +4.459886 ns
     - +4.459945 ns
     - +4.467350 ns
   * - scan capture hold at FF
     - +5.164 ps
     - +5.164 ps
     - +5.181 ps
     - +5.123 ps
     - +9.990 ps

The configuration holds each of these margins of release 1.2 as a goal. Setup at SS gives 28.6 ps
away in the fourth build without the trim's buffers, and 29.2 ps in the final one, which the goal
fails. Without the buffers, functional hold at FF gave 0.024 ps away, on release 1.2's tightest hold
path (``pending[66]`` to the scan input of ``pending[96]``), and capture setup at SS 0.044 ps, on the
scan enable tree to the spill engine. Neither path has a changed cell: the ECO's rerouted nets add
coupling to the frozen clock net ``clkbuf_3_5_0_core_clk`` (0.6 fF), which feeds both ends of the
hold path and delays the capturing end more, and to the scan enable net of ``rebuffer935``. The hold
buffer before the scan input of ``pending[96]`` gave that path +19 ps at FF, and the worst functional
hold is now ``pending[41]`` to ``pending[40]`` at +9.990 ps. With it in, the router's new wiring
took coupling off the reg_clk leaf ``clkbuf_leaf_6_reg_clk``, whose flop sets the input delay of
``scan_en``, so the capture hold from ``scan_en`` to ``hold_addr[9]`` fell to +5.123 ps; the second
buffer mends it, and the next drive on ``rebuffer22577`` gives capture setup 7.4 ps of room. The
router's new wiring of the final trim also adds 0.24 fF to the clock net ``clkbuf_1_0__f_core_clk``,
which launches the slowest setup path 0.5 ps later, so setup falls from +5.266 to +4.730 ps; the
goal misses by 28.6 or 29.2 ps either way, and the other margins are met only with the buffers.

The slowest setup path now runs from the read channel's ID register through the tag and landing-slot
multiplexers to bit 2 of the state of landing slot 0, the bit that the F2 fix changes, and the
window cursor and leave paths that synthesis rebuilt follow within a few picoseconds on the flow's
extraction. At sign-off a path from the classifier's parking close register to the parking
allocator, +56.3 ps in release 1.2, follows at +9.0 ps. None of its cells changed: an OR4 that the
netlist change added (``_124203__eco45413``) taps the output of the x1 OR3 ``remap18889`` on that
path 33 um away, so the OR3 drives 7.2 fF instead of 1.0 fF and the path loses 35 ps at it and 11 ps
at the next gate (the flow's timing of both final databases with the sign-off's SS parasitics). The
repair did not size it, and the trim's drive search takes only the 20 slowest paths on the flow's
extraction. The third build missed by 0.23 ps, from coupling on three clock nets of the frozen tree
(``clkbuf_3_7_0``, ``clkbuf_5_38__f`` and ``clkbuf_leaf_669``), and three attempts on that build
(the repair, a drive trim at the flow's timing, and every drive change on the slowest paths at the
sign-off's own timing) did not win it back.

The attempts on the fourth build, each judged on the flow's extraction, where release 1.2 stood at
+27.2 ps:

1. The form of the fixes. Ten forms of F1 and F2 were built through the ECO stage in scratch trees
   (section Netlist change and the ECO's bounds); the kept one, -8.8 ps after the ECO's repair, was
   the best by 24.5 ps. The results scatter widely between forms of the same logic (-33 to -152 ps
   for six forms of one slot state), because synthesis rebuilds the whole cone around a small change
   and the ECO keeps only the cells that still match.
2. More repair. The trim's further rounds, with the clock tree locked, reach -0.3 ps, and a drive
   search on the 20 slowest paths adds 0.2 ps. Unlocked, the rounds reached +1.4 ps but moved a clock
   buffer.
3. A wider repair at a higher effort, tried in scratch sessions on the repaired databases of three
   forms. On a form with a new slot state (-33.3 ps) it reached -1.8 ps with 1,554 buffers when held
   to the cells of the failing paths, and -2.2 ps with 4,565 buffers and hold at +5.5 ps when not; on
   the kept form it inserted 987 buffers and undid the round for too little gain. Such a repair
   exceeds the ECO's bound of 580 added cells several times over, or gives hold away, so it was not
   taken.

A trial on the final layout of the whole run of d4dffd3 then asked how much the threshold alone
could give, with no placement or wiring change, since the three thresholds share their footprints:
in a scratch session on the sign-off's own SS and FF parasitics, every regular- and low-threshold
gate on the paths under +36 ps (flops and clock cells left out) took the super-low threshold, in
rounds, while hold stayed at its value. 424 swaps took setup, as that session times it, from +4.83
ps (the sign-off's +4.73 ps) to +5.67 ps and no further: the slowest path, from the read ID register
to bit 2 of landing slot 0's state, is then super-low throughout, 42 gates and 790 ps of logic deep,
and 17 endpoints stay under +36 ps. The miss is the depth of the logic that synthesis builds for the
new slot state, which no sizing or threshold on the frozen layout removes; the trial was not taken
into the layout.

The miss stays in ``signoff/pending``.

Drain scheduler model
---------------------

``murphi/drain_scheduler.m`` (specification, section Protocol models) holds the scheduler at three
streams, a window of two entries and turns of one group, with the rules of releases 1.1, 1.2 and 1.3.
``make model`` runs it three times. With the 1.3 rules it passes (430,231 states, 28 s, every cover
hit). With the 1.2 rules it must give the fault at the window insert (101 states to the first error),
and with the 1.1 rules the stream left marked queued while neither pending nor in the window (39,533
errors counted, 9,121 of them that check), and the target fails if either does not. Each 1.3 fix,
taken out alone in a scratch copy, brings back its own counterexample. A larger size (four groups,
five faults, three records a stream) passed once by hand with the 1.3 rules: 6,867,713 states in
562 s. A full ``make model`` takes 6 min 27 s, 314 s of it in the two older models.

Directed cases
--------------

Each counterexample that the RTL can build became a case, and every case was run on the RTL of
releases 1.1, 1.2 and 1.3 (specification, section Testbench):

.. list-table::
   :header-rows: 1

   * - case
     - release 1.1
     - release 1.2
     - release 1.3
   * - ``landing_drop``, fault on a turn that leaves a full window (offsets 0 to 61)
     - fails at offsets 22 to 42
     - passes
     - passes
   * - ``drain_collide``, fault 1 to 24 cycles after a resume (model case M1)
     - fails at offset 13
     - fails at offset 13, 7 beats of stream 33 out before its resume
     - passes
   * - ``axi_errors``, discard of 39 ring records with a stream waiting (model case M3)
     - fails
     - fails, 8 of 39 records read and 12 beats of stream 107 kept
     - passes

The descriptor case (M2) has no run: a descriptor read waits one cycle at most, and a stream needs at
least seven to leave the window and come back. The testbench also had two faults of its own, seen
only in the four-state simulator, and both are mended: the host model's read order was not seeded
again for each case of a sweep, since each process of that simulator draws from a generator of its
own, and the bench took the cell models' precision of 10 ps, so ``core_clk`` ran at 910 ps and a reset
pulse met a clock edge. A third came with the two passes of ``live_rr``: an egress stall drawn at the
end of the first pass held the credits into the second pass's uncontended window, which the four-state
simulator measured as a latency of 49 cycles. The second pass now waits for that stall to end. With it
all twelve runs pass in both simulators.

Stress
------

``fault_storm`` (specification, section Testbench) found the model's first and third faults on its own.
On the release 1.2 RTL every one of seeds 1 to 24 of 150,000 cycles fails, 6 on the fault at the window
insert and 18 on the discard, and on the release 1.1 RTL 11 of them fail first on the fault at the end
of a turn, including its requeue half, which no earlier run reached. On the release 1.3 RTL the bench
check's seed 1 passes.

It also found two faults that every release so far has, which release 1.3 mends as well (design
review F1 and F2).

**F1.** A drain with nothing left asks for a final stop, and the classifier refuses it while a first
beat of the stream waits in I1 or I0 to park. With parking and the ring full, that beat waits for a
slot that only another drain can free, the turn never reaches eight groups, and the refill engine asks
again every other cycle until a later fault on the stream breaks the loop. A trace of soak seed 1014
shows it:

::

  PEEK 28212 st=RUN->STOP w0=18 final_now=1 sfinal=1 ack=1 live=0 blk=1 i1s=18 park_rdy=0 used=128 ring=32/32 in_rdy=0 stalled=1 tc=0 oth=1

On the RTL with the three model fixes alone, 1 of 24 seeds of 200,000 cycles (1001 to 1024, before the
run's own wind-down fault below was mended) and 5 of 16 seeds of 1,000,000 cycles (101 to 116, after
it) fail on it in the four-state simulator, and so did seed 2 of 150,000 cycles in Verilator. The fix
ends the turn with a stop that is not final when the draining stream's first beat waits for a parking
slot and another stream waits (the classifier's ``stall_wait & block_drain``, a new output
``drain_park_wait``, into the refill engine's ``stop_final``). The stream stays queued and its new
group drains in a later turn. A second form, which ended the turn after any refused final stop and
needed no new port, failed soak seed 109 on the refill progress check and cost 76 ps more in a trial
ECO, so it was dropped.

**F2.** When a read of the draining stream's ring record failed for good, its landing slot was freed
at once. The record before it was still popped, found no fetched successor and named the walk cursor,
several records on, so records dropped out of the stream's ring list. The later discard followed a
stale descriptor into other streams' lists and freed their ring slots, spills reused them while they
were still linked, and at seed 104 (with the F1 fix) a record of stream 151 was drained as stream
206's and left out of order:

::

  PEEKC 294326 pop s=30 ring=22 next_valid=1 next=90 cur0=90
  PEEKR 303499 hdr stream=151 seq=1943 ring=65 | lstream=206 ... MISMATCH
  ERROR cycle 303788: egress: stream 151 out of order, expected seq 1940 serial 39735, got stream 151 seq 1943

Seed 120 fails the same way without the F1 fix. The fix keeps the failed record's slot in the used
state until its stream leaves the window, and the pop search skips a used slot whose error bit is set
and whose tries are used up, so the pop of the record before it finds the failed record as its
successor and the list stays whole. Only such a slot is used with both marks: a record lands with its
error bit set only in a discard, which reads each record once, so its tries stay at zero. The first
candidate, which kept the
slot in the re-read state and had the re-read search skip it, missed setup by 92 ps in a trial ECO
(section Netlist change and the ECO's bounds).

**Directed cases.** The last case of ``park_groups`` builds F1 with three beats of a faulted stream
ahead of the draining stream's first beat (and with two and four, which pass without the fix), and
the last case of ``axi_errors`` builds F2 with the first record part-sent and the second failing for
good, and checks that the discard reads each remaining record once and no other ring slot
(specification, section Testbench). On the RTL without each fix, ``park_groups`` fails with three
beats ahead (72 and 73 keep their beats), and ``axi_errors`` fails (the discard leaves 19 of 52 records
unread and reads 19 other slots; in the four-state simulator, 16 errors with unknown read addresses).
With both fixes all twelve bench runs pass in both simulators.

**Soak.** With all five fixes, the soak of ``make signoff`` (``make eco3-soak``: seeds 101 to 148 of
1,000,000 cycles in the four-state simulator, four at a time) passes all 48 seeds, in about 4.5
minutes with other runs beside it. Seed 120's log gives the flavour of what a seed reaches: 959 faults
outside the window, 1,967 of draining streams and 1,117 at a turn end; 2,055 rotations, 424 requeues
and 1,613 final stops; a full window with streams waiting 1,350 times; 53 failures and their discards;
parking full in 337 register samples and ingress stalled in 305. Seed 19 of 200,000 cycles, which once
showed a beat out of order after an F1 stall and repeated discards on the RTL without the F1 fix, was
not traced and passes on the release 1.3 RTL.

The run also had a fault of its own, mended: its wind-down read ``FAILED`` while the planned
persistent failure's last erroring read was still out, took the stream as not failed and waited for
beats that only a discard would drop. Planned errors are now injected only while the storm runs.

Mutants
-------

The draw of release 1.3 on its patched copy (whole runs of 87fe12e and d4dffd3) catches 29 of 30 and
17 of 20. The survivors of releases 1.0 to 1.2 stand at their new line numbers, except ``pop_find``
stuck at 1 in ``pop_issue``, which the failure case of ``axi_errors`` now catches: a record that
fails for good keeps a used slot that the pop search skips, and the mutant's pop does not wait for
that search. The specification's Mutants table gives why no port can see the others. The partial run
``eco3_function`` on the testbench before its last declaration move gave the same counts.

Gate simulation and faults
--------------------------

In the whole runs of 87fe12e and d4dffd3, every bench run, ``fault_storm`` included, passes on the
synthesized and final netlists from three random starts and from all ones (24 of 24), and the seven
faults of the project's own checks are caught, the soak's among them (the clock report's fault is
planted only at a release).

Function checks
---------------

In the whole run of d4dffd3: lock, design, bench (12 runs, 32.8 s of simulation; 36.7 s in the whole
run of 87fe12e), coverage and mutants pass, with 281.63 Gb/s, 5 cycles, 3.999 GB/s and 0 extra
refetches. The partial run ``eco3_function`` on a busier host took 41 s for the same twelve runs.

Whole sign-off
--------------

``make signoff`` from a clean checkout of d4dffd3, run unaided (``build/`` a link to an empty folder),
rebuilt releases 1.0 to 1.3 with their hand-off views and gave ``SIGNOFF OPEN`` for ``zfsq_eco3``: 29
checks passed, ``antenna``, ``rebuilt``, ``levels`` and ``record`` had nothing to judge (17 figures
written to ``runs/signoff.csv``), and the one open item is the setup goal, on the pending list; the
13 other goals pass, those of the margins of release 1.2 among them. Its release 1.3 final DEF is the
one that the partial runs ``eco3_timing5`` and ``eco3_frozen4`` read (SHA-256 20238d5d...), and every
timing figure equals theirs. Beside it, the function checks of releases 1.0 to 1.2, the three Murphi
models (the older rules of the drain scheduler giving their counterexamples) and the soak of 48 seeds
passed. The rebuilt layouts of releases 1.0 to 1.2 have their released DEFs, and the project's own
checks pass on all four layouts: scan shift of 16 chains (1,551 edges) on each final netlist,
four-state reset on each RTL, the clock reports, the cell checks and utilization (59.95%, 59.97%,
59.97% and 59.995%, which the script prints as 60.00%). make ended with 0 after 8,839 s (147
minutes). Excerpts are in ``runs/excerpts/eco3_whole.txt``.

The whole run of 87fe12e, on the layout without the trim's hold buffers and scan enable drive, gave
the same verdict with setup at +5.266 ps, functional hold at FF at +9.072 ps and capture setup at
+4.459886 ns; its configuration had no goals for the last two yet.

Still open
----------

- Setup at SS, +4.730 ps against release 1.2's +33.896 ps, the goal of the configuration, in
  ``signoff/pending`` after the attempts of the section Timing at sign-off. The layout without the
  trim's hold buffers reached +5.266 ps, but gave ground on two other margins of release 1.2.
- The release run of ``signoff/zfsq_eco3.toml`` with ``--release``, whose bars allow nothing open,
  so that it cannot pass while the setup goal is open; it was not made.
- The trim checks the utilization ceiling before it adds the two hold buffers, so their 0.15 um2 is
  not held to it; the project's utilization check of the final layout counts them (59.995%).
- The margins other than setup are held by buffers and a drive step chosen from the sign-off's path
  reports of this layout, and they move by tenths of a picosecond with any new wiring beside the
  frozen clock nets, so a further ECO must judge them again at sign-off.
