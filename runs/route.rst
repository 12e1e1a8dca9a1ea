Routing at the register-file pins
=================================

The first detailed routes of the current netlist ended with 451 to 617 router markers, nearly all
metal spacing, end-of-line and shorts on M4 at the pin columns of the order-map and queue-map register
files. The shorts stopped extraction, so the ECO stage refused the layout::

    Violations left: 212 Metal Spacing on M4, 131 Short on M4, 85 Lef58EolKeepOut on M4, ...
    [ERROR RCX-0577] 133 faults of the layout; no parasitics are kept.

The register files' pins are 24 nm wide columns at the macro's edge, 48 nm from its M4 supply stripes.
Where an M5 track crossed a pin column, the router dropped its via on the pin, and the via's M4
enclosure came within spacing of the stripes. We tried three placements of the pin columns against the
M5 tracks (which lie at 12 nm plus a multiple of 48 nm). With the columns on or near a track, upright
or mirrored, the faults stayed. With every column midway between two tracks (mirrored east edges on a
multiple of the pitch, upright origins half a pitch past one), the pins are reached on M4 from the
channel and detailed routing ends with 4 markers, all between abutting parking macros, which sign-off's
routing check does not count.

.. list-table::
   :header-rows: 1

   * - commit
     - pin columns
     - router markers
     - setup WNS (ps)
     - hold WNS (ps)
   * - 22b6a64
     - on the 0.108 um site grid
     - 585
     - not extracted
     - not extracted
   * - (trial)
     - upright origins 8 nm past a track
     - 451
     - not extracted
     - not extracted
   * - (trial)
     - upright origins on a multiple of the pitch
     - 617
     - not extracted
     - not extracted
   * - 57b0cb3
     - midway between tracks
     - 4
     - +34.3
     - +11.2

The figures of the last row are the layout tool's own, on extracted parasitics after the ECO stage
(8 threads: clock tree 40 s, route 40 s). Global routing had no congested place. Utilization after
the tree, repair and fill is 60%.
