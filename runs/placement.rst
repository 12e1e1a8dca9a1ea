Placement on the designed floorplan
===================================

The full RTL (REFILL_TAGS = 16) placed on the 56% floorplan at 1.5:1, with scan flops swapped in,
clock gates in place, and timing at the slow corner with 5% OCV (10% on the macros) and 27 ps of setup
uncertainty, at ideal clocks (``make place``, 4 threads, about one minute from synthesis).

.. list-table::
   :header-rows: 1

   * - commit
     - core (um)
     - utilization
     - cells
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
   * - 22b6a64
     - 279.5 x 186.3
     - 57.7%
     - 100,804 with taps
     - +20.6
     - 0
     - -8.4 (before the tree)
     - none (trial route, 20% usage)

The first placement of the trial netlist missed setup by 8.8 ps on three endpoints, all on the ripple
carry of a 32-bit register counter, and on the path from the synchronized reset to ``in_ready``. Setup
repair after design repair in the placement stage closed both (+47.7 ps on that netlist, for 0.1% more
area). The worst endpoints are now the counters and the refill engine's window logic; the merge's
sequence loop keeps more than 60 ps.

The landing pair's pin channel was widened from 16 to 24 um, because the pair brings 1,042 pins into the
channel, about as many as the vertical tracks of 16 um hold. The trial route's share of the die over
detailed-routing capacity fell from 6.4 to 5.8%. The congestion map still shows warm spots in the band
between parking and the merge, around the order-map pair, and in the north landing channel.

The floorplan check (outline, utilization, macro pairs and keep-outs, taps, pin edges and layers,
supply pins, scan chains) passes on this placement, and the placed netlist is proven equal to the RTL
with the chains held in functional mode.
