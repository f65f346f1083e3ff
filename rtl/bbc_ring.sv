// Register ring node and its side of the clock-domain crossings.
module bbc_ring #(
  parameter int CHANNELS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_din,
  input  logic        ring_din_start,
  output logic [7:0]  ring_dout,
  output logic        ring_dout_start,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [47:0] read_data,
  input  logic        core_running
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  localparam logic [7:0] STATUS_DONE    = 8'h01;
  localparam logic [7:0] STATUS_BUSY    = 8'h02;
  localparam logic [7:0] STATUS_UNKNOWN = 8'h03;

  // Addresses that answer, for a read or for a write
  function automatic logic known_address(input logic [7:0] address, input logic write);
    int a;
    a = int'(address);
    known_address = 1'b0;
    if (a < CHANNELS) begin
      known_address = 1'b1;
    end
    if (a >= 8 && a < 8 + CHANNELS) begin
      known_address = 1'b1;
    end
    if (a >= 16 && a < 16 + 2 * CHANNELS) begin
      known_address = 1'b1;
    end
    if (!write && a >= 32 && a < 32 + 2 * CHANNELS) begin
      known_address = 1'b1;
    end
    if (!write && a >= 64 && a < 64 + 4 * CHANNELS) begin
      known_address = 1'b1;
    end
    if (a >= 96 && a < 100) begin
      known_address = 1'b1;
    end
    if (!write && a == 100) begin
      known_address = 1'b1;
    end
  endfunction

  // CROSSINGS FROM CLK_CORE
  logic acknowledge_sync;
  logic running_sync;

  bbc_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  bbc_sync u_running_sync (
    .clk (clk),
    .d   (core_running),
    .q   (running_sync)
  );

  // FORWARDING DELAY
  logic [6:0][8:0] delay_line;  // {start, byte}, stage 0 first
  logic [3:0]      count;       // position of the byte in stage 0, 15 when idle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_line <= '0;
    end else begin
      delay_line <= {delay_line[5:0], {ring_din_start, ring_din}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd15;
    end else if (ring_din_start) begin
      count <= 4'd0;
    end else if (count != 4'd15) begin
      count <= count + 4'd1;
    end
  end

  // PACKET DECISION
  // Taken while byte 0 sits in stage 0 and byte 1 is at the input, so that a
  // read request leaves one cycle after the address has arrived.
  logic [1:0] operation;
  logic       decide;
  logic       for_node;
  logic       known_now;
  logic       handshake_idle;
  logic       begin_packet;

  assign operation      = delay_line[0][7:6];
  assign decide         = count == 4'd0 && !ring_din_start;
  assign for_node       = delay_line[0][5:0] == 6'd0 && (operation == OP_WRITE || operation == OP_READ);
  assign known_now      = known_address(ring_din, operation == OP_WRITE);
  assign handshake_idle = !request && !acknowledge_sync;
  assign begin_packet   = decide && for_node && known_now && handshake_idle && running_sync;

  // PACKET CONTEXT
  logic addressed;  // hop count 0 with a read or write
  logic read_op;
  logic known;
  logic claim;      // this packet owns the handshake
  logic fail;
  logic done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addressed <= 1'b0;
      read_op   <= 1'b0;
      known     <= 1'b0;
      claim     <= 1'b0;
      fail      <= 1'b0;
      done      <= 1'b0;
    end else if (ring_din_start) begin
      addressed <= 1'b0;
      read_op   <= 1'b0;
      known     <= 1'b0;
      claim     <= 1'b0;
      fail      <= 1'b0;
      done      <= 1'b0;
    end else if (decide) begin
      addressed <= for_node;
      read_op   <= operation == OP_READ;
      known     <= known_now;
      claim     <= begin_packet;
      fail      <= for_node && !(handshake_idle && running_sync);
    end else begin
      // A core reset seen at any time up to the status byte fails the packet,
      // which also covers a reset during the capture of the read word.
      if (addressed && !running_sync) begin
        fail <= 1'b1;
      end
      if (claim && read_op && count == 4'd8 && !done) begin
        fail <= 1'b1;
      end
      if (claim && request && acknowledge_sync) begin
        done <= 1'b1;
      end
    end
  end

  // HANDSHAKE TO CLK_CORE
  logic write_launch;

  assign write_launch = claim && !read_op && !fail && running_sync && count == 4'd6 && !ring_din_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (request) begin
      // Withdrawn at the status byte at the latest: a core reset too short
      // for the core-ready synchronizer leaves the core ignoring the request.
      if (acknowledge_sync || !running_sync || count == 4'd14) begin
        request <= 1'b0;
      end
    end else if ((begin_packet && operation == OP_READ) || write_launch) begin
      request <= 1'b1;
    end
  end

  // Held data has no reset, so that a ring reset never changes what the
  // core may be sampling.
  logic [47:0] read_word;

  always_ff @(posedge clk) begin
    if (begin_packet) begin
      request_address <= ring_din;
      request_write   <= operation == OP_WRITE;
    end
    for (int b = 0; b < 4; b++) begin
      if (claim && !read_op && count == 4'(b + 1)) begin
        request_data[8*b +: 8] <= ring_din;
      end
    end
    if (request && acknowledge_sync && !request_write) begin
      read_word <= read_data;
    end
  end

  // OUTPUT STAGE
  logic [8:0] tail;
  logic [7:0] status;
  logic [7:0] data_byte;
  logic [7:0] dout_next;

  assign tail = delay_line[6];

  always_comb begin
    if (fail) begin
      status = STATUS_BUSY;
    end else if (!known) begin
      status = STATUS_UNKNOWN;
    end else if (done) begin
      status = STATUS_DONE;
    end else begin
      status = STATUS_BUSY;
    end
  end

  always_comb begin
    data_byte = 8'h00;
    for (int b = 0; b < 6; b++) begin
      if (count[2:0] == 3'(b)) begin
        data_byte = read_word[8*b +: 8];
      end
    end
    if (fail || !done) begin
      data_byte = 8'h00;
    end
  end

  always_comb begin
    dout_next = tail[7:0];
    if (tail[8]) begin
      dout_next[5:0] = tail[5:0] - 6'd1;
    end else if (addressed && read_op && count >= 4'd8 && count <= 4'd13) begin
      dout_next = data_byte;
    end else if (addressed && count == 4'd14) begin
      dout_next = status;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_dout       <= 8'h00;
      ring_dout_start <= 1'b0;
    end else begin
      ring_dout       <= dout_next;
      ring_dout_start <= tail[8];
    end
  end

endmodule
