# Zeravshan-FSQ

Zeravshan-FSQ is the fault stall queue on one host-write port of an I/O MMU, in ASAP7 at 1.1 GHz.
Writes pass from a DMA cluster to the host fabric at one 384-bit beat per cycle. When the ATS unit
reports a translation fault on one of 256 streams, that stream's later writes park in on-chip SRAM,
spill to a ring in host DRAM over an AXI4 manager port when parking runs short, and are merged back in
sequence order once the fault is resolved, while the other streams keep flowing. The block is one flat
level, `zfsq`, with 22 SRAM macros on a restricted cell list.

![Placed layout](runs/layout.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 909 ps, slack at least 0 | +42.5 ps slack (TT +155, FF +209) | sign-off, release run |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +10.8 ps at FF, +23.1 ps at SS | sign-off, release run |
| reg_clk, asynchronous | 10 ns | met (in the same slack check) | sign-off, release run |
| scan shift, both clocks | 10 ns | +156.3 ps setup at SS | sign-off, release run |
| port budgets (ingress 360, egress 410, AXI 455, ATS 410 ps; register port 4.0 ns) | met at the mean clock arrival | met (output and input setup items pass) | sign-off, release run |
| live throughput | at least 281.6 Gb/s | 281.63 Gb/s | testbench workload |
| live latency, no contention | at most 7 cycles | 5 cycles | testbench workload and live_rr |
| outline | rectangle 1.5:1 | core 279.07 x 186.03 um (1.500) | final layout of commit a64381c |
| utilization | 56% | 56% at the floorplan, 57.7% placed, 59.7% after the tree, repair and fill | floorplan, placement (runs/placement.rst), sign-off release run |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M9 | sign-off routing check |
| static IR drop, 3.5 mW per active macro | at most 3% per rail | 2.85% (19.96 mV) | sign-off, release run |
| SLVT share | at most 32% of instances | 6.4% | cell check of the final netlist |
| banned cells (restricted list) | none | 0 | cell check of the final netlist |
| cell count | 50,000 estimated, 100,000 ceiling | 83,067 synthesized (estimate missed, see runs/first_synthesis.rst) | synthesis |
| DRC and LVS | no class of error beyond a stock block's | DRC 0 beyond the stock classes, LVS clean | sign-off, release run |


## Status

**Not signed off.** The last whole sign-off, `make signoff` from a clean checkout of commit d898fdf
(record in [runs/signoff_first.rst](runs/signoff_first.rst)), gave SIGNOFF FAIL: 25 checks passed,
including slack in both modes at every corner, DRC, LVS, IR drop, power, gate-level simulation and
mutants, and 4 failed (rtl, structure, crossings, record). The figures in the table above come from that
run unless another source is named. The causes of rtl, structure and crossings were fixed after it, and
those checks pass again with `--only` on a layout rebuilt from commit 90eb44f and later; no whole run has
been made since. `signoff/pending` lists what is still open:

- record: `runs/signoff.csv` is written only by a whole run with `--record`.

Other open points, found by the testbench and the reviews:

- The refill engine's drop of an in-flight record of another stream, which frees a landing slot for the
  draining stream, is implemented and model-checked, but no testbench run reaches it yet.
- The cell count is about 83,000 against the estimate of 50,000 (see runs/first_synthesis.rst).
- The refill rate in the workload is 2.8 GB/s at REFILL_TAGS = 16, under the 4.1 GB/s that 16 tags allow at
  a 1 us round trip, because the workload's ring lists are short.
- Figures that rest on the typical-only SRAM models (macro timing, power) are estimates.

Closed: the specification, interface and review table; both protocol models (`make model`); the full RTL
with its testbench (11 runs, 99% lines and 98.7% branches covered, mutants 26 of 30 and 16 of 20 caught);
the restricted cell list and compliance check; synthesis, placement, clock tree, routing, GDS and hand-off
views; CI (`make ci`).

**RTL freeze** is declared at commit a64381c with a die of 283.39 x 190.35 um (53,944 um2) and a core of
279.07 x 186.03 um (51,916 um2), measured on the layout of that RTL. After it, an RTL change needs a reason
from a report, a review or a failing test.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off command's function
checks (lock, design, testbench, coverage and mutants), synthesis and the layout through global
placement, the cell compliance check, equivalence of the placed netlist with the RTL, the early
constraint checks, the floorplan and scan check, the scan shift simulation and the four-state reset
simulation. It prints one line `ci: N passed, M failed`.

| target | what it builds or checks |
|---|---|
| `make kit` | the restricted Liberty and LEF set, derived from the installed kit by removing cells |
| `make synth` | the synthesized netlist and its cell count |
| `make place` | floorplan, scan flops, global and detailed placement |
| `make backend` | clock tree, routing, ECO, fill, GDS, abstract and timing views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and the constraints in `build/handoff/` |
| `make signoff` | every stage from a clean checkout, the sign-off command and the project's own checks |
| `make model` | the two Murphi protocol models (outside CI) |

The project needs the machine's `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst); everything that names a particular synthesis, layout, simulation
or equivalence tool stands in `tools/`. The build folder is `build/` and nothing in it is committed.

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: units and pipeline, memories, ring records, drain rules, resets, floorplan and clocking, derived sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers, events and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | integration notes and the hand-off views |
| [runs/README.rst](runs/README.rst) | the table of runs and a record of each |
