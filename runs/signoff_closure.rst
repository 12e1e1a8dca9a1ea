Whole sign-off of the frozen outline
====================================

``make signoff`` from a clean clone of commit 595cee1, with an empty build folder, rebuilt the kit,
synthesis, the layout to GDS and the hand-off views in 17 minutes (8 threads for the router), then ran
the sign-off command with ``--record`` (4 threads, 89 minutes) and the own checks (8 minutes). The
verdict is ``SIGNOFF PASS``: 29 checks passed, and frozen, antenna, rebuilt, levels and record had
nothing to judge. The own checks all passed. The excerpt is in excerpts/signoff_closure.txt and the
figures in signoff.csv::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       6 of 6 items passed
    figures: bench_live_gbps=281.63 bench_refill_gbytes_per_s=3.999 ... setup_slack_ns=0.033673 hold_slack_ns=0.009035
    SIGNOFF PASS zfsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (d898fdf)
     - this run (595cee1)
   * - setup slack, func SS / TT / FF (ps)
     - +42.5 / +155 / +209
     - +33.7 / +146.0 / +200.8
   * - hold slack, func FF (ps)
     - +10.8
     - +9.0
   * - setup slack, shift SS (ps)
     - +156.3
     - +66.0
   * - static IR drop, VDD
     - 2.85% (19.96 mV)
     - 1.83% (12.8 mV, at the order map u_merge.u_order_map1)
   * - power, workload at TT (mW)
     - 183.0
     - 182.8
   * - SLVT share of logic cells
     - 6.4%
     - 5.2%
   * - die, core (um2)
     - 54,103, 52,072
     - 53,944, 51,916
   * - utilization, final (cells, taps, macros)
     - 59.7%
     - 59.95%
   * - clock skew, insertion delay, clock-pin slew at TT (ps)
     - 56.6, 297, 23.4
     - 33.7, 303, 22.4 (port registers within 16.8 of their mean, limit 45.5)
   * - router markers, DRC beyond the stock classes
     - 4, 0
     - 0, 0
   * - coverage (lines, branches), mutants (all, control)
     - 99.0%, 98.7%; 26 of 30, 16 of 20
     - 99.6%, 99.2%; 29 of 30, 16 of 20
   * - refill rate (GB/s)
     - 2.793 over the whole drain
     - 3.999 over the refill window

The setup and hold margins of the first pass were given away for the SLVT share and the IR drop, as
the closure record explains. The worst setup path runs from the refill window's stream registers to
its unfetched-record counter. The shift setup figure is a path from the register bridge's held address
to the core's read data, which the crossing bound of one core_clk cycle times in shift as well; it
passes with 66 ps.

Own checks of the run: the clock report (macros 9.1 to 38.9 ps ahead of the mean register arrival at
SS and 7.8 to 19.6 ps at FF, window 0 to 50), the cell check of the final netlist (0 banned, SLVT 5.2%),
the floorplan check of the placed layout (utilization 57.9%), the scan shift simulation through all 16
chains, the four-state reset simulation and the utilization script (59.95%). The hand-off was built and
read back in the same run, and every interface of the timing models met its budget at SS, TT and FF.

Not judged: antennas (the kit has no antenna rules), the inside of the SRAM macros (black boxes at
their LEF pins in DRC and LVS, typical-only timing and power), and the DRC deck ran on 116 of the die's
580 windows, as sign-off samples them. The 81,949 markers of the 15 rules that stock blocks also break
are not judged.
