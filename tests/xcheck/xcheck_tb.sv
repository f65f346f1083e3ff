`timescale 1ns/1ps

module xcheck_tb #(
  parameter int CHANNELS = 6
);

  localparam real CORE_PERIOD = 7.142;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_LENGTH = 160.0;   // minimum length of both resets
  localparam int ACTED_EDGES = 2;         // edges from assertion to checked outputs
  localparam int CORE_CYCLES = 800;       // checked core cycles after the release
  localparam int TICK_WORD = 40;          // word that carries the first tick

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [31:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_tick = 1'b0;
  logic smp_diode = 1'b0;
  logic [7:0] ring_din = '0;
  logic ring_din_start = 1'b0;
  wire [4*CHANNELS-1:0] sb_data;
  wire sb_valid;
  wire sb_tick;
  wire [7:0] ring_dout;
  wire ring_dout_start;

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
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_tick        (smp_tick),
    .smp_diode       (smp_diode),
    .sb_data         (sb_data),
    .sb_valid        (sb_valid),
    .sb_tick         (sb_tick),
    .ring_din        (ring_din),
    .ring_din_start  (ring_din_start),
    .ring_dout       (ring_dout),
    .ring_dout_start (ring_dout_start),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (),
    .ring_scan_in    (1'b0),
    .ring_scan_out   ()
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // RESETS
  // Both pins fall together between clock edges and rise exactly the
  // minimum length later.
  bit asserted = 1'b0;
  bit released = 1'b0;
  bit finished = 1'b0;
  int errors = 0;

  initial begin
    #(3 * RING_PERIOD + 3.3);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    asserted = 1'b1;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released = 1'b1;
  end

  // SAMPLER TRAFFIC
  // One word every fourth cycle from the release on, with a tick on one
  // word once the core is ready, so that the core frames and the engine
  // runs within the checked window.
  initial begin
    int word;
    wait (released);
    word = 0;
    forever begin
      @(negedge clk_core);
      smp_valid = 1'b0;
      smp_tick = 1'b0;
      repeat (3) @(negedge clk_core);
      smp_valid = 1'b1;
      smp_data = $urandom;
      smp_diode = word[3];
      smp_tick = (word == TICK_WORD);
      word++;
    end
  end

  // RING TRAFFIC
  // Reads of the status register and of one threshold, sent to this node.
  task automatic send_read(byte address);
    byte packet [9];
    packet = '{8'h80, address, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (packet[index]) begin
      @(negedge clk_ring);
      ring_din = packet[index];
      ring_din_start = (index == 0);
    end
    @(negedge clk_ring);
    ring_din = '0;
    ring_din_start = 1'b0;
  endtask

  initial begin
    wait (released);
    repeat (4) @(negedge clk_ring);
    send_read(8'h64);
    repeat (12) @(negedge clk_ring);
    send_read(8'h20);
    repeat (20) @(negedge clk_ring);
    send_read(8'h64);
  end

  // CORE OUTPUTS
  initial begin
    wait (asserted);
    repeat (ACTED_EDGES) @(posedge clk_core);
    while (!finished) begin
      @(negedge clk_core);
      if ($isunknown({sb_valid, sb_tick, sb_data})) begin
        if (errors < 10)
          $error("xcheck: core outputs unknown at %0.3f ns: sb_valid %b sb_tick %b sb_data %h",
                 $realtime, sb_valid, sb_tick, sb_data);
        errors++;
      end
    end
  end

  // RING OUTPUTS
  initial begin
    wait (asserted);
    repeat (ACTED_EDGES) @(posedge clk_ring);
    while (!finished) begin
      @(negedge clk_ring);
      if ($isunknown({ring_dout_start, ring_dout})) begin
        if (errors < 10)
          $error("xcheck: ring outputs unknown at %0.3f ns: ring_dout_start %b ring_dout %h",
                 $realtime, ring_dout_start, ring_dout);
        errors++;
      end
    end
  end

  // VERDICT
  int strobes = 0;
  always @(posedge clk_core)
    if (sb_data !== '0 || sb_tick === 1'b1)
      strobes++;

  initial begin
    wait (released);
    repeat (CORE_CYCLES) @(posedge clk_core);
    finished = 1'b1;
    @(negedge clk_ring);
    $display("xcheck: %0d core cycles after the release, %0d cycles with a nonzero word", CORE_CYCLES, strobes);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d unknown samples)", errors);
    $finish;
  end

endmodule
