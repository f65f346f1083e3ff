`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 9;   // scan_out[7:0] in clk_core, then ring_scan_out

  // The ring clock runs at another period than the core clock, so that a
  // chain that crosses from one domain into the other garbles its pattern.
  localparam real CORE_HALF = 20.0;
  localparam real RING_HALF = 22.0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [7:0] scan_in = '0;
  logic ring_scan_in = 1'b0;
  wire [7:0] scan_out;
  wire ring_scan_out;

`ifdef BBC8
  bbc8 dut (
`elsif BBC_TALL
  bbc_tall dut (
`else
  bbc dut (
`endif
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .smp_data        (32'd0),
    .smp_valid       (1'b0),
    .smp_tick        (1'b0),
    .smp_diode       (1'b0),
    .sb_data         (),
    .sb_valid        (),
    .sb_tick         (),
    .ring_din        (8'd0),
    .ring_din_start  (1'b0),
    .ring_dout       (),
    .ring_dout_start (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ring_scan_in    (ring_scan_in),
    .ring_scan_out   (ring_scan_out)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(RING_HALF) clk_ring = ~clk_ring;

  // SETTINGS
  int core_flops = -1;
  int ring_flops = -1;
  int limit;
  bit shifting = 1'b0;
  int lengths [CHAINS];
  bit done [CHAINS];
  int errors = 0;

  initial begin
    if (!$value$plusargs("core_flops=%d", core_flops) || !$value$plusargs("ring_flops=%d", ring_flops)) begin
      $error("scan: +core_flops and +ring_flops are required");
      $finish;
    end
    limit = core_flops + ring_flops + 16;
  end

  // RESET
  // In test mode both synchronized resets follow their pins.
  initial begin
    repeat (4) @(posedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    shifting = 1'b1;
  end

  // CHAINS
  // A single one measures the length L, then random bits, more than L of
  // them, must come out exactly L shift edges after they went in.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = (chain < 8) ? clk_core : clk_ring;
    wire out = (chain < 8) ? scan_out[chain] : ring_scan_out;
    bit pattern [$];

    task automatic drive(int edges);
      bit value = (edges < pattern.size()) ? pattern[edges] : 1'b0;
      if (chain < 8)
        scan_in[chain] = value;
      else
        ring_scan_in = value;
    endtask

    initial begin
      int edges;
      int length;
      edges = 0;
      length = 0;
      wait (shifting);
      @(negedge clock);
      pattern.push_back(1'b1);
      drive(0);

      // walking one
      while (length == 0 && edges <= limit) begin
        @(negedge clock);
        edges++;
        if (out === 1'b1)
          length = edges;
        else
          pattern.push_back(1'b0);
        drive(edges);
      end

      if (length == 0) begin
        $error("scan: chain %0d gave no walking one within %0d edges", chain, limit);
        errors++;
      end
      else begin
        // random pattern
        repeat (length + 64)
          pattern.push_back(1'($urandom));
        drive(edges);
        while (edges - length < pattern.size() - 1) begin
          @(negedge clock);
          edges++;
          if (out !== pattern[edges - length]) begin
            $error("scan: chain %0d edge %0d gave %b, expected %b", chain, edges, out, pattern[edges - length]);
            errors++;
            break;
          end
          drive(edges);
        end
      end
      lengths[chain] = length;
      done[chain] = 1'b1;
    end
  end

  // VERDICT
  initial begin
    int core_total;
    wait (shifting);
    foreach (done[chain])
      wait (done[chain]);
    core_total = 0;
    for (int chain = 0; chain < 8; chain++) begin
      $display("scan: chain %0d length %0d", chain, lengths[chain]);
      core_total += lengths[chain];
    end
    $display("scan: ring chain length %0d", lengths[8]);
    if (core_total != core_flops) begin
      $error("scan: clk_core chains hold %0d flops, the netlist has %0d", core_total, core_flops);
      errors++;
    end
    if (lengths[8] != ring_flops) begin
      $error("scan: clk_ring chain holds %0d flops, the netlist has %0d", lengths[8], ring_flops);
      errors++;
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
