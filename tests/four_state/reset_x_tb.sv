// Four-state reset check of zfsq: no unknown control output once the resets have acted
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int SWEEP_CYCLES = 136;
  localparam int TAIL_CYCLES = 64;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  logic         in_ready;
  logic         eg_valid;
  logic [255:0] eg_data;
  logic [31:0]  eg_be;
  logic [95:0]  eg_hdr;
  logic         axi_awvalid;
  logic [4:0]   axi_awid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic [3:0]   axi_awregion;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [4:0]   axi_arid;
  logic [63:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic [3:0]   axi_arregion;
  logic         axi_rready;
  logic         ats_ready;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [15:0]  scan_out;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;

  // Every input is held at its idle level, so only the start state can leave an output unknown.
  zfsq dut (
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .reg_rst_n    (reg_rst_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      ('0),
    .in_be        ('0),
    .in_hdr       ('0),
    .eg_valid     (eg_valid),
    .eg_data      (eg_data),
    .eg_be        (eg_be),
    .eg_hdr       (eg_hdr),
    .eg_credit    (1'b0),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (1'b0),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awlock   (axi_awlock),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_awqos    (axi_awqos),
    .axi_awregion (axi_awregion),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (1'b0),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (1'b0),
    .axi_bready   (axi_bready),
    .axi_bid      ('0),
    .axi_bresp    ('0),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (1'b0),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arlock   (axi_arlock),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_arqos    (axi_arqos),
    .axi_arregion (axi_arregion),
    .axi_rvalid   (1'b0),
    .axi_rready   (axi_rready),
    .axi_rid      ('0),
    .axi_rdata    ('0),
    .axi_rresp    ('0),
    .axi_rlast    (1'b0),
    .ats_valid    (1'b0),
    .ats_ready    (ats_ready),
    .ats_event    ('0),
    .csr_req      (1'b0),
    .csr_write    (1'b0),
    .csr_addr     ('0),
    .csr_wdata    ('0),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata)
  );

  // output checks
  int unknowns;
  int unknown_cycles [string];
  bit checking;

  task automatic expect_known(string name, logic [255:0] value, bit valid, string when);
    if (valid && $isunknown(value)) begin
      unknowns++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        $display("unknown %s: %0d bits X or Z %s, first at %0.3f ns", name, $countbits(value, 1'bx, 1'bz), when,
                 $realtime);
      end
      unknown_cycles[name]++;
    end
  endtask

  task automatic check_outputs(string when);
    expect_known("in_ready", in_ready, 1, when);
    expect_known("eg_valid", eg_valid, 1, when);
    expect_known("ats_ready", ats_ready, 1, when);
    expect_known("csr_ack", csr_ack, 1, when);
    expect_known("axi_awvalid", axi_awvalid, 1, when);
    expect_known("axi_wvalid", axi_wvalid, 1, when);
    expect_known("axi_bready", axi_bready, 1, when);
    expect_known("axi_arvalid", axi_arvalid, 1, when);
    expect_known("axi_rready", axi_rready, 1, when);
    expect_known("axi_wlast", axi_wlast, 1, when);
    expect_known("axi_awlock", axi_awlock, 1, when);
    expect_known("axi_arlock", axi_arlock, 1, when);
    expect_known("scan_out", scan_out, 1, when);

    // data only with its valid
    expect_known("eg_data", eg_data, eg_valid, when);
    expect_known("eg_be", eg_be, eg_valid, when);
    expect_known("eg_hdr", eg_hdr, eg_valid, when);
    expect_known("axi_aw*", {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot,
                             axi_awqos, axi_awregion}, axi_awvalid, when);
    expect_known("axi_wdata", axi_wdata, axi_wvalid, when);
    expect_known("axi_wstrb", axi_wstrb, axi_wvalid, when);
    expect_known("axi_ar*", {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot,
                             axi_arqos, axi_arregion}, axi_arvalid, when);
    expect_known("csr_rdata", csr_rdata, csr_ack, when);
  endtask

  // Outputs are sampled midway between core_clk edges from the end of the core reset on.
  always @(negedge core_clk) if (checking) check_outputs("after reset");

  initial begin
    int faults;

    // Both resets go low at time 0, before any edge, and each is held for its minimum.
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        check_outputs("at the end of core_rst_n");
        core_rst_n = 1'b1;
        checking = 1'b1;
        $display("reset: core_rst_n released after %0d core_clk cycles, at %0.3f ns", RESET_CYCLES, $realtime);
        repeat (SWEEP_CYCLES) @(negedge core_clk);
        check_outputs("after the map sweep");
        $display("sweep: %0d cycles after core_rst_n, in_ready %b, ats_ready %b, %0d unknown outputs so far",
                 SWEEP_CYCLES, in_ready, ats_ready, unknowns);
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        check_outputs("at the end of reg_rst_n");
        reg_rst_n = 1'b1;
        $display("reset: reg_rst_n released after %0d reg_clk cycles, at %0.3f ns", RESET_CYCLES, $realtime);
      end
    join
    repeat (TAIL_CYCLES) @(negedge core_clk);

    // The ready outputs must have risen, or the run never got out of reset.
    faults = unknowns;
    if (in_ready !== 1'b1 || ats_ready !== 1'b1) begin
      faults++;
      $display("sweep: in_ready %b and ats_ready %b %0d cycles after the sweep, both should be 1",
               in_ready, ats_ready, TAIL_CYCLES);
    end
    foreach (unknown_cycles[name]) $display("unknown %s in %0d samples", name, unknown_cycles[name]);
    if (faults != 0) begin
      $display("X CHECK FAIL: %0d unknown output samples after reset%s", unknowns, faults > unknowns ? ", ready low" : "");
      $error("four-state reset check failed");
    end else begin
      $display("X CHECK PASS: every output known after reset, through the sweep and %0d cycles beyond", TAIL_CYCLES);
    end
    $finish;
  end

endmodule
