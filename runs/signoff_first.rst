First whole sign-off
====================

``make signoff`` from a clean clone of commit d898fdf (4 threads for sign-off, 8 for the router) rebuilt
the kit, synthesis, the layout to GDS and the hand-off views in about 11 minutes, and ran the sign-off
command in both modes in 59 minutes. The first attempt stopped at the hand-off copy, which tried to copy
the views' working folders. The Makefile was fixed in d898fdf and ``make signoff`` was run again in the
same clone, where every stage was already up to date.

Verdict: ``SIGNOFF FAIL``, 25 checks passed, 4 failed (rtl, structure, crossings, record). The lines::

    FAIL  structure    3 of 6 items passed
        fail constant_output: 111 constant outputs not listed ...: axi_araddr[0], ...
        fail unread_input: 29 unread inputs not listed ...: ats_event[10], ...
        fail drivers: 16 nets with drivers that can fight ...: scan_out[0], ...
    FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 5943 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to ...
    FAIL  rtl          5 of 6 items passed
        fail registers: 48 of 14443 registers' next states differ from the RTL: u_refill.tag_beat[0][0], ...
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=183.01 period_ns=0.909 setup_slack_ns=0.042508 hold_slack_ns=0.010828

Causes and fixes, all after this run:

- structure: the scan stitching disconnected each scan output from its tie cell but left the buffer that
  synthesis had put after the tie, driving a dead net of the port's name. The stitching now removes such
  buffers. The constant AXI outputs and the ignored inputs are listed with reasons in the configuration.
- crossings: the register port's synchronizers, held data and resets had no entries. Synthesis had also
  merged the reset synchronizers' scan bypass with the logic behind it, so the raw reset reached every
  flop through gates that case analysis could not cut. The synchronizers now keep their borders in
  synthesis, and the entries are written.
- rtl: at 16 tags the five-bit RID indexed 16-entry tag tables. An ID of 16 or more wrote a real tag in
  the netlist and nothing in the RTL. An R beat with an ID that is not a tag is now dropped, and the tables
  are indexed by the tag's own bits.
- record: runs/signoff.csv is written only by a whole run with ``--record``, which was not made.

On a layout rebuilt from the fixed commits, ``--only structure,crossings`` passed (7 of 7 and 9 of 9)
and ``--only rtl,equiv`` passed. No whole run has been made since, so the verdict above is the last one.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF (ps)
     - +42.5 / +155.1 / +208.8
   * - setup slack, shift SS (ps)
     - +156.3
   * - hold slack, FF / TT / SS (ps)
     - +10.8 / +15.9 / +23.1
   * - clock skew, insertion delay, clock-pin slew
     - 56.6 ps, 297 ps, 23.4 ps
   * - static IR drop
     - 2.85% (19.96 mV)
   * - power (workload)
     - 183.0 mW, of which 156.8 mW in the macros
   * - die, core
     - 54,103 um2, 52,072 um2
   * - utilization (cells, taps, macros)
     - 59.7%
   * - DRC, router markers
     - 0 beyond the stock classes (85,351 stock markers), 0
   * - SLVT share, banned cells
     - 6.4%, 0
