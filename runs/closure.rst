Closure of the frozen outline
=============================

These runs took the layout of the RTL freeze to the whole sign-off. Each layout below was built with
``make backend`` (8 threads for the router) and judged by the sign-off command with ``--only slack,
electrical,power,ir`` or a subset (4 to 8 threads). Setup is at SS in func, hold at FF, IR on VDD.

Outline and router markers
--------------------------

The floorplan now takes the outline of the RTL freeze as fixed: 689 rows of 5,168 sites, a core of
279.072 x 186.03 um and a die of 283.392 x 190.35 um (53,944 um2), where it used to derive the core from
the netlist's area. The floorplan check fails on any other outline.

The four markers between abutting parking macros were M4 metal spacing. Each macro's obstruction covers
its whole M4, and two neighbouring pairs stood 40 to 48 nm apart, since each pair's origin snaps to the
M5 pitch. Wide metal needs 72 nm. With 0.54 um (ten sites) between neighbouring pairs the markers are
gone::

    before  violation type: Metal Spacing  srcs: ...g_macro[1].u_sram.u_macro ...g_macro[2].u_sram.u_macro
            bbox = (51.6400, 2.1600) - (51.6800, 44.1600) on Layer M4      (4 such, 7 markers in all)
    after   Detailed route: 0 violations left      ECO: 0 routing violations left

The other three markers of the older layout (end of line at an order-map pin) did not come back.

Margins
-------

The first whole sign-off (commit d898fdf) gave +42.5 ps setup, +10.8 ps hold, 2.85% IR drop and 6.4%
SLVT. On the frozen outline with the fixed RTL the first layout gave 13.1% SLVT and 2.88% drop, and the
changes below were judged one at a time.

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ps)
     - hold (ps)
     - IR drop
     - SLVT
     - utilization
   * - first pass, d898fdf
     - +42.5
     - +10.8
     - 2.85%
     - 6.4%
     - 59.7%
   * - fixed outline and pair gap (172fd01)
     - +32.8
     - +11.3
     - 2.88%
     - 13.1%
     - 59.79%
   * - ECO round aiming at 35 ps (trial)
     - +42.9
     - +11.3
     - 2.88%
     - not counted
     - not counted
   * - and threshold recovery of every SLVT cell (trial)
     - +37.9
     - +8.2
     - 2.88%
     - 4.8%
     - 59.91%
   * - queue manager fix (4f5386a), flops kept, ECO aiming at 40 ps (trial)
     - +29.6
     - +11.0
     - 2.88%
     - 5.3%
     - 59.77%
   * - and macro straps, tree and route repair to 25 and 20 ps (595cee1)
     - +33.7
     - +9.0
     - 1.83%
     - 5.2%
     - 59.95%
   * - and ECO hold margin 12 ps (trial)
     - not run
     - not run
     - not run
     - 5.1%
     - 60.23%

**SLVT.** Setup repair reaches for SLVT twins first, and on this layout it left 13,400 of them. The
resizer's own power recovery took every change back, because it refuses any move that lowers the WNS
while the WNS is under the margin. The ECO round now swaps each SLVT logic cell whose worst path keeps
50 ps back to RVT, or else LVT, from the most slack down, and repairs setup once more. About 6,000 go
back to RVT and 2,100 to LVT. Flops keep their threshold: with them swapped too, hold repair took 1,083
buffers instead of 322 and ended 4 ps lower.

**IR drop.** The worst drop sat at the queue-map register file (u_park.g_map[1]), 8.36 um wide, which
only one VDD strap of the core's 5.4 um M5 pitch crossed, so its M4 supply stripes carried the current
sideways. Each macro now has M5 straps of its own every 2.16 um, starting 1.08 um in, clear of the pin
edge. The drop fell from 20.2 mV (2.88%) to 12.8 mV (1.83%).

**Setup.** Three attempts aimed at the first pass's +42.5 ps. An ECO round aiming at 35 ps reached
+42.9, but on the RTL before the queue-manager fix and before threshold recovery. With the fix, threshold recovery
and an ECO round aiming at 40 ps gave +29.6. Repairing to 25 and 20 ps at the tree and route stages as
well gave +33.7. The limit is one path, from ``u_park.note_stream`` to ``u_refill.window_unfetched``:
30 levels, every cell already SLVT, whose launching flop is clocked 57 ps after the capturing one
(345.6 against 288.9 ps). The resizer stops there, since at this slack 1% of the period costs 2.8% of
area, and utilization has 0.05 points left under the floorplan band. The slack is given away for the
SLVT share and the drop.

**Hold.** Hold is 1.8 ps under the first pass. Repairing hold to 12 ps in the ECO round took 2,408
buffers and 60.23% utilization, over the band, so the round repairs to 5 ps, and the result is the
+9.0 ps that the clock tree and routing stages leave.

Queue manager
-------------

Tracing the workload's refill window showed window entries waiting about 1,150 cycles for their first
ring-list read. The queue manager's round robin took its turn order in three bits: at pointer 4 the sum
of 8 wrapped to 0, so the order read 5, 1, 2, 3, 1 and requester 4, the refill engine's ring-list read,
was skipped until another kind of request won. With egress held and no spill responses the engine
fetched nothing for over 10 us. The sums are now four bits wide (4f5386a). The workload's refill rate
went from 3.973 to 3.999 GB/s, and ``landing_drop`` now fails on the old order (stream 164 waited
2,849 cycles for a read; the bound is 256) and passes on the new one (longest wait 25 cycles).

Not checked here
----------------

These runs did not include DRC, LVS, equivalence, crossings, gate-level simulation or the testbench;
the whole sign-off of the next record covers them.
