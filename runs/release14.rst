Release 1.4: four mends of release 1.3 in a new layout run
==========================================================

Release 1.3 had four faults that show at the ports with legal input (design review F3 to F6): a spill
write that failed twice could join the ring list unwritten, a discard whose stream had a first beat
waiting for parking could stop the block, drains left the order of the drain queue, and a stream whose
backlog emptied at the turn limit stayed queued. Release 1.3 was itself an ECO on release 1.2's frozen
layout whose setup stayed 29 ps short of release 1.2's margin (runs/eco3.rst). A further ECO on that
layout would have started from the same miss, so release 1.4 is a new run of the layout flow, from
synthesis, on the release 1.3 RTL with a fourth patch (``release14/rtl.patch``, ``release14/tb.patch``).
Its configuration, ``signoff/zfsq_14.toml``, keeps the locked limits and holds release 1.2's margins as
goals.

RTL and testbench
-----------------

Each fault has a directed case in the testbench, and each case fails on the release 1.3 RTL (the
release 1.4 testbench built with release 1.3's RTL, Verilator, seed 1):

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - fault
     - run
     - first failure lines on the release 1.3 RTL
   * - F3
     - axi_errors (43 errors)
     - ``spill case A: group 0 (seq 0) got SLVERR on write 1 to slot 0, after 2 of its writes, and was
       not written again``, ``spill case A: ring slot 0 read as group 0 (seq 0), whose write 1 there got
       SLVERR``, ``spill case B: write 10 carries group 9 (seq 15) to slot 4 while the older group 4
       (seq 6) is parked``
   * - F4
     - axi_errors
     - ``discard wait: ring of 22 slots, resumes 12 cycles apart, discard 328 cycles later, AXI latency
       60: after 10000 cycles FAILED bit 1, 50 and 82 beats of streams 113 and 114 still to leave``
   * - F5
     - drain_collide (5 errors)
     - ``drain order: streams resumed four cycles apart in the order 50 40 drained in the order 40 50``,
       ``drain rotation: 512 groups of streams 0 to 7 left egress before the group of stream 15, at most
       120 by the queue order``
   * - F6
     - drain_collide
     - ``turn end: the group sent 70 cycles after the last drained group did not go live within 7
       cycles for 2 of 12 backlogs, with these parked groups: 8 16``

On the release 1.4 RTL all twelve runs pass. The first form of the spill cases counted retries across
cases, since they took ``SPILL_RETRIES`` and ``SPILL_FAILURES`` to clear on a read; the interface clears
them on a write, and the cases now write them to 0 before they start. Two mutants of the spill engine
(ignored errors counted as retries, each failure counted twice) fail the corrected cases.

The drain queue needed the most thought. A queue of all 256 streams in their order of arrival takes
about 2,000 flops in any form (the order of 248 waiting streams is some 1,700 bits), and a 256-entry
collapsing queue cost about 15,000 cells, 3.8 points of utilization in an outline that had 0.02 points
left. Release 1.4 keeps the first eight waiting streams in order in a short queue (+534 cells in
synthesis) and sends later joins to release 1.3's pending set until none waits, which the interface's
Drains section states.

Layout
------

A first new run of the release 1.3 RTL with the flow as it stood (run ``trial13``) met setup at
+39.1 ps, but failed two checks that the earlier ECO layouts had passed by their history:

- ``hold/capture/SS: -0.026732 ns, scan_en to u_regs.hold_addr[8]$_DFFE_PP_/SE``: the flop's scan enable
  sat on the port net of ``scan_en``, which ``buffer_ports`` skips under case analysis, and the flow
  never timed ``scan_en`` as the capture mode does;
- ``port_buffers: 2 ports meet logic with no buffer or pad between: in_valid, scan_en``: repair had
  taken the port buffer of ``in_valid`` out.

The flow now gives every port its own buffer and keeps port buffers and port nets out of repair, and
its ECO round repairs hold from ``scan_en`` with the capture mode's delays. Two further changes came
from later trials: the routing stages route the nets of any violation left again (six violations at
macro pins and two end-of-line keep-outs went to 0), and crossings are repaired against a bound 40 ps
tighter than the constraints', because the register bridge's read path came out at +58 ps of shift
setup against the +66.2 ps goal. Release 1.4's own logic then took the final utilization over the 60%
edge of the outline's band, so the ECO round also takes buffers, inverters and port buffers down to
the smallest drive where their paths keep 42 ps of setup slack.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - run
     - RTL and flow
     - setup SS
     - hold FF
     - shift SS
     - utilization
   * - trial13
     - 1.3, flow as before
     - +39.1
     - -26.7 (capture)
     - +66.8
     - 59.98%
   * - trial13d
     - 1.3, port buffers kept, capture hold
     - +42.8
     - +10.9
     - +58.0
     - 59.98%
   * - r14a
     - 1.4, with the crossing bound
     - +42.0
     - +10.4
     - +106.6
     - 60.28%
   * - r14e (v3)
     - 1.4, buffers downsized
     - +42.8
     - +10.7
     -
     - 60.09%
   * - r14e (v6)
     - 1.4, port buffers too, 42 ps threshold
     - see below
     -
     -
     - 60.00%

Setup and hold are the sign-off's slack check (partial runs, ps). Trial runs that moved the wrong way
were stopped at the stage that showed it, and their settings were not kept: a hold margin of 10 ps at
the clock tree with a crossing margin of 25 ps (setup -8.5 ps in the flow, 60.1%), hold repair with
BUFx2 alone (6,429 hold buffers, setup negative after routing), the crossing margin of 25 ps on release
1.4 (87 routing violations at the ingress pins, twice), the resizer's slack spending (setup -23.6 ps
after routing) and its power recovery (no area gained). The flow is deterministic at a fixed thread
count, so each trial differs from the one before by its stated change alone, but a change at the clock
tree moves every later placement, and the flow's setup at the ECO round ranged from -8.5 to +38 ps over
these runs.

Whole sign-off
--------------

``make signoff`` from a clean checkout of 3d9ffd6, unaided (``whole``), built release 1.4 from
synthesis. Its final DEF is bit for bit that of the partial run r14e (v6). Its sign-off gave ``SIGNOFF
PASS zfsq_14: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record``, with the 10
goals and the 8 faults passed, in 7,500 s. Its figures equal the partial run's: setup +35.495 ps at SS,
functional hold +9.458 ps at FF, shift setup +99.775 ps, capture setup +4.73181 ns. The excerpt is in
``runs/excerpts/release14_whole.txt``.

The stress soak beside it, 48 seeds of ``fault_storm`` of a million cycles in the four-state simulator,
failed seed 147 (``SOAK FAIL: 1 of 48 seeds failed (147)``)::

  ERROR cycle 880459: storm: no parked group started at egress and no record of a discarded stream
  was read in 1776 cycles with a credit, while streams waited: 169 (39 beats since cycle 876403) ...
  ERROR cycle 958903: storm: the discard of stream 91 has not ended 80000 cycles after it was written
  ERROR cycle 1102742: ingress: 9 beats still waiting after 100000 cycles (in_ready 0)

Release 1.3 passed all 48 seeds. A trace of the seed in the four-state simulator (Verilator's run of
the same seed draws other stimulus and passes) shows the drain queue holding one stream twice. At cycle
875613 stream 123 is window entry 0 in the drain start state when its fault marks the entry leaving,
and in the next cycle its resume is taken together with the merge's start acknowledge. The resume sets
the stream's queued flag for the rejoin, but the acknowledge's clear of that flag comes later in the
same block and wins, so a second resume at cycle 875738 pushes the stream again. Both copies reach the
window, the second one's ring-list read is answered into the first, and that copy waits in
``READ_WAIT`` for good. When a fault marks it leaving it can never be removed, and once it is entry 0
the drain scheduler stays idle: no drain starts, parking fills and ingress stops. Reverting each of the
four mends in turn, the seed passes only without the drain queue, which relies on the queued flag
where release 1.3's scan checked the window.

Keeping the clear off a leaving entry (``&& !window_leave[0]`` on the acknowledge's clear of
``queued``) passes seed 147 and all 48 seeds, with no stream queued twice, and all twelve bench runs.

Queued-flag mend
----------------

The mend is now in ``release14/rtl.patch`` (design review F7). The drain start sweep at the end of
``drain_collide`` builds the fault at the ports: a fault and a resume of the stream at window entry 0
on consecutive edges, 0 to 24 cycles after egress runs, then a second resume. On the RTL of the whole
run above it fails (Verilator, seed 1)::

  drain start: fault 7/8/9 cycles after egress ran, 1 beats still inside, 1 of them of stream 71 resumed last
  ERROR cycle 85824: drain start: 3 of 25 fault offsets failed: 7 8 9

and with the mend all 25 offsets pass. The four-state simulator fails at the same offsets. Two cases
at the end of ``axi_errors`` now catch the mutants that survived the whole run's draw: a failure of a
stream's only parked group met by its next group's list append (mutant 15, ``2 spill writes after the
group behind the failed group of stream 26 parked``) and discards of streams 72 and 88 (mutant 20,
whose discard of 72 set the pending bit of 88, so the ``FAILED`` bit of 88 stayed set). Each was run
with its mutant put into the RTL by hand and failed, and passes without it.

The mended RTL needs a new layout run. With the flow as it stood (trial v7) synthesis and the clock
tree came out differently, hold repair at the clock tree took 5,490 buffers instead of 4,549, and two
checks failed:

- utilization 60.05%, over the band's 60% edge;
- ``slew/func/SS: 5 pins over; worst rebuffer2401/Y 0.3424 ns (at most 0.32)``: the ECO round had taken
  five drivers of macro write-data pins down to the smallest drive, where the round's own slew of up to
  0.32 ns became 0.34 ns at sign-off, which derates the macros' typical views.

The ECO round's log showed where the area went. Its hold repair, aimed at 5 ps, padded 1,680 ends that
already met that margin, with 524 new buffers and 1,241 resized cells, and the downsizing had taken
hold buffers to BUFx2, which is faster than the BUFx4 that hold repair had chosen, so the padding took
much of it back. Three changes followed, each tried in a trial that kept the layout up to the routed
database:

.. list-table::
   :header-rows: 1
   :widths: 10 46 11 11 11 11

   * - trial
     - ECO round
     - utilization
     - setup SS
     - hold FF
     - limits
   * - v7
     - as for the whole run
     - 60.05%
     - +34.0
     - +10.5
     - 5 slews over
   * - v7c
     - downsizing keeps hold at the margin and leaves drivers of macro pins alone
     - 60.09%
     - not run
     - not run
     -
   * - v7d
     - and hold repaired to 11 ps at the misses only
     - 59.94%
     - not run
     - +8.5 in the round
     - 9 slews over in the round
   * - v7e
     - and a repair after the round's own routing
     - 59.94%
     - +38.5
     - +10.5
     - none

A first form (v7b) also downsized the buffers that the functional constraints leave untimed, which
found only 24 and was dropped. In v7d the round's routing moved one input path's hold to +8.5 ps and
broke nine slew limits, which the repair after routing in v7e mends in one round
(``Round 1 kept: setup slack 29.501, total 0.000, hold slack 11.033, pins at or over limits 0``). The
margin of 11 ps is the functional hold goal at FF with 2 ps for the sign-off's extraction, which read
hold 0.6 ps below the round's figure in v7 and in the whole run. Sign-off of v7e (partial runs):
setup +38.456 ps, hold +10.467 ps at FF, shift setup +105.9 ps, capture setup +4.6098 ns, electrical,
crossings, placement and structure passed. A rebuild from synthesis with the committed flow (v7f) gave
v7e's final DEF bit for bit, and a partial run with ``--record`` of size, placement, routing, power and
slack on it renewed those figures in ``runs/signoff.csv`` (82,945 synthesized cells, 182.98 mW).

Release sign-off
----------------

``make signoff`` from a clean checkout of f726b94 under the project's folder, unaided (``rel14``),
built release 1.4 from synthesis, and its final DEF is bit for bit that of v7e. Its sign-off, now with
the release bars, passed 29 checks, the goals and the record among them, and failed one fault entry::

  ERROR faults       8 of 9 items passed, 607 s
          error macro_off_edge: the command fails without the fault: make[1]: *** [tools/pnr.mk:66: check-floorplan] Error 1

The floorplan check of the placed layout failed on the clean copy with ``FAIL 31 scan flops with the
enable off scan_en``. Placement's repair drives those scan enables through a CKINVDCx16 inverter, and
the check, like the scan trace that CI runs on the same netlist, followed only cells named BUF and INV.
The clock tree stage builds the scan enable tree again, so the final netlist has no such inverter on
it. Commit e70d122 makes both checks follow clock inverters too, and a placed netlist with that
inverter turned into a NAND still fails the trace. Beside the sign-off the soak passed 48 of 48 seeds
and the models gave their expected results, and ``make`` ended with 2 at the project's floorplan check
of the placed layout, for the same reason.

``make signoff`` again in the same checkout brought to ef34cdb (``rel14b``), which changes the two check
scripts and documents only, so no stage of the layout ran again, gave::

  PASS  faults       9 of 9 items passed, 611 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS zfsq_14: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the figures of the run before it: setup +38.456 ps at SS, functional hold +10.467 ps at FF, shift
setup +105.925 ps, capture setup +4.60979 ns, IR drop 1.83%, 182.98 mW, 281.63 Gb/s, 5 cycles, 3.997
GB/s, mutants 29 of 30 and 18 of 20. The soak passed 48 of 48 seeds, the models gave their expected
results, the project's own checks passed (utilization 59.94%) and ``make`` ended with 0. The excerpt is
in ``runs/excerpts/release14_release.txt``, and ``runs/release14.png`` is the routed layout of that
run, drawn by ``make release14-final-picture``.

Still open
----------

- The drain order is exact only while at most eight streams wait outside the window.
- The final utilization is 59.94%, close to the upper edge of the band, and functional hold at FF
  (+10.47 ps against +9.10 ps) meets release 1.2's margin by about a picosecond.
- The drain scheduler model holds release 1.3's rules; release 1.4's short queue, its queued flag at a
  drain start, the wait for pops at the turn limit and the discard's turn end are covered by the
  testbench and the soak only.
- The twelve bench runs take 45 s in all in the bench check of the release sign-off at ef34cdb, over
  its 40 s guidance.
