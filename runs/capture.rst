Release 1.2: the scan capture mode
==================================

Releases 1.0 and 1.1 were signed off in ``func`` and ``shift`` only. For full scan the tester also
drops ``scan_en`` between load and unload and pulses a capture clock once, and that mode had no
constraints and no timing. Release 1.2 defines it in the specification (section Scan test), constrains
it in ``constraints/capture.sdc`` and signs it off in ``signoff/zfsq_eco2.toml``. The capture mode
needed no layout change. Release 1.2's layout is that of release 1.1 with a functional ECO of the refill
engine (runs/eco2.rst), which touches neither the register bridge nor the clock trees.

The mode
--------

``scan_mode`` is high and ``scan_en`` low for the capture pulse. Both clocks come from the tester at
10 ns, and the interface ports keep the budgets that shift gives them. ``scan_en`` is a test input of
both clocks with the scan ports' budget of 4.0 ns, since it falls after the last load edge and rises
after the capture edge. Two test rules shape the constraints:

- The tester holds ``core_rst_n`` and ``reg_rst_n`` high, so the mode holds them by case analysis. No
  asynchronous reset pin switches, and the mode has no recovery or removal check.
- The tester pulses one clock per capture procedure. A path between the domains starts at a flop that
  keeps its loaded value through the capture edge, so the constraints bound it by one test cycle with
  ``set_max_delay -ignore_clock_latency`` and check no hold across the clocks.

Both clocks in one capture
--------------------------

The second rule was decided by timing the 1.1 layout with both clocks pulsed together: the capture
constraints without their bounds between the clocks, read onto the final DEF and SPEF in OpenSTA, one
corner a session (our own script, not the sign-off command). Paths inside each domain and from
``core_clk`` to ``reg_clk`` meet hold. The paths from the register bridge's request side to the core
side do not, because the ``reg_clk`` tree is short and the ``core_clk`` tree long:

.. list-table::
   :header-rows: 1

   * - corner
     - ``reg_clk`` insertion
     - ``core_clk`` insertion
     - hold misses ``reg_clk`` to ``core_clk``
     - worst
   * - FF
     - 51 to 63 ps
     - 136 to 190 ps
     - 460 endpoints
     - -76.5 ps
   * - SS
     - 96 to 116 ps
     - 243 to 347 ps
     - 363 endpoints
     - -126.7 ps

::

  Startpoint: u_regs.hold_wdata[7]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by reg_clk)
  Endpoint: u_regs.discard_valid_q$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     53.0   53.0   clock network delay (propagated)
                    129.2   data arrival time
    175.6  175.6   clock network delay (propagated)
                    188.8   data required time
                    -59.6   slack (VIOLATED)

Fixing these would need hundreds of hold buffers on the register bridge's paths, which are bounded
crossings in use and never need them, and an ECO of the frozen layout. Pulsing one clock per capture
costs only that the two domains are captured in separate patterns, and the ``reg_clk`` domain holds 82
flops. It tests the crossing logic as well, because its sources take their values from the load. So
the rule is the fix, and the specification, the integration notes and the constraints carry it.

The same run with the reset pins left free, as inputs that pattern generation could control, missed
removal at the reset synchronizers by up to 194 ps and hold into the units' reset stage by up to 157 ps
at FF, since the pins' budgets count from the clock edge. The first rule avoids both: in scan mode the
synchronizers are bypassed and their flops are not read, and the reset stage flops are scan flops that
take their values from the load.

Sign-off of the capture mode
----------------------------

``signoff run --only lock,crossings,structure,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions`` on the 1.1 layout, with the capture mode added to its configuration and the
constraints of commit 5ee2158, passed every item in all three modes, the constraint audits included
(sdc 30 items, constrained 26, exceptions 3, clocks 24; the capture mode's audit alone took an hour).
The same run of ``signoff/zfsq_eco2.toml`` on the release 1.2 layout (commit 65b1c87, without the
audit checks) gave the same capture paths to the picosecond. The worst paths of the capture mode:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
     - path
   * - setup
     - +4,460 ps
     - +4,946 ps
     - +5,220 ps
     - ``scan_en`` to the scan enable of ``u_spill`` flops, at the end of its 4.0 ns budget
   * - hold
     - +19.4 ps
     - +12.0 ps
     - +9.1 ps
     - ``u_refill.pending[66]`` to the scan input of ``pending[96]``, the same path as in ``func``
   * - hold of ``scan_en``
     - +23.9 ps
     - +13.0 ps
     - +5.2 ps
     - ``scan_en`` to the scan enable of ``u_regs.hold_addr[9]``, on the short ``reg_clk`` tree

::

  Startpoint: scan_en (input port clocked by reg_clk)
  Endpoint: u_regs.hold_addr[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by reg_clk)
                    0.0516 ^ u_regs.hold_wdata[1]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
                    0.0000    0.0516 v input external delay
     2    8.1489    0.0153    0.0181    0.0715 v rebuffer1/Y (BUFx5_ASAP7_75t_R)
                    0.0181    0.0032    0.0747 v u_regs.hold_addr[9]$_DFFE_PP_/SE (SDFHx4_ASAP7_75t_SL)
                                        0.0695   data required time
                                        0.0052   slack (MET)

``scan_en`` had never been timed before, since ``func`` and ``shift`` hold it constant. Its hold at the
``reg_clk`` flops is the one new path that comes close, and it passes by 5.2 ps at FF with the input's
minimum of 0 ps at the mean clock arrival. Setup in capture has about 4.5 ns to spare everywhere. The
clock gates' enables, the macros' pins and the port budgets meet their checks as in ``func``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - modes signed off
     - ``func``, ``shift``
     - ``func``, ``shift``, ``capture``
   * - capture setup, worst at SS
     - not timed
     - +4,460 ps
   * - capture hold, worst at FF
     - not timed
     - +5.2 ps (``scan_en``), +9.1 ps between flops
   * - capture hold with both clocks pulsed together, FF
     - not timed
     - -76.5 ps at 460 endpoints, ruled out by the one-clock rule
   * - functional and shift margins
     - +33.8 ps setup SS, +9.1 ps hold FF, +66.0 ps shift
     - +33.9 ps, +9.1 ps, +66.2 ps on the layout of the functional ECO (runs/eco2.rst)
   * - hand-off
     - func and shift constraints, functional models
     - adds ``capture.sdc``, capture models at SS, TT and FF, the chain description

No capture path missed, so the capture mode needed no ECO of its own.

Whole sign-off
--------------

The first whole ``make signoff`` of this release, from a clean checkout of 2c2aec3, ran the sign-offs
of releases 1.0, 1.1 and 1.2 side by side after building every layout and hand-off. A few minutes into
them the machine ran out of memory and all three sign-off processes were killed, so that run failed.
The recipe was changed (6134cff) to run release 1.2's sign-off alone, with seven cores, and to check
instead that the rebuilt layouts of releases 1.0 and 1.1 have the DEF of their releases. The second
whole run, from a clean checkout of 6134cff, ran as committed with no step started by hand, and took
143 minutes:

::

  SIGNOFF PASS zfsq_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
  PASS  slack        60 of 60 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  clocks       24 of 24 items passed
  PASS  sdc          30 of 30 items passed
  PASS  faults       6 of 6 items passed

Its capture figures are those of the partial runs above: setup +4,460 ps at SS, +4,945 ps at TT and
+5,207 ps at FF, hold +19.4, +12.1 and +5.2 ps. Its functional and shift figures are in runs/eco2.rst.
The full log is in runs/excerpts/signoff_eco2.txt. The own checks passed on all three layouts: the
released-layout check, the floorplan check, the scan shift simulation through all 16 chains of each
final netlist, the four-state reset simulation of each RTL, the clock reports, the cell checks and the
utilization script (59.95%, 59.97% and 59.97%).

Release run
-----------

From the clean checkout of the whole run, brought to b39a666 (which adds the recorded figures, the
documents and a mend of how the recipe calls its released-layout check, and changes no input of a
layout), ``signoff run signoff/zfsq_eco2.toml --release -j 7`` ran alone and took 102 minutes:

::

  SIGNOFF PASS zfsq_eco2: 31 passed; not applicable: antenna, rebuilt, levels
  PASS  faults       7 of 7 items passed
  PASS  record       19 of 19 items passed

Its figures line equals the whole run's. The full list is in runs/excerpts/release_eco2.txt. Release
1.2 is commit b39a666.

What was not checked
--------------------

No pattern generation or fault simulation was run, so test coverage is not measured. The logic around
the SRAM macros that scan cannot reach is counted structurally by ``scripts/sram_shadow.py`` (integration
notes, section Scan test), and its counts are bounds, not a fault count. The chain description was
checked by its own trace, which fails on a broken, doubly used or mixed-clock chain (seen on netlists
damaged by ``tests/faults/scan_chain_damage.py``), and it matches the scan shift simulation's trace, but
no pattern tool has read it. No simulation of a capture procedure was run. The capture-mode timing
models were read back and meet the capture budgets at SS, TT and FF in the hand-off's report.
