Release 1.3: three drain scheduler faults, a functional ECO on release 1.2
==========================================================================

Release 1.3 model-checks the refill engine's drain scheduler and stress-tests it against fault,
resume, read-failure and discard timing. The new Murphi model (``murphi/drain_scheduler.m``) found
three faults in the release 1.2 RTL, and release 1.3 mends them by a functional ECO on the final
layout of release 1.2.

The faults
----------

Each was first seen as a counterexample of the model with the rules of release 1.2. The
specification's Protocol models section gives the traces.

1. **A fault in the cycle of a window insert is lost.** The insert takes a stream from the pending
   set by its registered flag. A fault (or a read failure) of that stream in the same cycle clears
   its queued and pending flags, but it looks for the stream in the window as it was before the
   insert, so the new entry gets no leave mark. The stream then drains while it is faulted, and its
   next resume is refused while the entry is there.
2. **A descriptor read can return into a re-inserted entry.** The leave rule holds an entry while a
   descriptor read is out for the entry number that issued it. That number goes stale when the window
   shifts, so an entry can leave with its read out. If its stream is inserted again before the read
   returns, the return finds the new entry by stream and overwrites the cursor that its ring-list read
   gave, and the stream's records leave out of order.
3. **A discard of more than a turn of records hangs.** Once a discard at window entry 0 has sent
   ``DRAIN_TURN_GROUPS`` records while another stream waits, the walker's turn room is used up, but a
   discard's turn never ends, so nothing is fetched again and the refill engine waits for ever.

``eco/eco3_rtl.patch`` changes four lines of the refill engine. An insert of a stream that faults or
fails in the same cycle marks the new entry as leaving. A descriptor return updates only an entry that
waits for a descriptor, which an entry inserted again does not. A discard at entry 0 is never held to
a turn's room. The entry number of a descriptor read stays in the leave rule, where it can only delay
another entry's leave by the read's few cycles, so its three registers and their scan flops stay.

Netlist change and the ECO's bounds
-----------------------------------

The bounds on the frozen figures are derived here from the netlist change, counted before the ECO
was built. ``make eco3-netlist-change`` synthesizes the patched copy with the 1.0 script, makes the
target netlist with the scan structure of release 1.2 (as for releases 1.1 and 1.2), and has a copy
of the release 1.2 database take on that netlist, with no placement, routing or repair, and nothing
written (``flow/eco_count.tcl``):

::

  netlist change: 94 cells added, 11 removed, 0 resized, 63 cells that stay with 78 pins on other nets, 246 nets touched

The 94 cells are 22 inverters, 2 tie cells and 70 gates. The 11 removed cells are listed by name
in the count and under the frozen table's ``except``. The repair allowance follows the two earlier
ECOs. In release 1.1 the repair added one cell for each cell of the netlist change (53 and 53),
resized 159 cells and moved 56 (0.35 a resized cell). In release 1.2 it added three a cell (28 for
9), all of them on the one slow enable net of the 256-bit queued and pending sets, which this change
does not touch. So the allowance is one repair cell added and one resized for each cell of the
netlist change, with moves at release 1.1's rate, and every added, resized or moved cell reroutes
the 2.65 nets that it did on average in release 1.1 (851 nets for 321 such cells).

.. list-table::
   :header-rows: 1

   * - figure
     - netlist change
     - repair allowance
     - bound
   * - ``cells_added``
     - 94
     - 94
     - 188
   * - ``cells_removed``
     - 11
     - 0, the repair removes no start cell
     - 11
   * - ``cells_moved``
     - 0, the legalizer moves only new cells
     - 0.35 x 94 resized = 33
     - 33
   * - ``nets_rerouted``
     - 246 touched
     - 2.65 x (94 + 94 + 33) = 586
     - 832

These are the bounds of the third build. Two earlier forms of the patch missed setup in their ECO
builds. In the first, the descriptor guard picked the wait flag of the entry that the return found
by stream, a multiplexer on the encoded entry number that put ten more levels on the path from the
descriptor read's stream to the window cursors: -166.3 ps at SS after the repair (207 cells added,
48 removed, 476 nets; bounds 414, 48, 73 and 1,766). In the second, with the guard written for each
entry, the discard's room was opened in the walker's own turn-room term, on the path from the
pending set through the walker to the record counters, which the layout of release 1.0 had
restructured for speed. The netlist change rebuilt that cone as synthesis writes it, 44 levels
deep, and the ECO ended at -175.6 ps after the repair (-542.7 ps before it; 215 cells added, 72
removed, 612 nets; bounds 430, 72, 75 and 1,950). The discard now stops its turn count instead, a
register off that path, and the count and bounds above were made again before the third build.

ECO flow
--------

``make eco3`` runs release 1.1's ECO stages again, from the final database of release 1.2, with the
copy that carries the patches of all three releases, and then a timing trim of its own:

1. The copy is synthesized with the 1.0 script (83,404 cells before scan, 14,458 flops).
2. The scan plan of the 1.2 layout and the target netlist are made as for releases 1.1 and 1.2.
3. The layout takes on the target netlist (94 cells placed, 11 removed, 213 nets routed again with
   no router violation). Setup at SS on the flow's extraction falls to -140.8 ps (-298.6 ps total),
   all of it on the refill window's record counter paths that pass through the changed cells.
4. The repair on extracted parasitics resizes 85 cells and adds three, to +26.9 ps setup and
   +9.3 ps hold on the flow's extraction (release 1.2: +27.2 ps). Its legalizer moves 9 cells of the
   start a few sites along their rows.
5. The trim (``flow/eco3_trim.tcl``) gives ``_127814_``, an OR5 on the slowest shift path from the
   register bridge, the LVT threshold in its footprint, and then tries the next drive of every cell
   on the 20 slowest paths and keeps none, since none gains 0.2 ps.

Netlist difference
------------------

Counted by the sign-off frozen check against the release 1.2 final layout (run ``eco3_frozen`` of the
layout before the trim; the trim changes one cell's threshold and six nets).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - cells added
     - 97
     - 188
   * - cells removed
     - 11
     - 11
   * - cells resized or threshold changed
     - 65
     - no bound
   * - cells moved
     - 9
     - 33
   * - nets rerouted
     - 454
     - 832

Timing at sign-off
------------------

From ``signoff run signoff/zfsq_eco3.toml --only slack,corners,parasitics,electrical`` on the trimmed
layout (run ``eco3_timing2``), against release 1.2's whole sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.3
   * - functional setup at SS
     - +33.896 ps
     - +33.667 ps
   * - functional hold at FF
     - +9.096 ps
     - +9.108 ps
   * - scan shift setup at SS
     - +66.209 ps
     - +69.148 ps
   * - scan capture setup at SS
     - +4.4599 ns
     - +4.459 ns
   * - scan capture hold at FF (``scan_en``)
     - +5.164 ps
     - +5.164 ps

Setup at SS gives 0.23 ps away, which the release 1.3 configuration fails as a goal (release 1.2's
+33.896 ps). The slowest paths are those of release 1.2, from ``window_stream[1]`` to the record
counters ``window_unfetched``, cell for cell and delay for delay. The difference is in the launching
clock. Three nets of the frozen clock tree that lead to those flops (``clkbuf_3_7_0``,
``clkbuf_5_38__f`` and ``clkbuf_leaf_669``) carry 0.058, 0.090 and 0.022 fF more, the coupling of
signal wires that the ECO routed near them, and the launch comes 0.2 ps later:

::

  release 1.2:  15  31.4128  0.0505  0.0649  0.2916 ^ clkbuf_5_38__f_core_clk/Y (BUFx12f_ASAP7_75t_R)
  release 1.3:  15  31.5029  0.0506  0.0650  0.2917 ^ clkbuf_5_38__f_core_clk/Y (BUFx12f_ASAP7_75t_R)

Three attempts did not win it back. The ECO's repair aims at 40 ps on the flow's extraction and ends
at +26.9 ps there, as release 1.2's did. The trim's search for a larger drive on the 20 slowest paths
on the flow's extraction keeps nothing. And every larger drive of the same threshold on the 124
cells of the six slowest paths of each group, and every smaller drive of the 57 side loads on the
nets of the five slowest, tried one at a time in a scratch session on the sign-off's own timing (its netlist, parasitics,
constraints and derates), lost between 0.04 and 17.8 ps or gained at most 0.006 ps. The paths are at
their best sizes and every cell on them is SLVT, so the loss can only be won in the clock tree's
wires, which the frozen table keeps. The miss stays in ``signoff/pending``.
