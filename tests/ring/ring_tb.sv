// Unit testbench of the ring node and the register file across asynchronous clocks.
`timescale 1ns / 1ps

module ring_tb;

  localparam int CHANNELS  = 8;
  localparam int SIDEBANDS = 2 * CHANNELS;
  localparam int SNAPSHOTS = 4 * CHANNELS;

  localparam logic [1:0] OP_NONE  = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  // CLOCKS
  // +core_period=F sets the clk_core period in ns (7.142 for bbc, 6.25 for
  // the 160 MHz grade); clk_ring stays at 40 ns.
  real core_period = 7.142;
  real base_period = 7.142;
  real core_offset = 0.0;
  real ring_period = 40.0;
  bit  slow_core   = 0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    base_period = core_period;
    void'($value$plusargs("core_offset=%f", core_offset));
    slow_core = $test$plusargs("slow_core");
    #(core_offset);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #(ring_period / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // DEVICE UNDER TEST
  logic       rst_core_pin_n = 1'b0;
  logic       rst_ring_pin_n = 1'b0;
  logic       test_mode      = 1'b0;
  logic [7:0] ring_din       = 8'h00;
  logic       ring_din_start = 1'b0;
  wire  [7:0] ring_dout;
  wire        ring_dout_start;

  wire        core_rst_n;
  wire        ring_rst_n;
  wire        request;
  wire        request_write;
  wire [7:0]  request_address;
  wire [31:0] request_data;
  wire        acknowledge;
  wire [47:0] read_data;
  wire        core_running;

  wire [32*CHANNELS-1:0] cfg_step;
  wire [CHANNELS-1:0]    cfg_step_write;
  wire [2*CHANNELS-1:0]  cfg_if_sel;
  wire [CHANNELS-1:0]    cfg_enable;
  wire [CHANNELS-1:0]    cfg_hold;
  wire [16*CHANNELS-1:0] cfg_target;

  logic [32*CHANNELS-1:0]  threshold;
  logic [192*CHANNELS-1:0] power;
  logic [3:0]              events = 4'b0000;
  logic                    ready  = 1'b0;
  logic                    framed = 1'b0;

  bbc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_pin_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  bbc_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_pin_n (rst_ring_pin_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  bbc_ring #(.CHANNELS(CHANNELS)) u_ring (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .ring_din        (ring_din),
    .ring_din_start  (ring_din_start),
    .ring_dout       (ring_dout),
    .ring_dout_start (ring_dout_start),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .core_running    (core_running)
  );

  bbc_regs #(.CHANNELS(CHANNELS)) u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .core_running     (core_running),
    .cfg_step         (cfg_step),
    .cfg_step_write   (cfg_step_write),
    .cfg_if_sel       (cfg_if_sel),
    .cfg_enable       (cfg_enable),
    .cfg_hold         (cfg_hold),
    .cfg_target       (cfg_target),
    .threshold        (threshold),
    .power            (power),
    .ev_missing       (events[0]),
    .ev_misplaced     (events[1]),
    .ev_tick_ignored  (events[2]),
    .ev_tick_offframe (events[3]),
    .ready            (ready),
    .framed           (framed)
  );

  // ERROR COUNT
  int errors = 0;
  int outcomes [string];

  function automatic void count_outcome(input string sweep, input logic [7:0] status);
    string key;
    key = $sformatf("%s status %02h", sweep, status);
    if (outcomes.exists(key)) outcomes[key]++;
    else outcomes[key] = 1;
  endfunction

  function automatic void fail_check(input string message);
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // REFERENCE REGISTERS
  logic [31:0] step_ref    [CHANNELS];
  logic [3:0]  control_ref [CHANNELS];
  logic [7:0]  target_ref  [SIDEBANDS];
  logic [15:0] counter_ref [4];
  int          step_writes [CHANNELS];
  int          step_pulses [CHANNELS];
  logic [31:0] pending_step [CHANNELS];
  bit          allow_change = 1'b0;
  int          epoch        = 0;

  function automatic void reset_reference();
    for (int c = 0; c < CHANNELS; c++) begin
      step_ref[c]    = 32'd0;
      control_ref[c] = {2'b01, 2'(c % 4)};
    end
    for (int s = 0; s < SIDEBANDS; s++) begin
      target_ref[s] = 8'd82;
    end
  endfunction

  function automatic logic [15:0] threshold_value(input int s);
    return 16'(16'h1357 * (s + 1) + 16'(epoch * 16'h0101));
  endfunction

  function automatic logic [47:0] power_value(input int p);
    return {8'(p + epoch), 8'(p * 7), 32'(32'h89ab_cdef ^ (p << 11)) + 32'(epoch)};
  endfunction

  task automatic apply_inputs();
    for (int s = 0; s < SIDEBANDS; s++) begin
      threshold[16*s +: 16] = threshold_value(s);
    end
    for (int p = 0; p < SNAPSHOTS; p++) begin
      power[48*p +: 48] = power_value(p);
    end
  endtask

  function automatic bit readable(input int a);
    return a < CHANNELS || (a >= 8 && a < 8 + CHANNELS) || (a >= 16 && a < 16 + SIDEBANDS) ||
           (a >= 32 && a < 32 + SIDEBANDS) || (a >= 64 && a < 64 + SNAPSHOTS) || (a >= 96 && a <= 100);
  endfunction

  function automatic bit writable(input int a);
    return a < CHANNELS || (a >= 8 && a < 8 + CHANNELS) || (a >= 16 && a < 16 + SIDEBANDS) ||
           (a >= 96 && a < 100);
  endfunction

  function automatic logic [47:0] expected_read(input int a);
    if (a < CHANNELS) return 48'(step_ref[a]);
    if (a >= 8 && a < 8 + CHANNELS) return 48'(control_ref[a-8]);
    if (a >= 16 && a < 16 + SIDEBANDS) return 48'(target_ref[a-16]);
    if (a >= 32 && a < 32 + SIDEBANDS) return 48'(threshold_value(a - 32));
    if (a >= 64 && a < 64 + SNAPSHOTS) return power_value(a - 64);
    if (a >= 96 && a < 100) return 48'(counter_ref[a-96]);
    if (a == 100) return 48'({4'(CHANNELS), 2'b00, framed, ready});
    return 48'd0;
  endfunction

  function automatic void write_reference(input int a, input logic [47:0] data);
    if (a < CHANNELS) step_ref[a] = data[31:0];
    if (a >= 8 && a < 8 + CHANNELS) control_ref[a-8] = data[3:0];
    if (a >= 16 && a < 16 + SIDEBANDS) target_ref[a-16] = data[7:0];
  endfunction

  // CONFIGURATION MONITOR
  // Any change of a configuration output outside a write packet or a core
  // reset is a spurious write.
  logic [32*CHANNELS-1:0] last_step;
  logic [2*CHANNELS-1:0]  last_if_sel;
  logic [CHANNELS-1:0]    last_enable;
  logic [CHANNELS-1:0]    last_hold;
  logic [16*CHANNELS-1:0] last_target;

  always @(posedge clk_core) begin
    if (core_rst_n && !allow_change &&
        (cfg_step !== last_step || cfg_if_sel !== last_if_sel || cfg_enable !== last_enable || cfg_hold !== last_hold ||
         cfg_target !== last_target)) begin
      fail_check("configuration changed outside a write");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (cfg_step_write[c]) begin
        step_pulses[c]++;
        if (cfg_step[32*c +: 32] !== pending_step[c]) begin
          fail_check($sformatf("step pulse of channel %0d without the new value", c));
        end
      end
    end
    last_step   <= cfg_step;
    last_if_sel <= cfg_if_sel;
    last_enable <= cfg_enable;
    last_hold   <= cfg_hold;
    last_target <= cfg_target;
  end

  task automatic check_configuration();
    for (int c = 0; c < CHANNELS; c++) begin
      if (cfg_step[32*c +: 32] !== step_ref[c]) fail_check($sformatf("step %0d is %h", c, cfg_step[32*c +: 32]));
      if ({cfg_hold[c], cfg_enable[c], cfg_if_sel[2*c +: 2]} !== control_ref[c]) fail_check($sformatf("control %0d", c));
    end
    for (int s = 0; s < SIDEBANDS; s++) begin
      if (cfg_target[8*s +: 8] !== target_ref[s]) fail_check($sformatf("target %0d", s));
    end
  endtask

  // EVENT COUNTER REFERENCE
  // The clear lands at a clk_core edge that the crossing decides, so the
  // reference follows the register file's own write strobe.
  logic [3:0] clear_seen = 4'b0000;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 4; i++) counter_ref[i] = 16'd0;
      clear_seen = 4'b0000;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (clear_seen[i] && u_regs.event_count[i] !== 16'd0) begin
          fail_check($sformatf("counter %0d not cleared by the write in a counting cycle", i));
        end
        clear_seen[i] = u_regs.write_strobe && u_regs.address == 8'(96 + i);
        if (clear_seen[i]) begin
          counter_ref[i] = 16'd0;
        end else if (events[i] && counter_ref[i] != 16'hffff) begin
          counter_ref[i] = counter_ref[i] + 16'd1;
        end
        clear_seen[i] = clear_seen[i] && events[i];
      end
    end
  end

  // FORWARDING CHECK
  // Every output byte is compared with the input byte of 8 cycles earlier,
  // except bytes that the node replaces, which are collected per packet.
  typedef struct {
    bit       start;
    bit [7:0] value;
    bit       check;
    int       packet;
    int       position;
  } slot_t;

  slot_t       line [$];
  int          packet_count = 0;
  int          position     = 99;
  bit [1:0]    packet_op    = OP_NONE;
  bit          packet_hop0  = 1'b0;
  logic [71:0] answer [int];
  bit          answered [int];

  always @(posedge clk_ring) begin
    slot_t       entry;
    logic [71:0] collected;
    if (ring_rst_n !== 1'b1) begin
      if (ring_rst_n === 1'b0 && (ring_dout !== 8'h00 || ring_dout_start !== 1'b0)) begin
        fail_check("ring output not 0 in reset");
      end
      line.delete();
      for (int i = 0; i < 8; i++) begin
        entry = '{start: 1'b0, value: 8'h00, check: 1'b1, packet: -1, position: 99};
        line.push_back(entry);
      end
      position = 99;
    end else begin
      entry = line.pop_front();
      if (ring_dout_start !== entry.start) begin
        fail_check($sformatf("start flag %b, expected %b", ring_dout_start, entry.start));
      end
      if (entry.check && ring_dout !== entry.value) begin
        fail_check($sformatf("forwarded byte %h, expected %h", ring_dout, entry.value));
      end
      if (entry.packet >= 0 && entry.position <= 8) begin
        collected = answer[entry.packet];
        collected[8*entry.position +: 8] = ring_dout;
        answer[entry.packet] = collected;
        if (entry.position == 8) begin
          answered[entry.packet] = 1'b1;
        end
      end

      if (ring_din_start) begin
        packet_count++;
        position    = 0;
        packet_op   = ring_din[7:6];
        packet_hop0 = ring_din[5:0] == 6'd0;
        answer[packet_count] = '0;
      end else if (position < 99) begin
        position++;
      end
      entry.start    = ring_din_start;
      entry.value    = ring_din;
      entry.check    = 1'b1;
      entry.packet   = position <= 8 ? packet_count : -1;
      entry.position = position;
      if (ring_din_start) begin
        entry.value[5:0] = ring_din[5:0] - 6'd1;
      end
      if (packet_hop0 && (packet_op == OP_WRITE || packet_op == OP_READ) && position == 8) begin
        entry.check = 1'b0;
      end
      if (packet_hop0 && packet_op == OP_READ && position >= 2 && position <= 7) begin
        entry.check = 1'b0;
      end
      line.push_back(entry);
    end
  end

  // CAPTURE TIME
  // A read must not get 01 when the core reset began before the ring edge
  // that took its word, nor a write when it began before the core's
  // acknowledge.
  realtime reset_asserted_at = 0;
  realtime capture_at        = 0;
  realtime acknowledge_at    = 0;

  always @(posedge acknowledge) begin
    acknowledge_at = $realtime;
  end

  always @(negedge rst_core_pin_n) begin
    reset_asserted_at = $realtime;
  end

  always @(posedge clk_ring) begin
    if (u_ring.request && u_ring.acknowledge_sync) begin
      capture_at = $realtime;
    end
  end

  // PACKET DRIVER
  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk_ring);
      #1;
      ring_din       = 8'h00;
      ring_din_start = 1'b0;
    end
  endtask

  // Drives the first `length` bytes of a packet and returns its number
  task automatic drive_packet(input logic [1:0] op, input logic [5:0] hop, input logic [7:0] address,
                              input logic [47:0] data, input int length, output int id);
    logic [71:0] bytes;
    bytes = {8'h00, data, address, op, hop};
    for (int k = 0; k < length; k++) begin
      @(posedge clk_ring);
      #1;
      ring_din       = bytes[8*k +: 8];
      ring_din_start = k == 0;
      if (k == 0) begin
        id = packet_count + 1;
      end
    end
  endtask

  task automatic wait_answer(input int id, output logic [7:0] status, output logic [47:0] data);
    int guard = 0;
    while (!answered.exists(id) && guard < 40) begin
      @(posedge clk_ring);
      guard++;
    end
    #1;
    if (!answered.exists(id)) begin
      fail_check($sformatf("packet %0d got no answer", id));
      status = 8'hxx;
      data   = 'x;
    end else begin
      status = answer[id][71:64];
      data   = answer[id][63:16];
    end
  endtask

  // Full packet, then the 8 idle cycles that bring the spacing to 17
  task automatic transfer(input logic [1:0] op, input logic [7:0] address, input logic [47:0] data,
                          output logic [7:0] status, output logic [47:0] read_value);
    int id;
    drive_packet(op, 6'd0, address, data, 9, id);
    ring_idle(8);
    wait_answer(id, status, read_value);
  endtask

  task automatic write_expect(input int a, input logic [47:0] data);
    logic [7:0]  status;
    logic [47:0] unused;
    logic [7:0]  expected;
    expected     = writable(a) ? 8'h01 : 8'h03;
    allow_change = 1'b1;
    if (a < CHANNELS) pending_step[a] = data[31:0];
    transfer(OP_WRITE, 8'(a), data, status, unused);
    if (status !== expected) begin
      fail_check($sformatf("write %02h: status %02h, expected %02h", a, status, expected));
    end
    if (status == 8'h01) begin
      write_reference(a, data);
      if (a < CHANNELS) step_writes[a]++;
    end
    repeat (3) @(posedge clk_core);
    allow_change = 1'b0;
  endtask

  task automatic read_expect(input int a);
    logic [7:0]  status;
    logic [47:0] value;
    logic [47:0] expected;
    transfer(OP_READ, 8'(a), 48'h0, status, value);
    expected = readable(a) ? expected_read(a) : 48'd0;
    if (status !== (readable(a) ? 8'h01 : 8'h03) || value !== expected) begin
      fail_check($sformatf("read %02h: status %02h value %h, expected %h", a, status, value, expected));
    end
  endtask

  // RESETS
  task automatic core_reset(input real length);
    allow_change   = 1'b1;
    rst_core_pin_n = 1'b0;
    #(length);
    rst_core_pin_n = 1'b1;
    reset_reference();
    for (int c = 0; c < CHANNELS; c++) pending_step[c] = 32'd0;
    @(posedge core_rst_n);
    @(posedge clk_core);
    #0.5;
    allow_change = 1'b0;
  endtask

  localparam real RESET_LENGTH = 160.0;

  // SEQUENCES
  task automatic test_all_addresses();
    for (int a = 0; a < 256; a++) begin
      read_expect(a);
    end
    for (int a = 0; a < 256; a++) begin
      write_expect(a, {$urandom, $urandom});
    end
    check_configuration();
    for (int a = 0; a < 128; a++) begin
      read_expect(a);
    end
  endtask

  task automatic test_pass_through();
    int          id;
    logic [7:0]  status;
    logic [47:0] value;
    for (int h = 1; h < 64; h += 9) begin
      drive_packet(OP_WRITE, 6'(h), 8'h00, 48'h1234_5678_9abc, 9, id);
      ring_idle(8);
      drive_packet(OP_READ, 6'(h), 8'h20, 48'hffff_0000_ffff, 9, id);
      ring_idle(8);
    end
    drive_packet(OP_NONE, 6'd0, 8'h00, 48'h0123_4567_89ab, 9, id);
    ring_idle(8);
    drive_packet(2'b11, 6'd0, 8'h00, 48'h0123_4567_89ab, 9, id);
    ring_idle(8);
    check_configuration();
    // Byte stream without start flags passes unchanged
    for (int k = 0; k < 40; k++) begin
      @(posedge clk_ring);
      #1;
      ring_din = 8'($urandom);
    end
    ring_idle(10);
    transfer(OP_READ, 8'h00, 48'h0, status, value);
    if (status !== 8'h01) fail_check("read after pass-through traffic");
  endtask

  task automatic test_back_to_back();
    int          ids [6];
    int          addresses [6];
    logic [1:0]  ops [6];
    logic [47:0] values [6];
    logic [7:0]  status;
    logic [47:0] value;
    for (int round = 0; round < 40; round++) begin
      allow_change = 1'b1;
      for (int i = 0; i < 6; i++) begin
        ops[i]       = ($urandom % 2) ? OP_READ : OP_WRITE;
        addresses[i] = ($urandom % 2) ? int'($urandom % CHANNELS) : 16 + int'($urandom % SIDEBANDS);
        values[i]    = {$urandom, $urandom};
        if (ops[i] == OP_WRITE && i > 0 && ops[i-1] == OP_WRITE) begin
          ops[i] = OP_READ;
        end
        if (ops[i] == OP_WRITE && addresses[i] < CHANNELS) begin
          pending_step[addresses[i]] = values[i][31:0];
        end
        drive_packet(ops[i], 6'd0, 8'(addresses[i]), values[i], 9, ids[i]);
        ring_idle(8);
      end
      for (int i = 0; i < 6; i++) begin
        wait_answer(ids[i], status, value);
        if (status !== 8'h01) begin
          fail_check($sformatf("back-to-back packet %0d status %02h", i, status));
        end
        if (ops[i] == OP_WRITE) begin
          write_reference(addresses[i], values[i]);
          if (addresses[i] < CHANNELS) begin
            step_writes[addresses[i]]++;
          end
        end else if (value !== expected_read_at(addresses[i], i, ops, addresses, values)) begin
          fail_check($sformatf("back-to-back read %02h value %h", addresses[i], value));
        end
      end
      repeat (3) @(posedge clk_core);
      allow_change = 1'b0;
      for (int c = 0; c < CHANNELS; c++) pending_step[c] = step_ref[c];
    end
    check_configuration();
  endtask

  // The reference already holds earlier rounds; writes of this round that
  // precede the read are applied on a copy.
  function automatic logic [47:0] expected_read_at(input int a, input int upto, input logic [1:0] ops [6],
                                                    input int addresses [6], input logic [47:0] values [6]);
    logic [47:0] result;
    result = expected_read(a);
    for (int i = 0; i < upto; i++) begin
      if (ops[i] == OP_WRITE && addresses[i] == a) begin
        if (a < CHANNELS) result = 48'(values[i][31:0]);
        else result = 48'(values[i][7:0]);
      end
    end
    return result;
  endfunction

  task automatic test_cut_packets();
    int          id;
    int          cut;
    logic [7:0]  status;
    logic [47:0] value;
    // A start flag on bytes 1 to 7 cancels the write
    for (cut = 1; cut < 8; cut++) begin
      drive_packet(OP_WRITE, 6'd0, 8'h03, 48'hdead_beef_0000 + 48'(cut), cut, id);
      drive_packet(OP_READ, 6'd5, 8'h03, 48'h0, 9, id);
      ring_idle(12);
    end
    check_configuration();
    read_expect(3);
    // Starts closer than 17 cycles find the node busy
    allow_change = 1'b1;
    drive_packet(OP_WRITE, 6'd0, 8'h11, 48'h0000_0000_00a5, 9, id);
    drive_packet(OP_READ, 6'd0, 8'h11, 48'h0, 9, id);
    ring_idle(8);
    wait_answer(id, status, value);
    if (status !== 8'h02 || value !== 48'd0) begin
      fail_check($sformatf("packet to a busy node: status %02h value %h", status, value));
    end
    ring_idle(10);
    repeat (3) @(posedge clk_core);
    allow_change = 1'b0;
    target_ref[1] = 8'ha5;
    check_configuration();
  endtask

  task automatic test_counters();
    logic [7:0]  status;
    logic [47:0] value;
    // Counting
    for (int i = 0; i < 4; i++) begin
      repeat (5 + i) begin
        @(posedge clk_core);
        #0.5;
        events[i] = 1'b1;
        @(posedge clk_core);
        #0.5;
        events[i] = 1'b0;
      end
    end
    for (int a = 96; a < 100; a++) read_expect(a);
    // Saturation
    @(posedge clk_core);
    #0.5;
    events = 4'b0001;
    repeat (65600) @(posedge clk_core);
    #0.5;
    events = 4'b0000;
    read_expect(96);
    if (counter_ref[0] !== 16'hffff) fail_check("missing-word counter not saturated");
    // Clear while counting every cycle: the write wins
    @(posedge clk_core);
    #0.5;
    events = 4'b1111;
    for (int a = 96; a < 100; a++) write_expect(a, 48'd0);
    @(posedge clk_core);
    #0.5;
    events = 4'b0000;
    for (int a = 96; a < 100; a++) read_expect(a);
    // Plain clear
    for (int a = 96; a < 100; a++) write_expect(a, 48'hffff);
    for (int a = 96; a < 100; a++) read_expect(a);
    transfer(OP_READ, 8'h60, 48'h0, status, value);
    if (value !== 48'd0) fail_check("counter not cleared");
  endtask

  task automatic test_status();
    for (int i = 0; i < 4; i++) begin
      {framed, ready} = 2'(i);
      read_expect(100);
    end
  endtask

  // Core reset at a sweep of offsets into a write: the write is done only
  // with status 01, and never carried out after the reset.
  task automatic test_core_reset_write();
    int          id;
    logic [7:0]  status;
    logic [47:0] value;
    for (int offset = 0; offset < 100; offset++) begin
      write_expect(2, 48'h0000_5555_0000 + 48'(offset));
      write_expect(18, 48'h44);
      allow_change = 1'b1;
      pending_step[2] = 32'h7777_0000 + 32'(offset);
      fork
        drive_packet(OP_WRITE, 6'd0, 8'h02, 48'h0000_7777_0000 + 48'(offset), 9, id);
        begin
          #(ring_period * 6.0 + real'(offset) * 3.3);
          core_reset(RESET_LENGTH);
        end
      join
      ring_idle(8);
      wait_answer(id, status, value);
      if (status !== 8'h01 && status !== 8'h02) begin
        fail_check($sformatf("write under core reset: status %02h", status));
      end
      count_outcome("core reset in a write:", status);
      if (status == 8'h01 && reset_asserted_at <= acknowledge_at) begin
        fail_check("write done although the core reset began before the core acknowledged it");
      end
      repeat (80) @(posedge clk_core);
      check_configuration();
      read_expect(2);
      read_expect(18);
    end
  endtask

  // Core reset at a sweep of offsets into a read of a non-reset value
  task automatic test_core_reset_read();
    int          id;
    logic [7:0]  status;
    logic [47:0] value;
    logic [47:0] previous;
    for (int offset = 0; offset < 100; offset++) begin
      write_expect(5, 48'h0000_a5c3_0f00 + 48'(offset));
      previous = expected_read(5);
      fork
        drive_packet(OP_READ, 6'd0, 8'h05, 48'h0, 9, id);
        begin
          #(ring_period * 1.0 + real'(offset) * 5.5);
          core_reset(RESET_LENGTH);
        end
      join
      ring_idle(8);
      wait_answer(id, status, value);
      if (status == 8'h01 && value !== previous) begin
        fail_check($sformatf("read under core reset: status 01 with %h, expected %h", value, previous));
      end
      if (status !== 8'h01 && status !== 8'h02) begin
        fail_check($sformatf("read under core reset: status %02h", status));
      end
      count_outcome("core reset in a read:", status);
      if (status == 8'h01 && reset_asserted_at <= capture_at) begin
        fail_check("read done although the core reset began before its word was taken");
      end
      ring_idle(4);
      read_expect(5);
    end
  endtask

  // Packets while the core is in reset, and reads starting in each ring
  // cycle around the release
  task automatic test_core_reset_edges();
    int          id;
    logic [7:0]  status;
    logic [47:0] value;
    write_expect(6, 48'h1111_2222);
    allow_change   = 1'b1;
    rst_core_pin_n = 1'b0;
    reset_reference();
    for (int i = 0; i < 4; i++) begin
      transfer(i % 2 ? OP_READ : OP_WRITE, 8'h06, 48'h3333, status, value);
      if (status !== 8'h02 || (i % 2 == 1 && value !== 48'd0)) begin
        fail_check($sformatf("packet in core reset: status %02h value %h", status, value));
      end
    end
    rst_core_pin_n = 1'b1;
    repeat (20) @(posedge clk_core);
    allow_change = 1'b0;
    check_configuration();
    for (int shift = -3; shift < 8; shift++) begin
      write_expect(6, 48'h1234_5678 + 48'(shift));
      fork
        begin
          allow_change = 1'b1;
          rst_core_pin_n = 1'b0;
          #(RESET_LENGTH);
          rst_core_pin_n = 1'b1;
          reset_reference();
          pending_step[6] = 32'd0;
        end
        begin
          #(RESET_LENGTH + real'(shift) * ring_period + 13.0);
          drive_packet(OP_READ, 6'd0, 8'h06, 48'h0, 9, id);
        end
      join
      ring_idle(8);
      wait_answer(id, status, value);
      if (!(status == 8'h02 && value == 48'd0) && !(status == 8'h01 && value == 48'd0)) begin
        fail_check($sformatf("read at core release %0d: status %02h value %h", shift, status, value));
      end
      count_outcome("read around core release:", status);
      allow_change = 1'b0;
      read_expect(6);
    end
  endtask

  // Core reset pulses shorter than the minimum length, which the node may
  // miss, right after the write request: a withdrawn request is never carried
  // out after the reset, and the node recovers.
  task automatic test_short_core_reset();
    int          id;
    logic [7:0]  status;
    logic [47:0] value;
    for (int offset = 0; offset < 24; offset++) begin
      write_expect(3, 48'h0000_0000_1111);
      allow_change    = 1'b1;
      pending_step[3] = 32'h2222;
      fork
        drive_packet(OP_WRITE, 6'd0, 8'h03, 48'h0000_0000_2222, 9, id);
        begin
          #(ring_period * 8.0 + real'(offset) * 1.9);
          core_reset(30.0);
        end
      join
      ring_idle(8);
      wait_answer(id, status, value);
      count_outcome("short core reset in a write:", status);
      repeat (40) @(posedge clk_core);
      if (cfg_step[32*3 +: 32] !== 32'd0) begin
        fail_check($sformatf("step 3 is %h after a short core reset", cfg_step[32*3 +: 32]));
      end
      step_ref[3] = cfg_step[32*3 +: 32];
      ring_idle(4);
      read_expect(3);
    end
  endtask

  // Ring reset alone in a sweep of offsets through a write and its handshake
  task automatic test_ring_reset();
    int          id;
    logic [7:0]  status;
    logic [47:0] value;
    logic [7:0]  old_target;
    logic [7:0]  new_target;
    for (int offset = 0; offset < 64; offset++) begin
      old_target = 8'(offset * 3);
      new_target = 8'(offset * 3 + 1);
      write_expect(20, 48'(old_target));
      allow_change = 1'b1;
      fork
        drive_packet(OP_WRITE, 6'd0, 8'd20, 48'(new_target), 9, id);
        begin
          #(ring_period * 1.0 + real'(offset) * 7.7);
          rst_ring_pin_n = 1'b0;
          #(RESET_LENGTH);
          rst_ring_pin_n = 1'b1;
        end
      join
      ring_idle(20);
      allow_change = 1'b0;
      if (cfg_target[8*4 +: 8] !== old_target && cfg_target[8*4 +: 8] !== new_target) begin
        fail_check($sformatf("ring reset: target %h is neither old nor new", cfg_target[8*4 +: 8]));
      end
      count_outcome(cfg_target[8*4 +: 8] == new_target ? "ring reset in a write, written:" : "ring reset in a write, not written:", 8'h00);
      target_ref[4] = cfg_target[8*4 +: 8];
      check_configuration();
      read_expect(20);
      read_expect(0);
    end
    // Mid-traffic with reads only: nothing may change
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          for (int i = 0; i < 3; i++) begin
            drive_packet(OP_READ, 6'(i), 8'(64 + i), 48'h0, 9, id);
            ring_idle(8);
          end
        end
        begin
          #(ring_period * 3.0 + real'(offset) * 11.1);
          rst_ring_pin_n = 1'b0;
          #(RESET_LENGTH);
          rst_ring_pin_n = 1'b1;
        end
      join
      ring_idle(12);
      check_configuration();
      read_expect(64 + offset);
    end
  endtask

  // Both resets together at the minimum length
  task automatic test_both_resets();
    write_expect(1, 48'h0bad_cafe);
    allow_change   = 1'b1;
    rst_core_pin_n = 1'b0;
    rst_ring_pin_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_pin_n = 1'b1;
    rst_ring_pin_n = 1'b1;
    reset_reference();
    for (int c = 0; c < CHANNELS; c++) pending_step[c] = 32'd0;
    ring_idle(12);
    allow_change = 1'b0;
    check_configuration();
    read_expect(1);
    write_expect(1, 48'h0123_4567);
    read_expect(1);
  endtask

  // Reads with clk_core slowed in steps beyond the specified period: a read
  // either completes with the right word or answers 02 with zero data.
  task automatic test_slow_core();
    logic [7:0]  status;
    logic [47:0] value;
    real         slowest;
    slowest = 0.0;
    for (int step = 0; step <= 50; step++) begin
      core_period = base_period + real'(step) * 1.0;
      repeat (4) @(posedge clk_core);
      for (int a = 64; a < 64 + SNAPSHOTS; a += 5) begin
        transfer(OP_READ, 8'(a), 48'h0, status, value);
        count_outcome("slowed core read:", status);
        if (status == 8'h01 && value !== expected_read(a)) begin
          fail_check($sformatf("slowed core read %02h: status 01 with %h", a, value));
        end
        if (status == 8'h01 && core_period > slowest) begin
          slowest = core_period;
        end
        if (status !== 8'h01 && core_period < 14.3) begin
          fail_check($sformatf("read at a clk_core period of %0.3f ns did not complete", core_period));
        end
        if (status !== 8'h01 && (status !== 8'h02 || value !== 48'd0)) begin
          fail_check($sformatf("slowed core read %02h: status %02h value %h", a, status, value));
        end
        ring_idle(1 + a % 3);
      end
    end
    $display("slowest clk_core period with a completed read: %0.3f ns", slowest);
    if (!outcomes.exists("slowed core read: status 02")) begin
      fail_check("no read ran past its slot");
    end
  endtask

  // MAIN
  initial begin
    static int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    reset_reference();
    $display("clk_core period %0.3f ns, offset %0.3f ns, seed %0d", core_period, core_offset, seed);
    for (int c = 0; c < CHANNELS; c++) begin
      step_writes[c]  = 0;
      step_pulses[c]  = 0;
      pending_step[c] = 32'd0;
    end
    apply_inputs();
    #(RESET_LENGTH);
    rst_core_pin_n = 1'b1;
    rst_ring_pin_n = 1'b1;
    ring_idle(12);
    if (slow_core) begin
      test_slow_core();
    end else begin
      check_configuration();
      test_all_addresses();
      epoch = 5;
      apply_inputs();
      test_pass_through();
      test_back_to_back();
      for (int c = 0; c < CHANNELS; c++) begin
        if (step_pulses[c] != step_writes[c]) begin
          fail_check($sformatf("channel %0d: %0d step pulses for %0d writes", c, step_pulses[c], step_writes[c]));
        end
      end
      test_cut_packets();
      test_counters();
      test_status();
      test_core_reset_write();
      test_core_reset_read();
      test_core_reset_edges();
      test_short_core_reset();
      test_ring_reset();
      test_both_resets();
    end
    ring_idle(20);
    foreach (outcomes[key]) begin
      $display("%s %0d", key, outcomes[key]);
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $fatal(1, "TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(50_000_000.0);
    $fatal(1, "watchdog expired");
  end

endmodule
