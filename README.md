# Zeravshan-FSQ

Zeravshan-FSQ is the fault stall queue on one host-write port of an I/O MMU, in ASAP7 at 1.1 GHz.
Writes pass from a DMA cluster to the host fabric at one 384-bit beat per cycle. When the ATS unit
reports a translation fault on one of 256 streams, that stream's later writes park in on-chip SRAM,
spill to a ring in host DRAM over an AXI4 manager port when parking runs short, and are merged back in
sequence order once the fault is resolved, while the other streams keep flowing. The block is one flat
level, `zfsq`, with 22 SRAM macros on a restricted cell list. Release 1.1 is a functional ECO of
release 1.0 that ends the refill engine's needless second reads of landing records. Release 1.2 is a
second functional ECO, which mends a stream that faults at the end of its drain turn, and adds the scan
capture mode to the sign-off and the hand-off. Release 1.3, not signed off, model-checked and
stress-tested the refill engine's drain scheduler and mended the five faults that this found, in a
third functional ECO. Release 1.4 mends four faults of release 1.3 in its spill engine, parking buffer
and drain scheduler, and one of its own new drain queue, in a new run of the layout flow. Release 1.5
keeps the drain order for every waiting stream and returns a stream to live when its turn took its
last group as other streams joined, in another new run of the layout flow, and mends a fault of that
return and a resume met at a final stop by two functional ECOs on its layout.

![Routed layout of release 1.5](runs/release15.png)

## Targets and results

The table gives release 1.0. Every figure comes from the whole sign-off of commit 595cee1 (`make signoff`
from a clean checkout, record in [runs/signoff_closure.rst](runs/signoff_closure.rst), figures in
`runs/signoff.csv`) unless another source is named, and the whole sign-off of 1de808e gave the same.
The capture row is release 1.2's, and the figures of releases 1.1 to 1.5 are in the section Status.

| target | specification | measured | from |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 909 ps, slack at least 0 | +33.7 ps slack (TT +146.0, FF +200.8) | sign-off slack |
| hold at SS, TT and FF, 8 ps uncertainty | slack at least 0 | +9.0 ps at FF, +19.3 ps at SS | sign-off slack |
| reg_clk, asynchronous | 10 ns | met | sign-off slack |
| scan shift, both clocks | 10 ns | +66.0 ps setup at SS | sign-off slack |
| scan capture (release 1.2), one clock per capture, resets held | 10 ns; setup, hold, recovery, removal and gating at SS, TT and FF | setup +4.46 ns at SS, hold +9.1 ps at FF (+5.2 ps from `scan_en`); no recovery or removal check arises | sign-off slack of `zfsq_eco2` |
| port budgets (ingress 360, egress 410, AXI 455, ATS 410 ps; register port 4.0 ns) | met at the mean clock arrival | met; the timing models meet them at SS, TT and FF | sign-off slack, hand-off timing-model report |
| live throughput | at least 281.6 Gb/s | 281.63 Gb/s | testbench workload |
| live latency, no contention | at most 7 cycles | 5 cycles | testbench workload and live_rr |
| refill rate at REFILL_TAGS = 16 | at least 3.9 GB/s | 3.999 GB/s over the refill window | testbench workload |
| outline | rectangle 1.5:1, fixed at RTL freeze, die at most 54,000 um2 | die 283.392 x 190.35 um (53,944 um2), core 279.072 x 186.03 um (1.500) | sign-off placement, floorplan check |
| utilization | 56% | 55.9% at the floorplan, 57.9% placed, 59.95% after the tree, repair and fill | floorplan log, floorplan check, utilization script |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M9 | sign-off routing check |
| static IR drop, 3.5 mW per active macro | at most 3% per rail | 1.83% (12.8 mV) | sign-off ir |
| SLVT share | at most 32% of instances | 5.2% | cell check of the final netlist |
| banned cells (restricted list) | none | 0 | cell check of the final netlist |
| cell count | 50,000 estimated, 100,000 ceiling | 83,121 synthesized (estimate missed, see runs/first_synthesis.rst) | synthesis |
| DRC and LVS | no class of error beyond a stock block's | DRC 0 beyond the stock classes, LVS clean, 0 router markers | sign-off drc, lvs, routing |

## Status

**Release 1.5, not released: the whole sign-off of its resume mend has not finished.** Release 1.5
mends two faults of release 1.4 that show at the ports with legal input (design review F8 and F9).
Drains left the order of the drain queue once more than eight streams waited, and a turn that took its
stream's last parked group as other streams joined ended as a turn end, so the stream's next groups
parked until its next turn. The drain queue now has an entry for every stream, and a stop asked at the
turn limit is withdrawn at the group boundary when the stream has nothing left, so that the turn ends
final. It also mends F10, a fault of that withdrawal: a last parked group of one beat, staged whole in
the parked head queue, looked like nothing left, and the turn took it as a ninth group. And it mends
F11, which release 1.4 has too: a stream that faulted as its drain took its last group, and was resumed
at the next edge, was queued again after its final stop had returned it to live, and its empty turn
made `GAP_COUNT` count a gap although every beat left once and in order. A cycle after such a stop the
refill engine now clears the rejoin mark and the stream's queued and pending flags. The RTL and
testbench changes are `release15/rtl.patch`, `release15/eco_rtl.patch` (F10),
`release15/resume_rtl.patch` (F11), `release15/tb.patch` and `release15/resume_tb.patch`, applied after
the patches of releases 1.1 to 1.4, and each fault has a directed case in `drain_collide` that fails
without its mend. The layout is a new run of the layout flow from synthesis on the RTL without the
mends of F10 and F11, which are two functional ECOs on its final layout (`make release15-eco`, `make
release15-mend`). F11's ECO takes as its target the layout's own netlist with the mend's 597 gates
added, since synthesis of the mended RTL rebuilds the flag logic of all 256 streams. The flow gained a
grid for the scan enable tree, built once the register tree stands, a bound on detailed routing that
hands what is left to the rip-up pass, and a setup margin for the ECO round's routed repair, each for a
miss that a run showed (runs/release15.rst). Its configuration, `signoff/zfsq_15.toml`, keeps the
locked limits, holds release 1.2's margins as goals and freezes the layout run's layout for the ECOs.

The queue's 2,048 flops of stream numbers and their compares add about 12,800 cells and 1,680 um² at
synthesis, in an outline fixed at RTL freeze, so the utilization is over the outline's band: 61.7%
placed and 63.77% final against 56% (-2 to +4 points). No exact queue of 256 streams fits the band,
and the miss stands in `signoff/pending`. The floorplan check and the utilization script report it as
open up to 62.5% placed and 64.0% final, and fail beyond. The ECOs keep the placed layout, and the
trims give cells with ample slack a smaller drive where the final utilization needs it.

A sixth of the netlist is now the queue, and the mutation check draws many of its mutants there. The
testbench's third case fills the queue with 247 streams and faults the waiting stream at every queue
entry. Each entry's stream number is written under its own clock gate, and the stream numbers are read
only through a copy of the whole array, so that the sign-off's own reading of the RTL keeps them as
flops rather than a RAM with 256 write clocks (runs/release15.rst). The function checks catch
29 of 30 mutants of the whole design and 19 of 20 of the control logic, over both bars
(specification, section Mutants); the two survivors are of the kinds that earlier releases left too.

`make handoff` in a clean checkout of 4ee85b4, unaided, built release 1.5 from synthesis: the layout
run and the turn-limit ECO, whose final DEF is bit for bit that of the release run at 4a5c87e, then the
resume ECO, bit for bit that of the run `m17`, and the hand-off. The `make signoff` that followed in
that checkout did not finish: when it was stopped, its sign-off had passed 23 checks, among them size,
equivalence, rtl, frozen, bench, coverage, mutants, gatesim, slack, corners, electrical, lvs, drc, ir
and power, and was still running routing, the constraint audits, goals, faults and record, and beside
it the stress soak had passed 48 of 48 seeds and the protocol models had given their expected results;
the project's own checks on the layout did not run. The partial sign-offs `m17t` and `m17l` of the same
layout had passed the timing, corner, parasitic, electrical, size, structure, placement, equivalence,
crossing, frozen, routing and rtl checks (runs/release15.rst). Release 1.5 therefore stays unreleased,
and F11 stays open, until a whole run of `make signoff` passes; the last finished whole run is that of
4a5c87e (`SIGNOFF PASS`, soak 47 of 48). The figures below come from the partial runs of this layout.

| figure | goal (release 1.2's margins) | release 1.4 | release 1.5 | from |
|---|---|---|---|---|
| core_clk setup at SS | +33.896 ps | +38.456 ps | +34.090 ps (TT +144.8, FF +203.6) | sign-off slack of `m17t` |
| hold at FF, functional | +9.096 ps | +10.467 ps | +10.253 ps (+21.0 at SS) | sign-off slack of `m17t` |
| scan shift setup at SS | +66.209 ps | +105.925 ps | +101.305 ps | sign-off slack of `m17t` |
| scan capture setup at SS, worst hold | +4.45993 ns, +5.164 ps | +4.60979 ns, +10.467 ps | +4.94856 ns, +10.253 ps | sign-off slack of `m17t` |
| static IR drop, power at TT | | 1.83%, 183.0 mW | 1.84% (12.9 mV), power not read | sign-off ir of the unfinished run at 4ee85b4 |
| utilization, final | 56% (-2 to +4 points) | 59.94% | 63.77% (open) | the ECO's trim (`m17`) |
| cells, synthesized | 100,000 ceiling | 82,945 | 97,069 | sign-off size of `m17l` |
| live throughput, latency, refill rate; extra refetches | 281.6 Gb/s, 7 cycles, 3.9 GB/s; 0 | 281.63 Gb/s, 5 cycles, 3.997 GB/s; 0 | 281.63 Gb/s, 5 cycles, 3.997 GB/s; 0 | testbench (`fn17`) |
| mutants caught (all, control) | 85%, 70% | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 | sign-off mutants (`fn17`) |
| stress soak, 48 seeds of 1,000,000 cycles | all | 48 of 48 | 48 of 48 | `make release15-soak` in the unfinished `make signoff` at 4ee85b4 |

**Release 1.4, signed off.** Release 1.4 mends four faults of release 1.3 that show at the ports with
legal input (design review F3 to F6): a spill write whose repeated write also failed could join the ring
list unwritten, so its contents left egress; a discard whose stream had a first beat waiting for parking
could stop the block; drains left the order of the drain queue; and a stream whose backlog emptied at
the turn limit stayed queued. It also mends a fault of its own drain queue that its stress soak found
before release (F7): a stream that faulted while its drain was starting, and was resumed in the same
cycles, could be queued twice, and draining then stopped for good. The RTL and testbench changes are
`release14/rtl.patch` and `release14/tb.patch`, applied after the patches of releases 1.1 to 1.3, and
each fault has a directed case that fails without its mend. The layout is a new run of the layout flow
from synthesis, since an ECO on release 1.3's frozen layout would have started 29 ps short of release
1.2's setup margin. The flow gained port buffers kept out of repair, a scan capture hold repair, a
second routing pass over any violation left, a tighter bound for the clock crossings and downsizing of
buffers with slack to spare, and its ECO round keeps hold when it downsizes, repairs hold only where it
misses and repairs again after its own routing, each for a miss that a run showed (runs/release14.rst).
Its configuration, `signoff/zfsq_14.toml`, keeps the locked limits and holds release 1.2's margins as
goals.

`make signoff` at commit ef34cdb, unaided, in the clean checkout of the run before it brought to that
commit, gave `SIGNOFF PASS` for `zfsq_14` with the release bars: 30 checks passed, among them the 10
goals (release 1.2's margins and no extra refetch), the 9 fault entries and the record, whose 19 figures
lie within 2% of `runs/signoff.csv`; frozen, antenna, rebuilt and levels had nothing to judge. Beside it
the stress soak passed 48 of 48 seeds and the protocol models gave their expected results, the project's
own checks on the layout passed, and `make` ended with 0. The run before it, from a clean checkout of
f726b94, built the same layout from synthesis and passed every other check, but its fault entry
`macro_off_edge` failed because the floorplan check failed on the clean placed layout: placement's
repair drives 31 scan enables through a clock inverter, which the check did not follow. Commit e70d122
mends the floorplan check and the scan trace, and between the two runs only they and documents changed.
Release 1.4 is commit ef34cdb, and later commits change documents, records and the layout picture only.

| figure | release 1.2 (its margins are goals of release 1.4) | release 1.4 | from |
|---|---|---|---|
| core_clk setup at SS | +33.896 ps | +38.456 ps (TT +144.4, FF +198.8) | sign-off slack |
| hold at FF, functional | +9.096 ps | +10.467 ps (+23.8 at SS) | sign-off slack |
| scan shift setup at SS | +66.209 ps | +105.925 ps | sign-off slack |
| scan capture setup at SS, worst hold | +4.45993 ns, +5.164 ps | +4.60979 ns, +10.467 ps | sign-off slack |
| static IR drop, power at TT | 1.83%, 182.8 mW | 1.83% (12.8 mV), 183.0 mW | sign-off ir, power |
| utilization, final | 59.97% | 59.94% | sign-off placement, utilization script |
| cells, synthesized | 83,104 (release 1.3) | 82,945 | sign-off size |
| live throughput, latency, refill rate; extra refetches | 281.63 Gb/s, 5 cycles, 3.999 GB/s; 0 | 281.63 Gb/s, 5 cycles, 3.997 GB/s; 0 | testbench |
| mutants caught (all, control) | 29 of 30, 16 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| stress soak, 48 seeds of 1,000,000 cycles | 48 of 48 (release 1.3) | 48 of 48 | `make release14-soak` in `make signoff` |

The release 1.4 figures come from that run of `make signoff` at ef34cdb
([runs/excerpts/release14_release.txt](runs/excerpts/release14_release.txt)), and the run before it
gave the same. The mutants' survivors (the order map's write clock, `lhead_more` and a reset of
`window_cursor`) are of the kinds that earlier releases left too (specification, section Mutants).

**Release 1.3, superseded and not signed off.** Release 1.3 added a third Murphi model, of the refill
engine's drain scheduler (`murphi/drain_scheduler.m`), the constrained-random stress run
`fault_storm` with its soak of 48 seeds of a million cycles, and mended five faults of the refill
engine that every earlier release has (design review M1 to M3, F1 and F2), by a functional ECO on
release 1.2's layout (runs/eco3.rst). One whole `make signoff` from a clean checkout of d4dffd3 gave
`SIGNOFF OPEN` for `zfsq_eco3`, with 29 checks passed and the setup goal open: +4.73 ps at SS against
release 1.2's +33.90 ps, since on the frozen layout the rebuilt landing-slot and window logic could only
be repaired (its row in `signoff/pending`). Its release run was not made.

| figure | release 1.2 | release 1.3 | from |
|---|---|---|---|
| core_clk setup at SS | +33.896 ps | +4.730 ps (TT +145.4, FF +200.1) | sign-off slack |
| hold at FF, functional | +9.096 ps | +9.990 ps (+26.9 at SS) | sign-off slack |
| scan shift setup at SS | +66.209 ps | +67.300 ps | sign-off slack |
| scan capture setup at SS, hold at FF | +4.45993 ns, +5.164 ps | +4.46735 ns, +9.990 ps | sign-off slack |
| cells added, removed, resized, moved; nets rerouted (goals: 580, 59, -, 102, 2,623) | 37, 0, 12, 5; 190 | 298, 59, 549, 74; 2,438 | sign-off frozen |
| static IR drop, power at TT | 1.83%, 182.8 mW | 1.83% (12.8 mV), 182.8 mW | sign-off ir, power |
| utilization, final | 59.97% | 59.995% | utilization script |
| live throughput, latency, refill rate; extra refetches | 281.63 Gb/s, 5 cycles, 3.999 GB/s; 0 | 281.63 Gb/s, 5 cycles, 3.999 GB/s; 0 | testbench |
| mutants caught (all, control) | 29 of 30, 16 of 20 | 29 of 30, 17 of 20 | sign-off mutants |
| stress soak, 48 seeds of 1,000,000 cycles | not run | 48 of 48 pass | `make eco3-soak` in `make signoff` |

The figures of release 1.3 come from the whole run of d4dffd3 (`make eco3` at 93e6bc7 rebuilds the
same final DEF); the soak is the one that the whole run made beside its sign-off. The release 1.2 timing figures come from
the same timing checks run on release 1.2's layout (run `eco2_slack`), whose setup and worst hold
equal release 1.2's whole sign-off (runs/eco3.rst, excerpts in
[runs/excerpts/eco3_whole.txt](runs/excerpts/eco3_whole.txt) and
[runs/excerpts/eco3_partial.txt](runs/excerpts/eco3_partial.txt)).

**Release 1.2, signed off.** Release 1.2 is commit b39a666. One whole `make signoff` from a clean
checkout of 6134cff, run as committed with no step started by hand, rebuilt releases 1.0, 1.1 and 1.2
with their hand-off views, gave `SIGNOFF PASS` for `zfsq_eco2` (30 checks passed; antenna, rebuilt
and levels had nothing to judge, and the record was written), found the layouts of releases 1.0 and
1.1 rebuilt with their released DEF, and passed the project's own checks on all three layouts. The
first run of the recipe, at 2c2aec3, ran three sign-offs side by side and was stopped by the machine
running out of memory a few minutes into them; the recipe now runs release 1.2's sign-off alone
(runs/capture.rst, section Whole sign-off). From the clean checkout of the whole run brought to
b39a666 (which adds the recorded figures, documents and a mend of how the recipe calls its
released-layout check), `signoff run signoff/zfsq_eco2.toml --release` gave `SIGNOFF PASS` with 31
checks, the 7 faults caught and the record check passed (19 of 19 items)
([runs/excerpts/release_eco2.txt](runs/excerpts/release_eco2.txt)). The figures below come from the
whole run of 6134cff, and the release run gave the same. `signoff/pending` is empty.

| figure | release 1.1 | release 1.2 | from |
|---|---|---|---|
| core_clk setup at SS | +33.8 ps | +33.9 ps (TT +145.5, FF +199.6) | sign-off slack |
| hold at FF | +9.1 ps | +9.1 ps (+19.4 at SS) | sign-off slack |
| scan shift setup at SS | +66.0 ps | +66.2 ps | sign-off slack |
| scan capture setup at SS, hold at FF | not timed | +4.46 ns setup; hold +5.2 ps (`scan_en`), +9.1 ps between flops | sign-off slack |
| static IR drop | 1.83% (12.8 mV) | 1.83% (12.8 mV) | sign-off ir |
| power, workload at TT | 182.8 mW | 182.8 mW | sign-off power |
| live throughput, latency, refill rate | 281.63 Gb/s, 5 cycles, 3.999 GB/s | 281.63 Gb/s, 5 cycles, 3.999 GB/s | testbench |
| cells added, removed, resized, moved; nets rerouted (goals: 43, -, -, 6, 219) | | 37, 0, 12, 5; 190 | sign-off frozen |
| mutants caught (all, control) | 28 of 30, 16 of 20 | 29 of 30, 16 of 20 | sign-off mutants |

Release 1.2 has two parts. The testbench's new fault timing cases (specification, section Testbench)
send a fault to the draining stream in each cycle of a drain turn. They catch the last mutant that
release 1.1's testbench missed, and they found that a fault meeting the end of a turn left the stream
marked as queued, so its next resume was refused and its backlog stalled. A second functional ECO on
release 1.1's layout mends it (runs/eco2.rst, picture runs/eco2.png). And the scan capture mode is
specified (specification, section Scan test), constrained in `constraints/capture.sdc` and signed off
at SS, TT and FF, with one clock per capture and both resets held by the tester (runs/capture.rst). The
hand-off adds the capture constraints and timing models and a scan chain description, and the
integration notes have a section on scan test.

**Release 1.1, signed off.** Release 1.1 is commit fcd6566. One whole `make signoff` from a clean
checkout of 1de808e rebuilt release 1.0 and the ECO and gave `SIGNOFF PASS` for `zfsq` (29 checks, every
figure equal to release 1.0's) and for `zfsq_eco1` (30 checks), and the project's own checks passed on
both layouts. The recipe of that commit passed the ECO run an argument that the sign-off command
refuses, so the ECO configuration's run was started by hand in the same checkout with the recipe's
command line; [runs/eco1.rst](runs/eco1.rst) says how, and fcd6566 mends the recipe. From that checkout
brought to fcd6566 (which adds the recorded figures), `signoff run signoff/zfsq_eco1.toml --release`
gave `SIGNOFF PASS` with 31 checks, the clock report's fault and the record check included. Figures
below are from the whole run of 1de808e; `signoff/pending` is empty. Later commits change only
records, documents and the names of the hand-off targets.

| figure | release 1.0 | release 1.1 | from |
|---|---|---|---|
| core_clk setup at SS | +33.7 ps | +33.8 ps (TT +145.0, FF +200.5) | sign-off slack |
| hold at FF | +9.0 ps | +9.1 ps (+19.4 at SS) | sign-off slack |
| scan shift setup at SS | +66.0 ps | +66.0 ps | sign-off slack |
| static IR drop | 1.83% (12.8 mV) | 1.83% (12.8 mV) | sign-off ir |
| power, workload at TT | 182.8 mW | 182.8 mW | sign-off power |
| SLVT share of logic cells | 5.2% (5,385) | 5.3% (5,435) | cell check of the final netlist |
| utilization, final | 59.95% | 59.97% | utilization script, sign-off placement |
| live throughput, latency, refill rate | 281.63 Gb/s, 5 cycles, 3.999 GB/s | 281.63 Gb/s, 5 cycles, 3.999 GB/s | testbench |
| extra refetches in landing_drop (goal: 0) | 27 (on the 1.1 testbench) | 0 | testbench of 1.1 |
| cells added, removed, resized, moved; nets rerouted (goals: 120, -, -, 64, 980) | | 106, 0, 159, 56; 851 | sign-off frozen |
| mutants caught (all, control) | 29 of 30, 16 of 20 | 28 of 30, 16 of 20 | sign-off mutants |

The ECO changes only the refill engine: the specification's landing-slot rules now say that a drop
frees exactly one slot that the draining stream needs, and that a drain turn that ends keeps the
stream's records unless the drain window is full. The RTL and testbench changes are patches in `eco/`
that make applies to a copy, since the 1.0 RTL and testbench stay as they are. `make eco` takes the
final database of release 1.0 and has it take on the patched logic (53 new cells, none removed),
places and routes only what changed, and repairs the paths that the change slowed, with outline, pins,
macros, scan chains and the clock tree as they were. The record is [runs/eco1.rst](runs/eco1.rst),
with the layout picture marking the changed cells ([runs/eco1.png](runs/eco1.png)), and
[doc/integration.rst](doc/integration.rst) says what the integrator must take again. Two figures give a
little ground, for the reasons in the record: the SLVT share (50 more SLVT cells from the repair) and
utilization (0.02 points for the added cells).

**Release 1.0, signed off.** The whole sign-off of commit 595cee1, `make signoff` from a clean checkout, gave
`SIGNOFF PASS` in both modes (29 checks passed; frozen, antenna, rebuilt, levels and record had nothing
to judge), and the project's own checks passed: the clock report, the cell check of the final netlist,
the floorplan check, the scan shift simulation through all 16 chains, the four-state reset simulation
and the utilization script. `signoff/pending` is empty.

**Release 1.0** is commit 6f1919b. From the clean checkout of the whole run above, brought to 6f1919b
(which adds only the run's figures in `runs/signoff.csv`), `signoff run signoff/zfsq.toml --release`
gave `SIGNOFF PASS` with the release bars, the clock report's fault included (record in
[runs/release.rst](runs/release.rst)). The hand-off views of 1.0 are built by `make handoff-1.0` at 93e6bc7
into `build/handoff/`, and [doc/integration.rst](doc/integration.rst) describes them. The whole sign-off of
1de808e built the 1.0 layout again bit for bit and gave the same figures.

What changed since the first pass (records in [runs/closure.rst](runs/closure.rst)):

- The outline is fixed at the RTL freeze, and a gap between neighbouring parking pairs took the router's
  markers from 4 to 0.
- The queue manager's round robin skipped the refill engine's ring-list read after granting it, which
  could stall refills for over 10 us. The fix is in the RTL (commit 4f5386a), and the testbench's
  landing_drop run fails without it.
- The testbench now reaches the refill engine's drop of an in-flight record (review finding S1), measures
  the refill rate with every tag busy, and catches 29 of 30 and 16 of 20 mutants. The survivors that no
  port can see are explained in the specification's testbench section.
- Macro supply straps took the IR drop from 2.88% to 1.83%, and threshold recovery in the ECO round took
  the SLVT share from 13.1% to 5.2%.

Given away against the first pass, with the reasons in runs/closure.rst: setup slack at SS is +33.7 ps
against +42.5 ps, limited by one 30-level path from the refill window's registers to its record counter
whose launching flop is clocked 57 ps after the capturing one, and hold at FF is +9.0 ps against
+10.8 ps, since more hold repair pushed utilization over its band.

Known weaknesses, none of them a sign-off miss:

- The cell count is about 83,000 against the estimate of 50,000 (see runs/first_synthesis.rst).
- In release 1.0 the refill engine may drop more records fetched ahead than a drain needs, and a drain
  turn that ends while a resumed stream waits outside a window that is not full drops all of the
  draining stream's fetched-ahead records, which are then read again. This costs host read bandwidth,
  never order or data. Release 1.1 removes it (0 extra refetches in the whole run, 27 on the 1.0
  RTL). A stream that leaves a full window of eight still loses its fetched records, by the rule.
- The count of extra refetches is a lower bound, and is meaningful only in a run without faults or a
  full window after its resumes (specification, section Testbench).
- In releases 1.0 to 1.2, mutant 93 (an early pop of landing slot 0) changes only pop timing, which
  the interface leaves free, so no port check can catch it. In release 1.3 a record that fails for good
  keeps a used slot that the pop search skips, and the failure case of `axi_errors` catches the mutant.
- Figures that rest on the typical-only SRAM models (macro timing, power, IR drop) are estimates, the
  kit has one set of extraction rules for every corner, and it has no antenna rules.
- Releases 1.0 and 1.1 can stall a stream's backlog when a fault meets the end of its drain turn
  (runs/eco2.rst), and releases 1.0 to 1.2 have the faults that release 1.3 mends. The earlier releases
  stay as released. From release 1.3 both halves of the turn-end fix have a testbench run: the leaving
  sweep of `landing_drop` fails on the 1.1 RTL at offsets 22 to 42, and `fault_storm` reaches both.
- Scan capture runs at the shift rate only, one clock per capture and with both resets held, so no
  at-speed test is offered and the reset pins' bypass paths are not tested by scan. Logic that only
  feeds the SRAM macros or only depends on their read data (2,311 cells, 2.2%) cannot be tested by
  scan, the macros have no memory test, and no pattern generation has been run, so test coverage is
  not known (doc/integration.rst, section Scan test).
- The locked testbenches of releases 1.0 to 1.2 assert their core reset at a random phase that can
  meet a rising edge and race the run's own checks. Release 1.3's testbench keeps every reset pulse at
  least 50 ps from every rising edge of both clocks (specification, section Testbench).
- The descriptor guard of release 1.3 (review finding M2) has no testbench run, since the RTL's timing
  cannot build the case, and only the drain scheduler model checks it.
- `fault_storm` places its events from what it sees at the ports, so its counts of events at a turn
  end are estimates (specification, section Testbench), and a full `make model` takes about 6.5
  minutes, of which the two older models take 314 s.
- The testbench's slot count of the refill progress check holds a landing slot until the record's
  last beat leaves egress, while the RTL frees it once the merge has taken that beat, so the count can
  be one slot high while a beat waits for a credit.
- All twelve bench runs take 65 s of Verilator time together in the sign-off's bench check (whole run
  of release 1.5 at 4a5c87e, 177 s in the loaded run at 4ee85b4), most of it in `landing_drop`, over
  the 40 s that the bench check's guidance sets for fast gate simulation and mutants. The case of F11
  adds about 9 s to `drain_collide`.
- Release 1.4 has the fault F11 that release 1.5 mends: a fault and a resume of one stream on
  consecutive edges, met at its drain's final stop, queue the stream again after it has returned to
  live, and its empty turn makes `GAP_COUNT` count a gap with no beat lost or out of order.
- The directed case of F11 fails the RTL without its mend at 4 of its 30 points, all at the edge of
  the last parked beat. It finds that edge from a run without the fault, so a later change of the
  drain's timing can move the failing point out of its five offsets, and with 7 groups between the
  live groups the stream takes its empty turn with no gap at the ports, which the case cannot see. The
  mend's discard term (a resume that meets its stream's discard end) has no testbench run, since a
  discard's final stop clears the backlog at least two cycles before the discard end; it rests on
  reasoning and the stress soak.
- Release 1.5 meets the setup goal by 0.19 ps (+34.090 ps against +33.896 ps), on the layout run's
  path from `candidate_q` to `candidate_pointer`, so any change of its layout must be judged against
  it. Its ECOs keep every register's size during repair, since an upsized scan flop's setup time took
  5 ps from window entry 0's counters, which the sign-off reads closer than the flow's own wires do.
- The sign-off's `rtl` check of the layout with the resume mend proves every compare point; that of
  the release run at 4a5c87e left two (`u_refill.axi_arid[4]`, `u_spill.read_inflight_step[3]`) on
  20,000 random cycles only.
- The directed case of F1 builds the refused final stop only with three beats of the faulted stream
  ahead of the draining stream's first beat; with two or four it passes without the fix too, and the
  ports cannot show that the refused stop was reached. Its bound of 78 cycles leans on the 64-cycle
  allowance for the merge's handshakes that the stress run's stall bound uses.
- The directed case of F2 builds only a failure of a stream's second record while its first is
  part-sent; failures further down the list, and a pop with no unfetched record left, are met only in
  `fault_storm`.
- The bound within which a stream is live again after its last backlog beat (interface, section
  Drains) is derived for its worst case of 103 cycles from the queue manager's order of service; the
  directed cases measure 5 cycles and the stress run saw 5 to 25.
- The spill engine's mend keeps a stream out of the victim choice for two cycles after an ignored
  response and reads its give-up three cycles on, counts that follow the queue manager's and the
  victim search's pipeline depths; a change of either must check them again.
- The drain scheduler model holds release 1.3's rules, so the drain queue of release 1.5, the queued
  flag at a drain start, the wait for the pops at the turn limit with its withdrawn stop, the staged
  group that keeps a turn-limit stop (F10) and the discard's turn end are checked by the testbench and
  the soak only.
- Release 1.5's utilization is over the outline's band (61.7% placed, 63.77% final), listed as open
  in `signoff/pending`; the drain queue needs the area, and the outline is fixed.
- The directed case of F9 allows the late group 11 cycles, the live latency limit and four cycles for
  one drain group that the merge may grant first, so a live path up to four cycles slow passes it, and
  it fails the release 1.4 RTL at one offset of its sweep (36).
- The cases of F8 fill the queue to 239 waiting streams, so entries 239 to 255 never hold one (at most
  248 can wait), land one join a cycle while they fault, keep the window still during the faults, and
  end no turn at the limit while the queue is long.

**RTL freeze** was declared at commit a64381c with the outline above. The one RTL change after it is the
queue manager fix, found by the testbench. The RTL and testbench of release 1.0 are now frozen for
good, and release 1.1 changes them only through the patches in `eco/`.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off command's lock
check, synthesis of release 1.5's patched copy and its layout through global placement, the cell
compliance check, equivalence of the placed netlist with the RTL, the early constraint checks, the
floorplan and scan check, the scan shift simulation, the four-state reset simulation and the function
checks of release 1.5 (design, testbench, coverage and mutants). It prints one line
`ci: N passed, M failed`.

| target | what it builds or checks |
|---|---|
| `make kit` | the restricted Liberty and LEF set, derived from the installed kit by removing cells |
| `make release15-src` | the layout run's sources: a copy of `rtl/` and `tb/` in `build/release15/src` with the patches of releases 1.1 to 1.4 and `release15/rtl.patch` and `release15/tb.patch` applied |
| `make release15` | every stage of the layout run in `build/release15/`: synthesis, floorplan, scan, placement, clock tree, routing, ECO round, fill, GDS, abstract, timing models, netlists, clock report and cell check |
| `make release15-eco` | the turn-limit mend (`release15/eco_rtl.patch`) as a functional ECO on the layout run's final layout, in `build/release15/eco/` |
| `make release15-mend` (the default) | release 1.5: the resume mend (`release15/resume_rtl.patch`, `release15/resume_tb.patch`) as a second functional ECO on the turn-limit ECO's final layout, in `build/release15/mend/`, with its sources in `build/release15/mend/src` |
| `make release15-TARGET` | any flow target in release 1.5's folder, for example `release15-place`, `release15-check-floorplan` or `release15-final-picture` |
| `make handoff` | every hand-off view of release 1.5 in `build/release15/mend/handoff/`, capture constraints, models and chain description included, each read back (see doc/integration.rst) |
| `make signoff` | release 1.5 from a clean checkout with its hand-off, its sign-off (`zfsq_15`) with the release bars (`SIGNOFF_MODE=--record` writes the figures to `runs/signoff.csv` instead), beside it the protocol models and the stress soak, then the project's own checks on its layout |
| `make release15-function` | the function checks of release 1.5's configuration (also in CI) |
| `make release15-soak` | `fault_storm` on release 1.5's copy over 48 seeds of a million cycles (in `make signoff`) |
| `make model` | the three Murphi protocol models (outside CI) |
| `make synth`, `make place`, `make backend`, `make function` | the same flow on the release 1.0 sources in `build/`, and release 1.0's function checks |

The ECO builds of releases 1.1 to 1.3 (`eco/`, `tools/eco*.mk`, `flow/eco1*.tcl`, `flow/eco3_trim.tcl`,
`flow/eco_count.tcl`, and the hooks `eco_netlist.tcl`, `eco_repair.tcl` and `eco3_repair.tcl` in
`tools/hooks/`) stay in the tree outside the build. They run at commit 93e6bc7,
where `make eco`, `make eco2`, `make eco3`, `make handoff-1.0`, `make handoff-1.1`, `make handoff` (release
1.2) and `make signoff` rebuild releases 1.0 to 1.3 with their released layouts. Release 1.4's build
(`release14/`, `signoff/zfsq_14.toml`) stays in the tree outside the build and CI as well. It runs at
commit a52c3d3, where `make release14`, `make handoff` and `make signoff` rebuild release 1.4 with its
released layout. From release 1.5 the clock tree, routing and ECO stages of the flow differ, so this
tree no longer rebuilds those layouts.

The project needs the machine's `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst); everything that names a particular synthesis, layout, simulation
or equivalence tool stands in `tools/`. The build folder is `build/` and nothing in it is committed.

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units and pipeline, memories, ring records, drain rules, resets, floorplan and clocking, derived sizes, testbench |
| [doc/interface.rst](doc/interface.rst) | ports, registers, events and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | integration notes: hand-off views, clocks, resets, pins, power, scan, bring-up, known limits |
| [runs/README.rst](runs/README.rst) | the table of runs and a record of each |
