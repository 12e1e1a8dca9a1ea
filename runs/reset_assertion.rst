Reset assertion paths
=====================

The first routed layout was judged by sign-off's slack, electrical, routing, placement, grid and clock
checks (``--only``). Routing, placement, the grid and the clocks passed, with hold at +11 ps, but setup
failed on paths from ``core_rst_n``::

    fail output_setup/func/SS: -0.19251 ns, core_rst_n to axi_wvalid; 8 of 815 endpoints miss
    fail setup/func/SS: -0.16606 ns, core_rst_n to u_refill.pending[158]/D; 1506 of 30589 endpoints miss
    fail port_buffers: 78 ports meet logic with no buffer or pad between

Two causes. Synthesis had merged the reset synchronizer's scan bypass with the logic behind it, so the
raw reset reached about 14,000 flops' reset logic through gates that case analysis could not cut, all
within the one-cycle bound on the reset. And the reset's input delay counted from the registers' mean
clock arrival, 397 ps into the cycle after the tree, which left 57 ps for the assertion to reach the AXI
ready and valid gates.

Fixes: each unit now takes its reset from a register stage after the synchronizer, so only the port
gates and six stage flops see the synchronizer itself (the minimum reset of four cycles covers the extra
edge), and the reset input delays count from the clock edge. The clock-tree stage then met setup with
38 ps to spare and hold with 10 ps. The port buffers were added in the clock-tree stage.

.. list-table::
   :header-rows: 1

   * - stage
     - before: setup WNS (ps)
     - after: setup WNS (ps)
   * - clock tree
     - -152 (core_rst_n to axi_bready)
     - +37.9
   * - sign-off, routed
     - -192.5
     - not yet run on the new layout
