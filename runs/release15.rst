Release 1.5: the drain queue for every stream and the final turn end, in a new layout run
=========================================================================================

Release 1.4 had two faults that show at the ports with legal input (design review F8 and F9). Its
short drain queue kept the order of arrival for the first eight waiting streams only, and later joins
entered the window through the scan of the pending set, in stream-number order. And a turn that ran
past the turn limit while no other stream waited asked for a stop that was not final when others
joined, although the merge was just taking the stream's last parked group, so the stream rotated with
its backlog flag set and parked its next groups. Release 1.5 is a new run of the layout flow, from
synthesis, on the release 1.4 RTL with a fifth patch (``release15/rtl.patch``,
``release15/tb.patch``). Its configuration, ``signoff/zfsq_15.toml``, keeps the locked limits and
holds release 1.2's margins as goals.

RTL and testbench
-----------------

The drain queue now has 256 entries of one stream number each (specification, section Fault, resume and
drain). A fault clears its stream's entry by a compare in every entry, the hole closes one place a
cycle, and the head waits while a hole is open, so there is never more than one. The turn-limit stop is
withdrawn at the group boundary when the stream has nothing left to present, and the turn then waits
for its pops and ends final (specification, section Drain handshakes).

Each fault has a directed case in ``drain_collide``, and each fails on the release 1.4 RTL (the
release 1.5 testbench with release 1.4's RTL, Verilator, seed 1, ``BENCH FAIL: 4 errors``):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - fault
     - first failure lines on the release 1.4 RTL
   * - F8
     - ``long drain queue: 24 streams joined the drain queue in the order 200 13 120 77 250 5 160 99 230
       18 140 66 241 2 171 90 47 46 45 44 43 42 41 40 and drained in the order 200 13 120 77 250 5 160
       99 230 18 140 66 241 2 171 90 40 41 42 43 44 45 46 47``, and the same for the pass in which 171
       and 45 fault while they wait and are resumed again
   * - F9
     - ``final turn: resumes 36 cycles after the first group of stream 30, its group sent 112 cycles
       after its last parked beat took 29 cycles to egress with 320 beats of the joined streams still
       inside, not live within 11 cycles``; the sweep's latencies are ``32:5 33:5 34:5 35:5 36:29 37:5
       38:5 39:6 40:7 41:9 42:5``, and ``36:6`` with the mend

On the release 1.5 RTL all twelve runs pass, and the release 1.4 testbench passes on it as well.

The queue's cost was measured at synthesis. A queue whose entries select their own value, the value
above or a join took 98,172 cells and 29,626 um² (release 1.4: 82,967 cells and 27,700 um²). With a
clock gate on each entry's stream number, which opens when the entry moves or takes a join, the
multiplexer per flop becomes one AND-OR gate and the queue takes 95,796 cells and 29,377 um². The 256
compares with the fault's stream, some 2,000 AO22 cells, remain. An exact order of 256 streams needs at
least log2(256!), about 1,684 bits, so no exact queue fits the outline's band, and the utilization
stands in ``signoff/pending``.

Layout
------

The first run with the flow as it stood (``t15a``) met every goal but scan capture setup: +3.547 ns
at SS against the +4.460 ns goal. The path was ``scan_en`` through 22 buffers and inverters of
repair to the scan enable of a clock gate, 2.19 ns of tree on top of the 4.0 ns input delay, since
repair chains the buffers of a net's 17,071 loads across the die once release 1.5 has added 2,300
scan enables. The clock tree stage now builds a grid for ``scan_en``: the buffers of repair are taken
out, the loads are split by a grid of 12 by 8 cells, each driven by a BUFx12f at the centre of its
loads, and the grid buffers of a column by a BUFx16f, after which repair mends the last stages.

Built before the register tree (``t15b``), the grid moved placement enough that the tree came out
differently, and setup fell to +26.1 ps, the worst path running from the queue manager's note
registers to the refill window's record counters, with the launching flop clocked 57 ps after the
capturing one. Built after the register tree, so that the tree is the one of ``t15a`` (``t15c``),
setup came to +33.688 ps, 0.2 ps under the goal. The ECO round's routing had taken setup back from
+28.2 to +24.0 ps in the flow's timing, and its routed repair aimed at no setup margin, so it now aims
at the round's own margin (``t15d``): +27.9 ps in the flow, +34.081 ps in sign-off.

One run between them did not converge. Its detailed route spent 13 minutes over 31 iterations with 12
to 15 markers at two pins of the order map macros, beside their supply pins (``waddr_in[2]``,
``wdata_in[11]``), and was stopped. Detailed routing now stops after 20 iterations and hands the
violations left to the rip-up pass, which closed the same layout with 3 nets routed again.

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - run
     - flow
     - setup SS
     - hold FF
     - capture SS
     - shift SS
   * - t15a
     - release 1.4's
     - +36.521
     - +9.882
     - +3546.7
     - +110.3
   * - t15b
     - grid before the register tree, routing bound
     - +26.062
     - +9.784
     - +4834.2
     - +104.0
   * - t15c
     - grid after the register tree
     - +33.688
     - +10.503
     - +4948.0
     - +99.8
   * - t15d
     - routed repair with the round's setup margin
     - +34.081
     - +10.081
     - +4947.6
     - +100.9

Figures are the sign-off's slack check (partial runs, ps). ``t15b`` also failed the electrical check on
one pin (``slew/func/SS: u_merge.m1_beat[58]$_DFF_P_/D 0.3205 ns (at most 0.32)``). The final utilization
is 63.65% in ``t15b`` to ``t15d`` (63.68% in ``t15a``), and the placed utilization 61.7%.

Mutation check
--------------

With the testbench of the two directed cases, the function checks caught 22 of the 30 mutants drawn
over the whole design, against the bar of 85%. Six survivors sat in the new queue, in entries that no
case had filled: entry 85's clock gate, entry 161's valid flag in the top-of-queue prefix, the move of
entry 112, the hole flag of entry 62, and the write and read index of one high entry's stream number.
A third case queues 247 streams with one group each, spilled past parking, and faults six waiting
streams at queue entries 20 to 220 (specification, section Testbench), and catches damage of each of
those kinds in a scratch copy of the RTL. The check then caught 25 of 30, and 18 of 20 of the control
draw. Its prover reports ``Not mapping memory \u_refill.queue_stream ... (write clock 1 is incompatible
with other clocks)`` and stops at the unmapped ``$mem_v2`` cell, so it neither sets survivors aside nor
tries them for equivalence, and for the whole sign-off run below the draw stood in ``signoff/pending`` as
a tool item.

Declaring the stream numbers as a packed vector, written under the same clock gates, gives the prover
flops to map and leaves synthesis with the same cells and connections, 95,796 cells, under new names.
With it the check set the landing macro's enable aside by its rule and caught 27 of 30, but one of its
survivors showed a gap: a fault of one mid-queue entry taken for a fault of the top one passed every
case. The layout flow is not blind to names, though: with the register in each entry's block the clock
tree stage took out 960 repair buffers instead of 972 and routing ended at +16.1 ps of setup in the
flow, and with the packed vector at -6.4 ps, against +29.1 ps for the released coding. Neither run was
carried on, and release 1.5 keeps the coding that met the setup goal.

The full queue case then also faults the waiting stream at every queue entry, at the top with and
without a join landing in the fault's cycle, and resumes each again. It fails on damage of the top drop
at entry 100 and with the top drop left out, and on release 1.5 it passes. With it the function checks
(run ``fn15``, at d25bb00) caught 26 of 30 and 18 of 20, over both bars, the hole flag of entry 62
among the caught, and the pending row went:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 555 s
   note: nothing fails under the pending row zfsq_15:mutants:all in signoff 1.6d: remove the row if its fault is mended

Whole sign-off
--------------

``make signoff SIGNOFF_MODE=--record`` from a clean checkout of 986fcb6, unaided (``whole15``), built
release 1.5 from synthesis. Its final DEF is bit for bit that of ``t15d``. Its sign-off gave ``SIGNOFF FAIL zfsq_15 (not signed off):
27 passed; failed: rtl; open: mutants``. Every timing, layout, equivalence, constraint, bench and goal
check passed, and the 8 fault entries. The ``rtl`` check could not run:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 134 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Its own synthesis of the RTL keeps the queue's stream numbers, an array written under 256 clock gates,
as a RAM, the same cell at which the mutation check's prover stops. The mutation check was open under
its pending row, with that commit's testbench at 25 of 30. The stress soak passed 48 of 48 seeds, the
protocol models gave their expected results and the record wrote 17 figures
(``runs/excerpts/release15_whole.txt``). Coding the stream numbers as flops, which both checks can
read, gives synthesis the same cells under other names, and the layout must then be closed again
(section Mutation check).

The stream numbers as flops
---------------------------

The sign-off reads the RTL with its own front end, which takes every array read by index as a memory.
An array written under 256 entry clocks is one it cannot map to flops, so the ``$mem_v2`` cell stayed.
An array that is also read as a whole is not taken for a memory, so the queue now reads its stream
numbers only through a copy of the whole array, ``queue_read`` (c0a1d54). Synthesis writes the same
netlist byte for byte, and the layout flow the same final DEF as ``t15d`` and ``whole15``. The ``rtl``
check passed on it (partial run ``rtl16``, 6 of 6), and the function checks caught 29 of 30 mutants of
the whole design and 19 of 20 of the control logic (``fn16``), with the prover proving two equivalent
and setting two aside by its rule.

A ninth group at the turn limit (F10)
-------------------------------------

F9's mend withdraws a turn-limit stop when the stream has nothing left to present, and release 1.5
read that from ``phead_more`` and the record counts. ``phead_more`` falls once the parking buffer reads
the stream's last group, before the merge has taken it. A stream with eight parked two-beat groups and
a ninth of one beat, with another stream waiting, had the stop asked at the limit and withdrawn a cycle
later, while the ninth group sat whole in the parked head queue, and the merge took it as the turn's
ninth. The wait at the limit without a stop rested on the same reading. The mend
(``release15/eco_rtl.patch``) counts a beat in the head queue, or a bank read on its way to it, as left
to present (``phead_staged``), in both places. The new case of ``drain_collide`` resumes the waiting
stream 1, 2, 7 and 12 cycles after the first, and the turn-end cases also run with a last group of one
beat. Without the mend the case fails at every offset (all nine groups of stream 160 in one turn, and
at every offset from 1 to 16 in a trial sweep):

.. code-block:: text

   ERROR cycle 65588: ninth group: with the resume of 161 at offset 1 after that of 160, the first turn
   of 160 took 9 groups, the turn limit is 8, and its one-beat ninth group left egress before the first
   group of 161 (turns began 160 161, expected 160 161 160 161)

With it, ``ninth group: ... 1:8:45 2:8:44 7:8:39 12:8:34`` (offset, groups in the first turn, cycles
from the second resume to the eighth group), and all twelve runs pass. The function checks on the mended
copy caught 29 of 30 and 19 of 20 (``fn16b``), with the same two survivors at their new line numbers.
Release 1.4 fixed the kind of a turn-limit stop when it asked, so a turn that took the stream's last
group as others joined ended as a turn end; the late group case fails on release 1.4 at offset 36, where
the late group parks and leaves after 29 cycles, and the long queue case drains the last eight of its
first pass in the order 40 to 47.

The ECO
-------

A new run from synthesis was tried first on the mended RTL (``t16a``). Synthesis gave 95,278 cells, but
the placed utilization came out at 62.0%, over the 61.7% of the layout run, and setup after the clock
tree at -13.4 ps in the flow against +23.3 ps for ``t15d``, so it was stopped. The mend is instead a
functional ECO on the final layout of the layout run (``make release15-eco``), with the stages of
release 1.3's ECO. The netlist change is small:

.. code-block:: text

   netlist change: 8 cells added, 3 removed, 0 resized, 8 cells that stay with 8 pins on other nets, 26 nets touched

It puts two gates on the path from window entry 0's record counts through the stop request to the
landing and parking present registers, and setup fell to -234.9 ps in the flow before repair. The
repair round trips went as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - run
     - repair
     - setup (sign-off, ps)
     - utilization, final
   * - ``e16a``
     - to +28 ps in the flow, 2,206 hold buffers by the hold step
     - +32.433
     - 63.66%, no trim
   * - ``e16b``
     - hold only under its margin, setup to +30 ps, trim
     - +33.030
     - 63.650%
   * - ``e16c``
     - registers keep their size, trim
     - +34.090
     - 63.650%

In ``e16b`` the worst path ran from ``note_stream`` to ``window_unfetched[0][3]``, whose flop the first
repair round had upsized for the paths it launches: the larger scan flop's setup time took 5.2 ps from
its own input, which the sign-off reads only 3.9 ps above the flow's wires. With every register's size
kept during the repair, the worst path is again the layout run's (``candidate_q`` to
``candidate_pointer``), at +34.090 ps. The trim gave 65 cells with at least 200 ps of slack a smaller
drive, which took the utilization back to 63.650%. Against the layout run the ECO removes 3 cells,
adds 9, resizes 235 and moves 27, which the frozen table of ``signoff/zfsq_15.toml`` lists; the
partial run ``e16p`` passed the frozen, equivalence, placement and structure checks.

Release run
-----------

``make handoff`` and then ``make signoff``, in a clean checkout of 4a5c87e, unaided (``rel16``), built
release 1.5 from synthesis. The layout run's final DEF is bit for bit that of ``t15d`` and
``whole15``, and the ECO's that of ``e16c``. Its sign-off with the release bars gave
``SIGNOFF PASS zfsq_15: 31 passed; not applicable: antenna, rebuilt, levels``, with the setup goal met
by 0.19 ps and the record within its bounds, and the project's own checks passed with the utilization
open. The protocol models gave their expected results, but the stress soak failed one of its 48 seeds,
so ``make`` ended with 2 (``runs/excerpts/release15_release.txt``):

.. code-block:: text

   ERROR cycle 1005999: register 007 gap count after the storm: read 00000001, expected 00000000 (mask ffffffff)
   SOAK FAIL: 1 of 48 seeds failed (140)

The soak passed 48 of 48 on the RTL without the turn-limit mend (``whole15``), which only moved the
soak's timing onto the fault, F11 of the next section. The rtl check notes that 2 of its 53,983 compare points rest
on 20,000 random cycles rather than a proof. ``runs/release15.png`` is the ECO's final layout, drawn
by ``flow/picture.tcl``.

A resume at a final stop (F11)
------------------------------

Seed 140 of the stress soak failed in ``rel16`` with one gap counted while every beat left once and in
order. The cause lies in the classifier and the refill engine, and release 1.4 has it too. A stream
faults at the edge at which its drain's last parked beat leaves and is resumed at the next edge. The
classifier judges the resume with the backlog flag that is still set, and the registered resume
reaches the refill engine in the cycle in which the merge decides the drain's final stop. Window entry
0 is leaving for the fault, so the resume marks it for a rejoin, and when the stop removes the entry
the stream is queued with no backlog. Its later empty turn writes the drain register's seq back over
the update of a live beat, and the next beat is counted as a gap.

The classifier's check of a stop in the resume's own cycle cannot be moved a cycle later in place:
the live stop settles about 750 ps into the cycle, and the resume path to the 512 queued and pending
flags needs about 440 ps. The mend (``release15/resume_rtl.patch``) therefore acts a cycle after the
stop, on the classifier's registered stop (``drain_stop_cleared``). It clears entry 0's rejoin mark,
drops a rejoin of the entry in that cycle and clears the stream's queued and pending flags again. A
resume that meets its stream's discard end in the same cycle is dropped in the classifier.

Four ways of building it into the layout were tried:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - build
     - result
   * - ``e17a``
     - the stop check a cycle later in the classifier, ECO with the synthesized netlist as target
     - 679 cells added and 182 removed, setup -889.8 ps after the netlist change and -578.6 ps after
       repair in the flow; stopped
   * - ``e17b``
     - the mend as built, ECO with the synthesized netlist as target
     - 1,523 cells added and 345 removed, setup -1,465.7 ps after the netlist change; stopped
   * - ``n17``
     - new layout run from synthesis with both mends
     - setup +33.272 ps at sign-off (goal +33.896 ps), final utilization 64.20% (bound 64.0%)
   * - ``m17``
     - the mend's gates added to the turn-limit ECO's final netlist, ECO with that as target
     - see below

Synthesis of the mended copy rebuilds the queued and pending logic of all 256 streams and the resume
multiplexers, so an ECO towards its netlist replaces far more than the mend. ``flow/eco17_patch.tcl``
instead adds the mend's 597 gates to the layout's own netlist: an OR of the two registered flags,
taps of entry 0's stream, a decoder of 32 gates, an OA21 on each of the 512 flag inputs and the gates
on the rejoin mark, the rejoin's join and the classifier's resume output. The router's netlist update
added 565 of them and drove the 32 other loads from cells already in the layout. Setup fell to
-344.5 ps in the flow after the netlist change, since each decoder gate drove 32 flag gates with a
slew of 755 ps. The repair changed 513 cells and moved 60 and brought setup to +27.9 ps in the flow,
2 ps short of its target, with hold at +11.0 ps. The trim found nothing to give a smaller drive, and
the final utilization is 63.772%, within the bound of 64.0%. Against the layout run the two ECOs add
592 cells, remove 3, resize 576 and move 86, which the frozen table lists. The partial sign-offs
``m17t`` and ``m17l`` of this layout passed every check they ran:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1748 s
   PASS  parasitics   3 of 3 items passed, 1758 s
   PASS  slack        60 of 60 items passed, 1766 s
   PASS  corners      14 of 14 items passed, 1766 s
   figures: period_ns=0.909 setup_slack_ns=0.03409 hold_slack_ns=0.010253
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    7 of 7 items passed, 128 s
   PASS  placement    4 of 4 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  crossings    12 of 12 items passed, 378 s
   PASS  frozen       7 of 7 items passed, 632 s
   PASS  routing      6 of 6 items passed, 1297 s
   PASS  rtl          6 of 6 items passed, 1817 s

The worst setup path is still the layout run's, from ``candidate_q`` to ``candidate_pointer``, at
+34.090 ps against the goal of +33.896 ps, and hold at FF is +10.253 ps. The ``rtl`` check now proves
every compare point. The function checks (``fn17``) passed with the new case: bench 16 of 16, and the
mutation check caught 29 of 30 and 19 of 20, with the survivors of the turn-limit ECO's draw.

Checks on the RTL: seed 140 passes on the mended copy and fails on the turn-limit copy, and the 48
soak seeds pass (``make release15-soak``). The sweep of a fault and a resume at a final stop in
``drain_collide`` fails the turn-limit copy at 4 of its 30 points, all at the edge of the last
parked beat with 3 or 5 groups of 229 between the live groups, also on the simulator with seeds 1 to
6 and with REFILL_TAGS 32, and passes on the mended copy at REFILL_TAGS 16 and 32. The discard term is
checked by reasoning only: a discard ends with a final stop that clears the backlog two or more cycles before the
discard end is reported, so the ports cannot show it. The sweep's points with 7 groups between take
the empty turn on the turn-limit copy without a gap at the ports, and the case cannot see the empty
turn itself. It finds the stop's cycle from the measured egress of the last parked beat, so a later
change of the drain's timing can move the failing point out of its five offsets.

Release run of the resume mend
------------------------------

``make handoff`` and then ``make signoff``, in a clean checkout of 4ee85b4, unaided (``rel17``),
built release 1.5 from synthesis. The turn-limit ECO's final DEF is bit for bit that of ``rel16``,
and the resume ECO's that of ``m17``. The sign-off ran slower than that of ``rel16`` beside the soak
and the models (bench 662 s against 253 s), and it had not finished when it was stopped: 23 checks
had passed, routing and the constraint audits were still running after 2 hours, and goals, faults,
record and the project's own checks had not started. Beside it the stress soak passed all 48 seeds and
the protocol models gave their expected results (``runs/excerpts/release15_mend.txt``):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 5207 s
   PASS  mutants      2 of 2 items passed, 5345 s
   SOAK PASS: 48 seeds
   signoff-side: exit 0

Release 1.5 is not released until a whole run passes, and its ``signoff/pending`` row says so.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``rel16`` (4a5c87e)
     - ``m17t``, ``m17l``, ``rel17`` (4ee85b4)
   * - setup at SS
     - +34.090 ps
     - +34.090 ps
   * - hold at FF, functional
     - +10.289 ps
     - +10.253 ps
   * - scan shift setup at SS, capture setup at SS
     - +101.344 ps, +4.94759 ns
     - +101.305 ps, +4.94856 ns
   * - utilization, final
     - 63.650%
     - 63.772%
   * - cells, synthesized
     - 95,278
     - 97,069
   * - stress soak
     - 47 of 48 (seed 140 fails)
     - 48 of 48

Still open
----------

- The utilization is over the outline's band (``signoff/pending``), at 61.7% placed and 63.772% final.
- The setup goal is met by 0.19 ps, so any later change of the layout must be judged against it.
- The whole sign-off of the layout with the resume mend has not finished, so release 1.5 is not
  released.
