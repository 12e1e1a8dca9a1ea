// Shift test of the stitched netlist: every chain, bit by bit
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int ALTERNATING = 64;
  localparam int WALKING = 136;
  localparam int RANDOM = 256;
  localparam int PATTERN = ALTERNATING + 2 * WALKING + RANDOM;
  localparam int EDGES = LONGEST_CHAIN + PATTERN;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Both clocks run at 10 ns in shift, in phase here because no chain crosses them.
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

  zfsq dut (
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (1'b1),
    .reg_rst_n    (1'b1),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (1'b0),
    .in_ready     (),
    .in_data      ('0),
    .in_be        ('0),
    .in_hdr       ('0),
    .eg_valid     (),
    .eg_data      (),
    .eg_be        (),
    .eg_hdr       (),
    .eg_credit    (1'b0),
    .axi_awvalid  (),
    .axi_awready  (1'b0),
    .axi_awid     (),
    .axi_awaddr   (),
    .axi_awlen    (),
    .axi_awsize   (),
    .axi_awburst  (),
    .axi_awlock   (),
    .axi_awcache  (),
    .axi_awprot   (),
    .axi_awqos    (),
    .axi_awregion (),
    .axi_wvalid   (),
    .axi_wready   (1'b0),
    .axi_wdata    (),
    .axi_wstrb    (),
    .axi_wlast    (),
    .axi_bvalid   (1'b0),
    .axi_bready   (),
    .axi_bid      ('0),
    .axi_bresp    ('0),
    .axi_arvalid  (),
    .axi_arready  (1'b0),
    .axi_arid     (),
    .axi_araddr   (),
    .axi_arlen    (),
    .axi_arsize   (),
    .axi_arburst  (),
    .axi_arlock   (),
    .axi_arcache  (),
    .axi_arprot   (),
    .axi_arqos    (),
    .axi_arregion (),
    .axi_rvalid   (1'b0),
    .axi_rready   (),
    .axi_rid      ('0),
    .axi_rdata    ('0),
    .axi_rresp    ('0),
    .axi_rlast    (1'b0),
    .ats_valid    (1'b0),
    .ats_ready    (),
    .ats_event    ('0),
    .csr_req      (1'b0),
    .csr_write    (1'b0),
    .csr_addr     ('0),
    .csr_wdata    ('0),
    .csr_ack      (),
    .csr_rdata    ()
  );

  // Bits shifted into a chain: alternating, a walking one, a walking zero, then a 16-bit LFSR
  // seeded by the chain number, which runs on past the pattern to flush the longest chain.
  // The walking bits stand at growing distances (1, 2, 3, ...), so that an offset of any length shows.
  function automatic bit walking_bit(int k);
    int spacing = 1;
    while (k >= spacing) begin
      k -= spacing;
      spacing++;
    end
    return k == spacing - 1;
  endfunction

  bit shift_in [CHAINS][EDGES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int failed;
    int source;
    logic expected;
    logic [15:0] lfsr;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h0101);
      for (int k = 0; k < EDGES; k++) begin
        if (k < ALTERNATING) begin
          shift_in[chain][k] = bit'((k + chain) % 2);
        end else if (k < ALTERNATING + WALKING) begin
          shift_in[chain][k] = walking_bit(k - ALTERNATING);
        end else if (k < ALTERNATING + 2 * WALKING) begin
          shift_in[chain][k] = !walking_bit(k - ALTERNATING - WALKING);
        end else begin
          shift_in[chain][k] = lfsr[0];
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
      end
      first_mismatch[chain] = -1;
    end

    // The value for edge k is driven at the falling edge before it, and the output after edge k
    // is sampled at the falling edge after it. After edge k a chain of n flops shows bit k - n.
    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      @(negedge core_clk);
      if (edge_count > 1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          source = edge_count - 1 - CHAIN_LENGTH[chain];
          if (source < 0) continue;
          expected = shift_in[chain][source] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edge_count - 1;
              $display("chain %0d: after edge %0d scan_out is %b, expected %b (bit %0d shifted in)",
                       chain, edge_count - 1, scan_out[chain], expected, source);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = shift_in[chain][edge_count - 1];
    end
    @(negedge core_clk);

    // results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %4d flops  %s  %4d bits checked  %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < PATTERN) failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges", CHAINS, EDGES);
    end
    $finish;
  end

endmodule
