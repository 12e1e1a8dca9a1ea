Runs
====

One row for each run that decided something. Setup figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 27 ps uncertainty, hold at the fast corner; times in ps, area in um2 (standard cells
and macros). A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - first_synthesis
     - 9efe4f5
     - synthesis
     - -305
     - -274,290
     - n/a
     - n/a
     - n/a
     - 27,815
   * - placement
     - 22b6a64
     - detailed placement
     - +20.6
     - 0
     - -8.4 (ideal clocks)
     - none (trial route)
     - n/a
     - 30,056
   * - reset_assertion (first route, before the fix)
     - before 032e702
     - detailed route, partial sign-off
     - -192.5
     - n/a
     - +11.0
     - none
     - 0 (sign-off routing check)
     - n/a
   * - reset_assertion (clock tree, after the fix)
     - 22b6a64
     - clock tree
     - +37.9
     - 0
     - +10.1
     - n/a
     - n/a
     - n/a
   * - route
     - 57b0cb3
     - detailed route and ECO
     - +34.3
     - 0
     - +11.2
     - none
     - 4 (router, between abutting macros)
     - 31,111
   * - signoff_first (whole sign-off, SIGNOFF FAIL)
     - d898fdf
     - GDS and sign-off
     - +42.5
     - 0
     - +10.8
     - none
     - 0
     - 30,875 (13,696 cells, 17,179 macros)
   * - closure: fixed outline and pair gap
     - 172fd01
     - GDS, partial sign-off
     - +32.8
     - 0
     - +11.3
     - none
     - 0
     - 30,806 (13,627 cells, 17,179 macros)
   * - closure: queue manager fix, threshold recovery
     - 4f5386a (with uncommitted ECO settings)
     - GDS, partial sign-off
     - +29.6
     - 0
     - +11.0
     - none
     - 0
     - not counted
   * - closure: macro straps, repair margins
     - 595cee1 (settings built before the commit)
     - GDS, partial sign-off
     - +33.7
     - 0
     - +9.0
     - none
     - 0
     - not counted
   * - signoff_closure (whole sign-off, SIGNOFF PASS)
     - 595cee1
     - GDS and sign-off
     - +33.7
     - 0
     - +9.0
     - none
     - 0
     - 30,887 (13,708 cells, 17,179 macros)
   * - release (release run, SIGNOFF PASS)
     - 6f1919b (layout of 595cee1)
     - sign-off with the release bars
     - +33.7
     - 0
     - +9.0
     - none
     - 0
     - 30,887 (13,708 cells, 17,179 macros)
   * - eco1: first form of the patch (``victim_drop`` gated), then repair_timing
     - before 9b87cd8 (uncommitted)
     - ECO, routed and extracted
     - -385.9
     - n/a
     - +9.2
     - none
     - 0 (router)
     - not counted
   * - eco1: registered search, repair_timing in four rounds
     - before f8c257c (uncommitted)
     - ECO, routed and extracted
     - -10.0
     - -74.4
     - +9.2
     - none
     - 0 (router)
     - not counted
   * - eco1: repair in routed rounds on extracted parasitics, partial sign-off
     - 68f46b4
     - ECO to GDS, partial sign-off
     - +33.8
     - 0
     - +9.1
     - none
     - 0 (sign-off routing check)
     - 30,896 (13,717 cells, 17,179 macros)
   * - signoff_eco1 (whole sign-off of both configurations, SIGNOFF PASS for each)
     - 1de808e
     - GDS and sign-off, zfsq and zfsq_eco1
     - +33.8 (zfsq +33.7)
     - 0
     - +9.1 (zfsq +9.0)
     - none
     - 0
     - 30,896 (13,717 cells, 17,179 macros)
   * - release_eco1 (release run of zfsq_eco1, SIGNOFF PASS)
     - fcd6566 (layout of 1de808e)
     - sign-off with the release bars
     - +33.8
     - 0
     - +9.1
     - none
     - 0
     - 30,896 (13,717 cells, 17,179 macros)
   * - capture: the 1.1 layout timed in three modes, partial sign-off
     - c87ff5e (layout of 1de808e)
     - sign-off timing, crossings and structure
     - +33.8
     - 0
     - +9.1 (capture: +5.2 from ``scan_en``)
     - none
     - n/a
     - 30,896 (13,717 cells, 17,179 macros)
   * - eco2: the fault-at-turn-end ECO on the 1.1 layout, partial sign-off
     - fad96b5
     - ECO to GDS, partial sign-off
     - +33.9
     - 0
     - +9.1 (capture: +5.2 from ``scan_en``)
     - none
     - n/a
     - 30,899 (13,720 cells, 17,179 macros)
   * - signoff_eco2 first (three sign-offs side by side, stopped: out of memory)
     - 2c2aec3
     - every layout and hand-off built; sign-offs killed
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
   * - signoff_eco2 (whole sign-off of release 1.2, SIGNOFF PASS)
     - 6134cff
     - GDS and sign-off, zfsq_eco2
     - +33.9
     - 0
     - +9.1 (capture: +5.2 from ``scan_en``)
     - none
     - 0
     - 30,899 (13,720 cells, 17,179 macros)
   * - release_eco2 (release run of zfsq_eco2, SIGNOFF PASS)
     - b39a666 (layout of 6134cff)
     - sign-off with the release bars
     - +33.9
     - 0
     - +9.1 (capture: +5.2 from ``scan_en``)
     - none
     - 0
     - 30,899 (13,720 cells, 17,179 macros)
   * - eco3 first: three drain scheduler fixes on the 1.2 layout, descriptor guard as a multiplexer
     - 6bff93c
     - ECO stage (flow's extraction)
     - -166.3
     - -10,704.5
     - +9.3
     - none
     - 0 (router)
     - n/a
   * - eco3 second: guard for each entry, discard room in the walker
     - 05b7e8c
     - ECO stage (flow's extraction)
     - -175.6
     - -40,506.9
     - +9.3
     - none
     - 0 (router)
     - n/a
   * - eco3 third: discard stops its turn count; then the trim (eco3_timing2, eco3_frozen2, partial sign-off)
     - 070f841, trim at f2146a7
     - ECO to GDS, partial sign-off
     - +33.67 (flow +26.9)
     - 0
     - +9.1 (capture: +5.2 from ``scan_en``)
     - none
     - 0 (router)
     - n/a
   * - eco3 fourth: five fixes (F1, F2 added); trim with clock-locked repair and area recovery (eco3_timing3, eco3_frozen3, partial sign-off)
     - d3a4d36
     - ECO to GDS, partial sign-off
     - +5.27 (flow -0.09)
     - 0
     - +9.07 (capture: +5.2 from ``scan_en``)
     - none
     - 0 (router)
     - n/a
   * - signoff_eco3 (whole sign-off of release 1.3, SIGNOFF OPEN on the setup goal)
     - 87fe12e
     - GDS and sign-off, zfsq_eco3
     - +5.27
     - 0
     - +9.07 (capture: +5.2 from ``scan_en``)
     - none
     - 0
     - 30,911 (13,732 cells, 17,179 macros)
   * - eco2_slack: release 1.2's layout timed again for the goals of release 1.3 (partial sign-off of zfsq_eco2)
     - b39a666 (build of 87fe12e)
     - partial sign-off (timing)
     - +33.90
     - 0
     - +9.10 (capture: +5.16 from ``scan_en``)
     - none
     - n/a
     - n/a
   * - eco3 fourth, one hold buffer before the scan input of ``pending[96]`` (eco3_timing4, partial sign-off)
     - working tree of 51362e6
     - ECO to GDS, partial sign-off
     - +5.23 (flow -0.42)
     - 0
     - +9.99 (capture: +5.12 from ``scan_en``)
     - none
     - 0 (router)
     - n/a
   * - eco3 fourth, final trim: two hold buffers and a scan enable drive (eco3_timing5, eco3_frozen4, partial sign-off)
     - d4dffd3
     - ECO to GDS, partial sign-off
     - +4.73 (flow -0.52)
     - 0
     - +9.99 (capture: +9.99)
     - none
     - 0 (router)
     - n/a
   * - signoff_eco3 (whole sign-off of release 1.3 with the final trim, SIGNOFF OPEN on the setup goal)
     - d4dffd3
     - GDS and sign-off, zfsq_eco3
     - +4.73
     - 0
     - +9.99 (capture: +9.99)
     - none
     - 0
     - 30,911 (13,732 cells, 17,179 macros)
   * - trial13: a new run of the release 1.3 RTL with the flow of 93e6bc7 (partial sign-off)
     - working tree of 93e6bc7
     - GDS, partial sign-off
     - +39.06
     - 0
     - +10.6 (capture: -26.7 from ``scan_en``)
     - none
     - n/a
     - n/a (59.98%)
   * - trial13d: port buffers kept out of repair, scan capture hold repaired (partial sign-off)
     - working tree of 93e6bc7
     - GDS, partial sign-off
     - +42.80
     - 0
     - +10.9
     - none
     - 3 end-of-line keep-outs on M5 (sign-off routing)
     - n/a (59.98%)
   * - r14a: the release 1.4 RTL, flow with the crossing bound and routing pass (partial sign-off)
     - working tree of a362c48
     - GDS, partial sign-off
     - +42.00
     - 0
     - +10.42 (shift setup +106.6)
     - none
     - 0 (router)
     - n/a (60.28%)
   * - r14e (v3): r14a with buffers and inverters downsized in the ECO round (partial sign-off)
     - working tree of 627d522
     - GDS, partial sign-off
     - +42.79
     - 0
     - +10.69
     - none
     - 0 (router)
     - n/a (60.09%)
   * - r14e (v6): port buffers downsized too, 42 ps threshold (partial sign-off)
     - working tree of d24c6d8, as committed in 01a35c1
     - GDS, partial sign-off
     - +35.5
     - 0
     - +9.5 (shift setup +99.8, capture setup +4.73 ns)
     - none
     - 0 (router)
     - n/a (60.00%)
   * - whole (whole sign-off of release 1.4, SIGNOFF PASS; soak 47 of 48)
     - 3d9ffd6
     - GDS, hand-off and sign-off of zfsq_14 (28 checks passed)
     - +35.50
     - 0
     - +9.46 (capture +9.46, shift setup +99.78)
     - none
     - 0 (sign-off drc, lvs)
     - 31,147 (13,968 cells, 17,179 macros; 60.00%)
   * - v7: release 1.4 with the queued-flag mend, flow as for 3d9ffd6 (partial sign-off)
     - working tree of e79d186 with the mend
     - GDS, partial sign-off
     - +34.02
     - 0
     - +10.46 (five slews over at macro inputs)
     - none
     - 0 (router)
     - n/a (60.05%)
   * - v7e: ECO round with hold kept in downsizing, hold at the misses only and a repair after its routing (partial sign-off)
     - working tree of e79d186, as committed in 96d3a97 and 9e71989
     - GDS, partial sign-off
     - +38.46
     - 0
     - +10.47 (shift setup +105.9, capture setup +4.61 ns)
     - none
     - 0 (router)
     - n/a (59.94%)
   * - rel14: make signoff of release 1.4 with the release bars (SIGNOFF FAIL on one fault entry)
     - f726b94
     - GDS, hand-off and sign-off of zfsq_14 (29 checks passed)
     - +38.46
     - 0
     - +10.47 (capture +10.47, shift setup +105.93)
     - none
     - 0 (sign-off drc, lvs)
     - 31,120 (13,941 cells, 17,179 macros; 59.94%)
   * - rel14b: the same checkout at ef34cdb, release sign-off of release 1.4 (SIGNOFF PASS)
     - ef34cdb
     - hand-off and sign-off of zfsq_14 (30 checks passed), soak 48 of 48, own checks
     - +38.46
     - 0
     - +10.47 (capture +10.47, shift setup +105.93)
     - none
     - 0 (sign-off drc, lvs)
     - 31,120 (13,941 cells, 17,179 macros; 59.94%)
   * - t15a: release 1.5 RTL, flow of release 1.4 (partial sign-off, capture setup short)
     - 34f6e79
     - GDS, sign-off timing
     - +36.52
     - 0
     - +9.88 (capture setup +3,546.7 under the +4,460 goal)
     - none
     - 0 (router)
     - 33,060 (15,881 cells, 17,179 macros; 63.68%)
   * - t15b: scan enable grid before the register tree, routing bound (not kept)
     - not committed
     - GDS, sign-off timing
     - +26.06
     - 0
     - +9.78 (capture +4,834.2; one slew pin over)
     - none
     - 0 (router)
     - 63.65%
   * - t15c: scan enable grid after the register tree
     - not committed
     - GDS, sign-off timing
     - +33.69
     - 0
     - +10.50 (capture +4,948.0)
     - none
     - 0 (router)
     - 63.65%
   * - t15d: ECO routed repair at the round's setup margin (release 1.5 layout)
     - 7eb7f65
     - GDS, sign-off timing
     - +34.08
     - 0
     - +10.08 (capture +4,947.6, shift setup +100.91)
     - none
     - 0 (router)
     - 33,045 (15,866 cells, 17,179 macros; 63.65%)
   * - t15e: stream numbers in each entry's block (stopped at the ECO round)
     - not committed
     - detailed route
     - +16.1 (flow)
     - 0
     - +9.9 (flow)
     - none
     - 3 (router, before the rip-up pass)
     - 64% (flow)
   * - t15f: stream numbers as a packed vector (stopped at the ECO round)
     - not committed
     - detailed route
     - -6.4 (flow)
     - n/a
     - +3.6 (flow)
     - none
     - 0 (router)
     - 64% (flow)
   * - fn15: function checks of release 1.5 with the faults at every queue entry (mutants over the bars)
     - d25bb00
     - function checks (lock, design, bench, coverage, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 26 of 30, 18 of 20
   * - whole15: make signoff SIGNOFF_MODE=--record of release 1.5 from a clean checkout
     - 986fcb6
     - GDS, hand-off and sign-off of zfsq_15, soak 48 of 48, own checks
     - +34.08
     - 0
     - +10.08 (capture +10.08, shift setup +100.91)
     - none
     - 0 (sign-off drc, lvs)
     - 32,809 (15,630 cells, 17,179 macros; 63.65%)
   * - rtl16: rtl check of release 1.5 with the stream numbers read through a copy of the array
     - c0a1d54
     - sign-off rtl (6 of 6)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - same netlist and final DEF as t15d
   * - fn16: function checks of release 1.5 with that coding
     - c0a1d54
     - function checks (lock, design, bench, coverage, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 29 of 30, 19 of 20
   * - t16a: new run from synthesis with the turn-limit mend (stopped after the clock tree)
     - not committed
     - clock tree
     - -13.4 (flow)
     - n/a
     - +9.2 (flow)
     - none
     - n/a
     - 62.0% placed
   * - e16a: turn-limit ECO, repair to +28 ps (flow), hold padding every narrow end
     - not committed
     - GDS, sign-off timing
     - +32.43
     - 0
     - +10.55
     - none
     - 0 (router)
     - 63.66%
   * - e16b: hold only under the margin, repair to +30 ps, trim
     - not committed
     - GDS, sign-off timing
     - +33.03
     - 0
     - +10.31
     - none
     - 0 (router)
     - 63.650%
   * - e16c: registers keep their size in the repair (release 1.5 layout)
     - 00a9e5b
     - GDS, sign-off timing
     - +34.09
     - 0
     - +10.29 (capture +4,947.6, shift setup +101.34)
     - none
     - 0 (router)
     - 63.650%
   * - e16p: the same layout, sign-off's layout, equivalence and frozen checks
     - 00a9e5b
     - sign-off frozen, size, equiv, rtl, structure, placement, routing, macros, grid, drc, lvs, power, ir, crossings
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (sign-off drc, lvs)
     - n/a
   * - e16f: fault entries of release 1.5 with the ECO
     - 00a9e5b
     - sign-off faults (8 of 8)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - fn16b: function checks of release 1.5 with the turn-limit mend
     - 00a9e5b
     - function checks (lock, design, bench, coverage, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 29 of 30, 19 of 20
   * - rel16: make handoff, then make signoff (release bars), of release 1.5 from a clean checkout
     - 4a5c87e
     - GDS, hand-off and SIGNOFF PASS of zfsq_15 (31 passed), soak 47 of 48 (seed 140 fails), own checks
     - +34.09
     - 0
     - +10.29 (capture +4,947.6, shift setup +101.34)
     - none
     - 0 (sign-off drc, lvs)
     - 32,809 (15,629 cells, 17,179 macros; 63.65%)
   * - e17a: resume mend in the classifier, ECO towards its synthesized netlist (release 1.5)
     - before 4ee85b4 (uncommitted)
     - ECO repair in the flow, stopped
     - -578.6 (flow, -889.8 before repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - 679 cells added, 182 removed
   * - e17b: the resume mend as built, ECO towards its synthesized netlist
     - before 4ee85b4 (uncommitted)
     - ECO netlist change in the flow, stopped
     - -1,465.7 (flow)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,523 cells added, 345 removed
   * - n17: new layout run from synthesis with the mends of F10 and F11
     - before 4ee85b4 (uncommitted)
     - GDS, sign-off timing
     - +33.272 (goal +33.896)
     - 0
     - +10.039
     - none
     - 0 (router)
     - 64.20% (bound 64.0%)
   * - m17: the mend's gates added to the turn-limit ECO's netlist, ECO on its final layout
     - 4ee85b4
     - GDS, flow timing
     - +27.9 (flow, -344.5 before repair)
     - 0
     - +11.0 (flow)
     - none
     - 0 (router)
     - 63.772%
   * - m17t, m17l: sign-off of the same layout
     - 4ee85b4
     - sign-off slack, corners, parasitics, electrical, size, structure, placement, equiv, crossings, frozen, routing, rtl
     - +34.09
     - 0
     - +10.25 (capture +4,948.6, shift setup +101.31)
     - none
     - 0 (sign-off routing)
     - n/a
   * - fn17: function checks of release 1.5 with the resume mend
     - 4ee85b4
     - function checks (lock, design, bench, coverage, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 29 of 30, 19 of 20
   * - rel17: make handoff, then make signoff (release bars), of release 1.5 with the resume mend from a clean checkout
     - 4ee85b4
     - GDS and hand-off; sign-off not finished (23 checks passed, routing, audits, goals, faults, record and own checks not reported), soak 48 of 48
     - n/a (m17t +34.09)
     - n/a
     - n/a (m17t +10.25)
     - none
     - 0 (sign-off drc, lvs)
     - 63.772%
