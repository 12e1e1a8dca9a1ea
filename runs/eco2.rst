Release 1.2: functional ECO for a fault at the end of a drain turn
==================================================================

Release 1.2 adds a fault timing sweep to ``landing_drop``, so that the testbench catches the last
survivor of the 1.1 mutant draw (a victim at window entry 7 read as entry 15 in ``victim_now``). The
sweep sends a fault to the draining stream in each cycle of a drain turn, with eight streams in the
window, and it found a fault in the refill engine that releases 1.0 and 1.1 both have.

The fault
---------

When a drain turn ends, the refill engine waits in its settle state until the stream's pops are done,
and then queues the stream again, at the tail of the window (rotation) or back on the drain queue
(requeue). A fault on that stream in the settle state clears its queued flag and marks its window entry
as leaving, but the end of the turn then set the flag again. After a rotation the stream left the
window still marked queued, so its next resume was refused and its backlog never left egress. After a
requeue the faulted stream was drained again before its resume. On the 1.1 RTL the sweep shows the
first case at offsets 121 to 134 of 153, with 13 beats of stream 180 stuck:

::

  fault timing: fault 121 cycles after egress ran, 13 beats of stream 180 still inside 2500 cycles after its resume was accepted

The second case needs a resumed stream waiting outside a full window, which no run builds. It was
seen only in a scratch run with a ninth stream.

``eco/eco2_rtl.patch`` changes two lines of the refill engine: the turn's end queues the stream again
only if its window entry is not leaving. The stream then drains only after its next resume, as the
specification's landing-slot section now says. ``eco/eco2_tb.patch`` adds the sweep, which the
specification's testbench section describes. With both patches every run passes, and the draw catches
29 of 30 and 16 of 20 mutants. Mutant 30 fails the sweep with 9 offsets that read a record again
without need, against 5 drops in the case without a fault.

ECO flow
--------

``make eco2`` runs release 1.1's ECO stages again, from the final database of release 1.1, with the
copy that carries both releases' patches:

1. The copy is synthesized with the 1.0 script (83,451 cells before scan).
2. The scan plan of the 1.1 layout and the target netlist are made as for release 1.1.
3. The layout takes on the target netlist. Of 61,479 inputs of registers, macros and ports none gets
   another signal. The netlist change brings 4 gates and 5 inverters, and 179 pins of cells that stay
   move to other nets.
4. The new cells are legalized into room that nearby filler cells give up, and their 16 nets are routed
   again with no router violation.
5. The repair on extracted parasitics. The netlist change put a single INVx1 on the enable of the
   256-bit queued and pending sets, whose slew of 1.2 ns cost -1,107.8 ps of setup at SS on the flow's
   extraction. The repair buffered and resized that net and added hold buffers where the faster net
   then raced, to +27.2 ps setup and +9.3 ps hold on the flow's extraction, as in release 1.1 (+27.1).

Netlist difference
------------------

Counted by the sign-off frozen check against the 1.1 final layout and listed by
``scripts/eco_changes.py`` (``make eco2-picture``, picture in ``runs/eco2.png`` with the changed cells
marked).

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - what
   * - added
     - 37
     - 9 by the netlist change, 4 slew buffers and 24 hold buffers of the repair
   * - removed
     - 0
     -
   * - resized or threshold changed
     - 12
     - cells on the paths that the change slowed, in the repair
   * - moved
     - 5
     - by the repair's legalizer, a few sites along their rows; listed under the frozen table's
       ``except``
   * - nets rerouted
     - 190
     - the nets of the new, changed and moved cells, and neighbours that the router moved

The bounds in ``signoff/zfsq_eco2.toml`` are the counts of this build with 15% over: at most 43 cells
added, 6 moved and 219 nets rerouted. The flow repeats exactly, so a rebuild that changes more than
this one fails the goals. The outline, pins, macros, scan chains and clock tree stay as in release 1.1,
and the equivalence check proves the ECO netlist equal to the synthesized release 1.2 copy.

Margins
-------

Release 1.1 figures are those of its whole sign-off (runs/eco1.rst). Release 1.2 figures are from
``signoff run signoff/zfsq_eco2.toml --only ...`` on the layout of commit 65b1c87, and the whole
sign-off gives the same layout (runs/capture.rst, section Whole sign-off).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS
     - +33.8 ps
     - +33.9 ps
   * - hold at FF
     - +9.1 ps
     - +9.1 ps
   * - scan shift setup at SS
     - +66.0 ps
     - +66.2 ps
   * - utilization
     - 59.97%
     - 59.97%
   * - mutants caught (all, control)
     - 28 of 30, 16 of 20
     - 29 of 30, 16 of 20

None of the functional or shift margins of release 1.1 gives ground.
