Release 1.3: three drain scheduler faults, a functional ECO on release 1.2
==========================================================================

Release 1.3 model-checks the refill engine's drain scheduler and stress-tests it against fault,
resume, read-failure and discard timing. The new Murphi model (``murphi/drain_scheduler.m``) found
three faults in the release 1.2 RTL, and release 1.3 mends them by a functional ECO on the final
layout of release 1.2.

The faults
----------

Each was first seen as a counterexample of the model with the rules of release 1.2. The
specification's Protocol models section gives the traces.

1. **A fault in the cycle of a window insert is lost.** The insert takes a stream from the pending
   set by its registered flag. A fault (or a read failure) of that stream in the same cycle clears
   its queued and pending flags, but it looks for the stream in the window as it was before the
   insert, so the new entry gets no leave mark. The stream then drains while it is faulted, and its
   next resume is refused while the entry is there.
2. **A descriptor read can return into a re-inserted entry.** The leave rule holds an entry while a
   descriptor read is out for the entry number that issued it. That number goes stale when the window
   shifts, so an entry can leave with its read out. If its stream is inserted again before the read
   returns, the return finds the new entry by stream and overwrites the cursor that its ring-list read
   gave, and the stream's records leave out of order.
3. **A discard of more than a turn of records hangs.** Once a discard at window entry 0 has sent
   ``DRAIN_TURN_GROUPS`` records while another stream waits, the walker's turn room is used up, but a
   discard's turn never ends, so nothing is fetched again and the refill engine waits for ever.

``eco/eco3_rtl.patch`` changes four lines of the refill engine. An insert of a stream that faults or
fails in the same cycle marks the new entry as leaving. A descriptor return updates only an entry that
waits for a descriptor, which an entry inserted again does not. A discard at entry 0 is never held to
a turn's room. The entry number of a descriptor read stays in the leave rule, where it can only delay
another entry's leave by the read's few cycles, so its three registers and their scan flops stay.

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
6. The change adds about 20 um2 of cells (296 added, 59 removed, 256 resized), which takes the
   utilization from release 1.2's 59.97% to 60.011%, over the top of the specification's band of 54%
   to 60%. The trim's area recovery gives 290 cells with at least 200 ps of setup slack at their
   output and at most six loads the next smaller drive of their family, the largest saving for each
   net first, down to 59.995%. Their 595 nets are routed again with no router violation, and setup
   ends at +0.2 ps and hold at +9.4 ps on the flow's extraction.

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

Counted by the sign-off frozen check against the release 1.2 final layout, on the trimmed layout (run
``eco3_frozen2``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - cells added
     - 97
     - 188
   * - cells removed
     - 11
     - 11
   * - cells resized or threshold changed
     - 66
     - no bound
   * - cells moved
     - 9
     - 33
   * - nets rerouted
     - 459
     - 832

Timing at sign-off
------------------

From ``signoff run signoff/zfsq_eco3.toml --only slack,corners,parasitics,electrical`` on the trimmed
layout (run ``eco3_timing2``), against release 1.2's whole sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.3
   * - functional setup at SS
     - +33.896 ps
     - +33.667 ps
   * - functional hold at FF
     - +9.096 ps
     - +9.108 ps
   * - scan shift setup at SS
     - +66.209 ps
     - +69.148 ps
   * - scan capture setup at SS
     - +4.4599 ns
     - +4.459 ns
   * - scan capture hold at FF (``scan_en``)
     - +5.164 ps
     - +5.164 ps

Setup at SS gives 0.23 ps away, which the release 1.3 configuration fails as a goal (release 1.2's
+33.896 ps). The slowest paths are those of release 1.2, from ``window_stream[1]`` to the record
counters ``window_unfetched``, cell for cell and delay for delay. The difference is in the launching
clock. Three nets of the frozen clock tree that lead to those flops (``clkbuf_3_7_0``,
``clkbuf_5_38__f`` and ``clkbuf_leaf_669``) carry 0.058, 0.090 and 0.022 fF more, the coupling of
signal wires that the ECO routed near them, and the launch comes 0.2 ps later:

::

  release 1.2:  15  31.4128  0.0505  0.0649  0.2916 ^ clkbuf_5_38__f_core_clk/Y (BUFx12f_ASAP7_75t_R)
  release 1.3:  15  31.5029  0.0506  0.0650  0.2917 ^ clkbuf_5_38__f_core_clk/Y (BUFx12f_ASAP7_75t_R)

Three attempts did not win it back. The ECO's repair aims at 40 ps on the flow's extraction and ends
at +26.9 ps there, as release 1.2's did. The trim's search for a larger drive on the 20 slowest paths
on the flow's extraction keeps nothing. And every larger drive of the same threshold on the 124
cells of the six slowest paths of each group, and every smaller drive of the 57 side loads on the
nets of the five slowest, tried one at a time in a scratch session on the sign-off's own timing (its netlist, parasitics,
constraints and derates), lost between 0.04 and 17.8 ps or gained at most 0.006 ps. The paths are at
their best sizes and every cell on them is SLVT, so the loss can only be won in the clock tree's
wires, which the frozen table keeps. The miss stays in ``signoff/pending``.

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

It also found a fault that release 1.3 does not mend. A drain with nothing left asks for a final stop,
and the classifier refuses it while a first beat of the stream waits in I1 or I0 to park. With parking
and the ring full, that beat waits for a slot that only another drain can free, the turn never reaches
eight groups, and the refill engine asks again every other cycle until a later fault on the stream
breaks the loop. A trace of soak seed 1014 shows it:

::

  PEEK 28212 st=RUN->STOP w0=18 final_now=1 sfinal=1 ack=1 live=0 blk=1 i1s=18 park_rdy=0 used=128 ring=32/32 in_rdy=0 stalled=1 tc=0 oth=1

On the 1.3 RTL, 1 of 24 seeds of 200,000 cycles (1001 to 1024, before the run's own wind-down fault
below was mended) and 5 of 16 seeds of 1,000,000 cycles (101 to 116, after it) fail on it in the
four-state simulator, and so did seed 2 of 150,000 cycles in Verilator. The soak of
``make signoff`` (48 seeds of 1,000,000 cycles) therefore fails until it is mended. A candidate fix
ends the turn as a non-final stop when the draining stream's first beat waits for a parking slot and
another stream waits (the classifier's ``stall_wait & block_drain`` into the refill engine's
``stop_final``). With it, 60 of 60 seeds of 200,000 cycles pass, and 1 of 16 seeds of 1,000,000 cycles
(104) fails on the next fault.

A second open fault shows under the candidate's course, and also without it (seed 120 of a million
cycles on the 1.3 RTL). When a read of the draining stream's ring record fails for good, its landing
slot is freed at once. The record before it is still popped, finds no fetched successor and names the
walk cursor, several records on, so records drop out of the stream's ring list. The later discard
follows a stale descriptor into other streams' lists and frees their ring slots, spills reuse them while
they are still linked, and at seed 104 a record of stream 151 is drained as stream 206's and leaves out
of order:

::

  PEEKC 294326 pop s=30 ring=22 next_valid=1 next=90 cur0=90
  PEEKR 303499 hdr stream=151 seq=1943 ring=65 | lstream=206 ... MISMATCH
  ERROR cycle 303788: egress: stream 151 out of order, expected seq 1940 serial 39735, got stream 151 seq 1943

A candidate fix keeps the failed record's slot in its re-read state with its tries used up, skipped by
the re-read search, until the stream leaves the window, so the pop finds the failed record as the
successor. With both candidates, 48 of 48 soak seeds of a million cycles (101 to 148) pass in the
four-state simulator. Neither is in release 1.3's patch yet: they need a directed case each, the model
(which leaves landing slots and read errors out), the bench check, mutants, and another ECO with its
count, bounds and timing. Both touch timing-critical logic: the F1 candidate takes the classifier's
``block_drain``, which reads the decision in I0, across to the refill engine, and the F2 candidate adds
a term to the re-read search, which feeds ``walk_fetch`` and so the record counters whose cone the
second ECO build above had rebuilt at a loss of 176 ps. A trial ECO of both candidates in a scratch
tree, from the same release 1.2 database, counted 389 cells added and 140 removed and ended at
-92.1 ps of setup on the flow's extraction after two rounds of repair, at the read address register
(``axi_araddr``) and the landing slot states, which the re-read search drives. The F2 fix needs a form
that leaves that search alone. Seed 19 of 200,000 cycles on the 1.3 RTL also once showed a beat out of order
after repeated discards, which neither candidate explains and which was not traced.

The run also had a fault of its own, mended: its wind-down read ``FAILED`` while the planned
persistent failure's last erroring read was still out, took the stream as not failed and waited for
beats that only a discard would drop. Planned errors are now injected only while the storm runs.

Still open, with their reasons: the two faults above (design review F1 and F2) with their candidate
fixes, and seed 19; the soak's failing seeds; the whole ``make signoff`` and the release run; and setup
at SS, 0.23 ps short of release 1.2's.

Mutants
-------

The draw of release 1.3 on its patched copy (run ``eco3_function``) catches 29 of 30 and 16 of 20, with
the survivors of releases 1.0 to 1.2 at their new line numbers. The specification's Mutants table gives
why no port can see them.

Gate simulation and faults
--------------------------

``signoff run signoff/zfsq_eco3.toml --only gatesim,faults`` (run ``eco3_gatesim``): every bench run,
``fault_storm`` included, passes on the synthesized and final netlists from three random starts and from
all ones (24 of 24), and the seven faults of the project's own checks are caught, the soak's among them
(the clock report's fault is planted only at a release).

Function checks
---------------

``make eco3-function`` (run ``eco3_function``, testbench of commit d709cbc): lock, design, bench (12
runs, 34.7 s of simulation), coverage and mutants pass, with 281.63 Gb/s, 5 cycles, 3.999 GB/s and 0
extra refetches.
