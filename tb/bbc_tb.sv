// Self-checking top-level testbench of the baseband converter.
module bbc_tb;

`ifdef BBC8
  localparam int CHANNELS = 8;
`else
  localparam int CHANNELS = 6;
`endif
  localparam int WIDTH = 4 * CHANNELS;
  localparam int SIDEBANDS = 2 * CHANNELS;
  localparam int LATENCY_CYCLES = 526;
  localparam int LATENCY_LIMIT = 650;
  localparam int MAX_LINES = 1 << 17;
  localparam int MAX_WORDS = 1 << 13;
  localparam int MAX_TOKENS = 3072;
  localparam int LOG_CYCLES = 1 << 18;
  localparam int RING_HISTORY = 1024;
  localparam int RING_SYNC_SLACK = 4;       // ring cycles from reset release to a running node
  localparam int MAX_PRINTS = 40;

  // PORTS
  logic clk_core;
  logic rst_core_n;
  logic [31:0] smp_data;
  logic smp_valid;
  logic smp_tick;
  logic smp_diode;
  logic [WIDTH-1:0] sb_data;
  logic sb_valid;
  logic sb_tick;
  logic clk_ring;
  logic rst_ring_n;
  logic [7:0] ring_din;
  logic ring_din_start;
  logic [7:0] ring_dout;
  logic ring_dout_start;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic ring_scan_in;
  logic ring_scan_out;

  // DESIGN
  // The eight-channel level defines BBC8.
`ifdef BBC8
  bbc8 dut (.*);
`else
  bbc dut (.*);
`endif

  logic ring_check;
  logic core_check;

  bbc_port_checks port_checks (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_check(core_check),
    .sb_valid(sb_valid),
    .sb_tick(sb_tick),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_check(ring_check),
    .ring_din_start(ring_din_start),
    .ring_dout_start(ring_dout_start)
  );

  // RUN SETTINGS
  string test_name;
  string case_name;
  string case_dir;
  int seed;
  real core_period_ns;
  real ring_period_ns;
  real ring_offset_ns;
  bit clocks_go = 1'b0;
  int errors;
  int prints;
  int unsigned core_cycle;
  bit [31:0] random_state;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(1 + random32() % 998) / 1000.0;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (prints < MAX_PRINTS)
      $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
    prints++;
  endfunction

  function automatic void note(input string message);
    $display("NOTE %s", message);
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    wait (clocks_go);
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    wait (clocks_go);
    #(ring_offset_ns);
    forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
  end

  // CASE FILES
  logic [35:0] in_mem [MAX_LINES];
  logic [35:0] expect_mem [MAX_WORDS];
  logic [31:0] mask_mem [MAX_WORDS];
  logic [51:0] cfg_mem [MAX_TOKENS];
  logic [51:0] regs_mem [MAX_TOKENS];
  int lines;
  int words;
  int cfg_count;
  int regs_count;
  int tick_line;
  bit has_mask;
  int event_count;
  int event_word [16];
  int event_offset [16];
  bit [7:0] event_address [16];
  bit [47:0] event_data [16];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Hex tokens of T in regs.hex are decimal digits.
  function automatic int decimal_of(input logic [51:0] token);
    int value;
    value = 0;
    for (int digit = 12; digit >= 0; digit--)
      value = value * 10 + int'(token[4 * digit +: 4]);
    return value;
  endfunction

  task automatic load_case();
    string path;
    int handle;
    string line;
    int meta_cycles;
    int meta_words;
    int meta_channels;
    int value;
    int word;
    int offset;
    bit [7:0] address;
    bit [47:0] data;

    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", case_name};
    for (int i = 0; i < MAX_LINES; i++)
      in_mem[i] = 36'h8_0000_0000;
    for (int i = 0; i < MAX_WORDS; i++) begin
      expect_mem[i] = 36'h8_0000_0000;
      mask_mem[i] = '1;
    end
    for (int i = 0; i < MAX_TOKENS; i++) begin
      cfg_mem[i] = 52'h8_0000_0000_0000;
      regs_mem[i] = 52'h8_0000_0000_0000;
    end

    path = {case_dir, "/in.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    $readmemh(path, in_mem);
    path = {case_dir, "/expect.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    $readmemh(path, expect_mem);
    path = {case_dir, "/cfg.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return;
    end
    $readmemh(path, cfg_mem);
    path = {case_dir, "/mask.hex"};
    has_mask = file_exists(path);
    if (has_mask)
      $readmemh(path, mask_mem);
    path = {case_dir, "/regs.hex"};
    if (file_exists(path))
      $readmemh(path, regs_mem);

    lines = 0;
    while (lines < MAX_LINES && in_mem[lines][35] === 1'b0)
      lines++;
    words = 0;
    while (words < MAX_WORDS && expect_mem[words][35:34] === 2'b00)
      words++;
    cfg_count = 0;
    while (2 * cfg_count + 1 < MAX_TOKENS && cfg_mem[2 * cfg_count + 1][51] === 1'b0)
      cfg_count++;
    regs_count = 0;
    while (3 * regs_count + 2 < MAX_TOKENS && regs_mem[3 * regs_count + 2][51] === 1'b0)
      regs_count++;
    tick_line = -1;
    for (int i = 0; i < lines && tick_line < 0; i++)
      if (in_mem[i][34] === 1'b1 && in_mem[i][33] === 1'b1)
        tick_line = i;

    meta_cycles = -1;
    meta_words = -1;
    meta_channels = -1;
    event_count = 0;
    path = {case_dir, "/meta.txt"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"missing ", path});
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "cycles = %d", value) == 1)
        meta_cycles = value;
      else if ($sscanf(line, "words = %d", value) == 1)
        meta_words = value;
      else if ($sscanf(line, "channels = %d", value) == 1)
        meta_channels = value;
      else if ($sscanf(line, "event = word %d offset %d write %h %h", word, offset, address, data) == 4 && event_count < 16) begin
        event_word[event_count] = word;
        event_offset[event_count] = offset;
        event_address[event_count] = address;
        event_data[event_count] = data;
        event_count++;
      end
      else if ($sscanf(line, "event = word %d write %h %h", word, address, data) == 3 && event_count < 16) begin
        event_word[event_count] = word;
        event_offset[event_count] = 0;
        event_address[event_count] = address;
        event_data[event_count] = data;
        event_count++;
      end
    end
    $fclose(handle);

    if (meta_cycles != lines)
      fail($sformatf("%s: in.hex has %0d lines, meta.txt says %0d", case_name, lines, meta_cycles));
    if (meta_words != words)
      fail($sformatf("%s: expect.hex has %0d lines, meta.txt says %0d", case_name, words, meta_words));
    if (meta_channels != CHANNELS)
      fail($sformatf("%s: case is for %0d channels, the bench for %0d", case_name, meta_channels, CHANNELS));
    if (tick_line < 0)
      fail($sformatf("%s: in.hex has no tick", case_name));
    $display("CASE %s: %0d cycles, %0d words, %0d writes, %0d register checks, %0d events, mask %0d, first tick at line %0d",
             case_name, lines, words, cfg_count, regs_count, event_count, has_mask, tick_line);
  endtask

  function automatic int regs_tick(input int index);
    return decimal_of(regs_mem[3 * index]);
  endfunction

  function automatic bit [7:0] regs_address(input int index);
    return regs_mem[3 * index + 1][7:0];
  endfunction

  function automatic bit [47:0] regs_value(input int index);
    return regs_mem[3 * index + 2][47:0];
  endfunction

  // REGISTER MAP
  function automatic bit address_exists(input bit [7:0] address);
    if (address < 8'h08)
      return address < CHANNELS;
    if (address < 8'h10)
      return address - 8'h08 < CHANNELS;
    if (address < 8'h20)
      return address - 8'h10 < SIDEBANDS;
    if (address < 8'h30)
      return address - 8'h20 < SIDEBANDS;
    if (address >= 8'h40 && address < 8'h60)
      return address - 8'h40 < 2 * SIDEBANDS;
    return address >= 8'h60 && address <= 8'h64;
  endfunction

  function automatic bit address_writable(input bit [7:0] address);
    return address_exists(address) && (address < 8'h20 || (address >= 8'h60 && address <= 8'h63));
  endfunction

  function automatic bit [47:0] register_mask(input bit [7:0] address);
    if (address < 8'h08)
      return 48'hFFFF_FFFF;
    if (address < 8'h10)
      return 48'hF;
    if (address < 8'h20)
      return 48'hFF;
    if (address < 8'h30)
      return 48'hFFFF;
    if (address < 8'h60)
      return '1;
    if (address < 8'h64)
      return 48'hFFFF;
    return 48'hFF;
  endfunction

  function automatic bit [47:0] reset_value(input bit [7:0] address);
    if (address < 8'h08)
      return '0;
    if (address < 8'h10)
      return 48'h4 | 48'(address[1:0]);
    if (address < 8'h20)
      return 48'd82;
    if (address < 8'h30)
      return 48'd1024;
    if (address == 8'h64)
      return 48'(CHANNELS << 4) | 48'h1;
    return '0;
  endfunction

  // Configuration as the bench has written it
  bit [47:0] shadow [256];

  function automatic void shadow_reset();
    for (int address = 0; address < 256; address++)
      shadow[address] = reset_value(8'(address));
  endfunction

  // SAMPLER DRIVER
  bit stream_stop;
  int stream_line;
  int tick_cycle;

  task automatic drive_idle();
    smp_valid = 1'b0;
    smp_tick = 1'b0;
    smp_diode = 1'b0;
    smp_data = '0;
  endtask

  // Presents lines first to first + count - 1, one per cycle.
  task automatic drive_lines(input int first, input int count);
    tick_cycle = -1;
    for (int line = first; line < first + count && line < lines; line++) begin
      @(negedge clk_core);
      if (stream_stop)
        break;
      {smp_valid, smp_tick, smp_diode, smp_data} = in_mem[line][34:0];
      stream_line = line;
      if (line == tick_line)
        tick_cycle = core_cycle;
    end
    @(negedge clk_core);
    drive_idle();
  endtask

  // Random words, one every fourth cycle, with a tick now and then.
  bit random_traffic;

  initial begin
    wait (clocks_go);
    forever begin
      @(negedge clk_core);
      if (random_traffic) begin
        smp_data = random32();
        smp_valid = core_cycle % 4 == 0;
        smp_tick = smp_valid && random32() % 64 == 0;
        smp_diode = random32() % 2 == 1;
      end
    end
  end

  // OUTPUT MONITOR
  logic [WIDTH+1:0] out_log [LOG_CYCLES];
  bit log_on;
  int log_base;
  int log_count;
  int out_ticks;
  int first_tick_log;
  int out_tick_cycle [256];
  int last_event_cycle;
  int last_valid_cycle;
  int valid_gap_min;
  int valid_gap_max;
  logic [WIDTH-1:0] last_data;

  task automatic log_start();
    log_base = core_cycle;
    log_count = 0;
    foreach (out_tick_cycle[tick])
      out_tick_cycle[tick] = 0;
    out_ticks = 0;
    first_tick_log = -1;
    valid_gap_min = 1 << 30;
    valid_gap_max = 0;
    log_on = 1'b1;
  endtask

  // Outputs are judged only once the core reset has acted, and during a reset from its second clock edge
  // on. A simulation that starts from random state may hold the internal reset low from time 0, and the
  // asynchronous reset of the output registers then first acts at a clock edge.
  realtime core_reset_time;
  bit core_reset_low;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      if (core_reset_low && $realtime > core_reset_time && (sb_valid !== 1'b0 || sb_tick !== 1'b0 || sb_data !== '0))
        fail($sformatf("sideband outputs not 0 during the core reset asserted at %0.3f ns: valid %b tick %b data %h", core_reset_time, sb_valid, sb_tick, sb_data));
      last_event_cycle = -1;
      last_valid_cycle = -1;
      core_check = 1'b1;
    end else if (core_check) begin
      if (last_event_cycle >= 0 && sb_data !== last_data && (int'(core_cycle) - last_event_cycle) % 32 != 0)
        fail("sb_data changed outside a strobe cycle");
      if (sb_valid === 1'b1 || sb_tick === 1'b1)
        last_event_cycle = core_cycle;
      if (sb_valid === 1'b1) begin
        if (last_valid_cycle >= 0 && log_on) begin
          if (int'(core_cycle) - last_valid_cycle < valid_gap_min)
            valid_gap_min = int'(core_cycle) - last_valid_cycle;
          if (int'(core_cycle) - last_valid_cycle > valid_gap_max)
            valid_gap_max = int'(core_cycle) - last_valid_cycle;
        end
        last_valid_cycle = core_cycle;
      end
    end
    last_data = sb_data;
    core_reset_low = rst_core_n === 1'b0;
    if (log_on && log_count < LOG_CYCLES) begin
      out_log[log_count] = {sb_tick, sb_valid, sb_data};
      log_count++;
      if (sb_tick === 1'b1) begin
        if (out_ticks == 0)
          first_tick_log = log_count - 1;
        if (out_ticks < 256)
          out_tick_cycle[out_ticks] = core_cycle;
        out_ticks++;
      end
    end
    core_cycle++;
  end

  // RING MONITOR
  // Each ring cycle keeps the byte presented at ring_din, its place in its packet and whether the node's
  // view of it is known. ring_dout must be that byte 8 cycles later, with the hop count decremented, except
  // for the status and read data of a packet that the node acts on.
  int unsigned ring_cycle;
  logic [8:0] din_history [RING_HISTORY];
  logic [8:0] dout_history [RING_HISTORY];
  int din_place [RING_HISTORY];
  bit din_acting [RING_HISTORY];
  bit din_read [RING_HISTORY];
  bit din_trusted [RING_HISTORY];
  int packet_place;
  bit packet_acting;
  bit packet_read;
  bit packet_trusted;
  int ring_release_cycle;
  bit ring_seen_reset;
  bit ring_was_low;
  bit ring_low_before;
  int ring_resets;

  always @(posedge clk_ring) begin
    int slot;
    int back;
    bit trusted_now;
    logic [8:0] expected;

    slot = int'(ring_cycle % RING_HISTORY);
    ring_low_before = ring_was_low || (ring_seen_reset && int'(ring_cycle) > ring_release_cycle);
    if (rst_ring_n === 1'b0) begin
      ring_was_low = 1'b1;
      ring_seen_reset = 1'b1;
      packet_trusted = 1'b0;
    end else if (ring_was_low) begin
      ring_was_low = 1'b0;
      ring_release_cycle = ring_cycle;
    end
    trusted_now = ring_seen_reset && rst_ring_n === 1'b1 && !ring_was_low
                  && int'(ring_cycle) >= ring_release_cycle + RING_SYNC_SLACK;

    din_history[slot] = {ring_din_start, ring_din};
    dout_history[slot] = {ring_dout_start, ring_dout};
    if (ring_din_start === 1'b1) begin
      packet_place = 0;
      packet_acting = ring_din[5:0] == 6'd0 && (ring_din[7:6] == 2'b01 || ring_din[7:6] == 2'b10);
      packet_read = ring_din[7:6] == 2'b10;
      packet_trusted = trusted_now;
    end else if (packet_place < 1000) begin
      packet_place++;
    end
    din_place[slot] = packet_place;
    din_acting[slot] = packet_acting;
    din_read[slot] = packet_read;
    din_trusted[slot] = trusted_now && (packet_trusted || packet_place > 8);

    ring_check = 1'b0;
    if (rst_ring_n === 1'b0 || (ring_seen_reset && int'(ring_cycle) < ring_release_cycle + 8)) begin
      if (ring_seen_reset && ring_low_before && {ring_dout_start, ring_dout} !== 9'd0)
        fail("ring_dout not 0 during the ring reset or the 8 cycles after it");
    end else if (ring_seen_reset && int'(ring_cycle) >= ring_release_cycle + 8 + RING_SYNC_SLACK) begin
      back = int'((ring_cycle - 8) % RING_HISTORY);
      ring_check = 1'b1;
      if (din_trusted[back]) begin
        expected = din_history[back];
        if (din_place[back] == 0)
          expected[5:0] = expected[5:0] - 6'd1;
        if (!(din_acting[back] && (din_place[back] == 8 || (din_read[back] && din_place[back] >= 2 && din_place[back] <= 7))))
          if ({ring_dout_start, ring_dout} !== expected)
            fail($sformatf("ring cycle %0d: ring_dout %0h, expected %0h (place %0d in its packet)",
                           ring_cycle, {ring_dout_start, ring_dout}, expected, din_place[back]));
      end
    end
    ring_cycle++;
  end

  // RING DRIVER
  // Drives the first count bytes of a packet, one per ring cycle, and returns the cycle of byte 0.
  task automatic ring_send(input logic [7:0] packet [9], input int count, output int start);
    for (int position = 0; position < count; position++) begin
      @(negedge clk_ring);
      if (position == 0)
        start = ring_cycle;
      ring_din = packet[position];
      ring_din_start = position == 0;
    end
    @(negedge clk_ring);
    ring_din = '0;
    ring_din_start = 1'b0;
  endtask

  task automatic ring_collect(input int start, output logic [8:0] returned [9]);
    wait (int'(ring_cycle) > start + 16);
    for (int position = 0; position < 9; position++)
      returned[position] = dout_history[(start + 8 + position) % RING_HISTORY];
  endtask

  // One packet; returns the status byte and the data bytes as they came back.
  task automatic ring_packet(input bit [1:0] operation, input bit [5:0] hop, input bit [7:0] address,
                             input bit [47:0] data, output logic [7:0] status, output logic [47:0] returned_data);
    logic [7:0] packet [9];
    logic [8:0] returned [9];
    int start;
    int resets_before;

    packet[0] = {operation, hop};
    packet[1] = address;
    for (int position = 0; position < 6; position++)
      packet[2 + position] = data[8 * position +: 8];
    packet[8] = 8'h00;
    resets_before = ring_resets;
    ring_send(packet, 9, start);
    ring_collect(start, returned);
    status = returned[8][7:0];
    for (int position = 0; position < 6; position++)
      returned_data[8 * position +: 8] = returned[2 + position][7:0];
    if (ring_resets == resets_before) begin
      if (returned[0] !== {1'b1, operation, hop - 6'd1})
        fail($sformatf("ring: byte 0 came back as %0h for command %0h", returned[0], packet[0]));
      if (returned[1] !== {1'b0, address})
        fail($sformatf("ring: byte 1 came back as %0h for address %0h", returned[1], address));
    end
    wait (int'(ring_cycle) >= start + 17);
  endtask

  task automatic ring_write(input bit [7:0] address, input bit [47:0] data, output logic [7:0] status);
    logic [47:0] returned_data;
    ring_packet(2'b01, 6'd0, address, data, status, returned_data);
    if (status === 8'h01 && address_writable(address))
      shadow[address] = (address >= 8'h60) ? 48'd0 : data & register_mask(address);
  endtask

  task automatic ring_read(input bit [7:0] address, output logic [7:0] status, output logic [47:0] data);
    ring_packet(2'b10, 6'd0, address, 48'd0, status, data);
    if (status !== 8'h01 && data !== 48'd0)
      fail($sformatf("ring: read of %02h with status %02h returned data %012h, not 0", address, status, data));
  endtask

  task automatic write_expect(input bit [7:0] address, input bit [47:0] data, input bit [7:0] expected_status);
    logic [7:0] status;
    ring_write(address, data, status);
    if (status !== expected_status)
      fail($sformatf("ring: write of %02h returned status %02h, expected %02h", address, status, expected_status));
  endtask

  task automatic read_expect(input bit [7:0] address, input bit [47:0] expected, input bit [7:0] expected_status);
    logic [7:0] status;
    logic [47:0] data;
    ring_read(address, status, data);
    if (status !== expected_status)
      fail($sformatf("ring: read of %02h returned status %02h, expected %02h", address, status, expected_status));
    else if (status === 8'h01 && data !== expected)
      fail($sformatf("ring: read of %02h returned %012h, expected %012h", address, data, expected));
  endtask

  // A packet for another node, or without an operation, passes with only its hop count changed.
  task automatic ring_pass(input bit [1:0] operation, input bit [5:0] hop, input bit [7:0] address, input bit [47:0] data);
    logic [7:0] status;
    logic [47:0] returned_data;
    int resets_before;
    resets_before = ring_resets;
    ring_packet(operation, hop, address, data, status, returned_data);
    if (ring_resets == resets_before && (status !== 8'h00 || returned_data !== data))
      fail($sformatf("ring: packet %0h hop %0d to %02h came back with status %02h data %012h",
                     operation, hop, address, status, returned_data));
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  // RESETS
  real reset_minimum_ns;

  task automatic core_reset_assert();
    core_reset_time = $realtime;
    rst_core_n = 1'b0;
    shadow_reset();
  endtask

  task automatic ring_reset_assert();
    rst_ring_n = 1'b0;
    ring_resets++;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    core_reset_assert();
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input real length_ns);
    ring_reset_assert();
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  // Polls the status register until the core is ready. The first read starts in the first ring cycle
  // after the call and may meet a core that is still in reset. Status 02 with data 0 is then correct, and
  // status 01 must come with the status register's true value.
  task automatic wait_ready();
    logic [7:0] status;
    logic [47:0] data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(8'h64, status, data);
      if (status === 8'h01) begin
        if (data[7:4] !== 4'(CHANNELS) || data[47:8] !== '0)
          fail($sformatf("status register reads %012h", data));
        if (data[0] === 1'b1)
          return;
      end else if (status !== 8'h02) begin
        fail($sformatf("status read returned status %02h while waiting for ready", status));
      end
    end
    fail("core not ready after 40 status reads");
  endtask

  // The pins start high and fall 1 ns later, so that the asynchronous resets see an edge.
  task automatic start_up();
    #1.0;
    core_reset_assert();
    rst_ring_n = 1'b0;
    #(reset_minimum_ns + 100.0 * random_fraction());
    rst_ring_n = 1'b1;
    #(20.0 * random_fraction());
    rst_core_n = 1'b1;
    ring_idle(RING_SYNC_SLACK + 9);
    wait_ready();
  endtask

  task automatic apply_configuration();
    for (int i = 0; i < cfg_count; i++)
      write_expect(cfg_mem[2 * i][7:0], cfg_mem[2 * i + 1][47:0], 8'h01);
  endtask

  task automatic check_configuration();
    for (int address = 0; address < 8'h20; address++)
      if (address_exists(8'(address)))
        read_expect(8'(address), shadow[address], 8'h01);
  endtask

  // WORD COMPARISON
  int tick_log;
  int compared_words;

  function automatic bit word_matches(input int index, input int word);
    logic [WIDTH+1:0] got;
    logic [35:0] wanted;
    got = out_log[index];
    wanted = expect_mem[word];
    if (got[WIDTH+1:WIDTH] !== wanted[33:32])
      return 1'b0;
    return ((got[WIDTH-1:0] ^ wanted[WIDTH-1:0]) & mask_mem[word][WIDTH-1:0]) === '0;
  endfunction

  // Compares logged words from the first sb_tick in [from, to) with expect.hex, up to word_limit words.
  task automatic compare_words(input int from, input int to, input int word_limit, input string label);
    int mismatches;
    tick_log = -1;
    for (int index = from; index < to && tick_log < 0; index++)
      if (out_log[index][WIDTH+1] === 1'b1)
        tick_log = index;
    if (tick_log < 0) begin
      fail({label, ": no sb_tick"});
      return;
    end
    mismatches = 0;
    compared_words = 0;
    for (int word = 0; word < word_limit && word < words; word++) begin
      int index;
      index = tick_log + 32 * word;
      if (index >= to)
        break;
      compared_words++;
      if (!word_matches(index, word)) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: word %0d (cycle %0d) is tick %b valid %b data %h, expected tick %b valid %b data %h mask %h",
                         label, word, log_base + index, out_log[index][WIDTH+1], out_log[index][WIDTH],
                         out_log[index][WIDTH-1:0], expect_mem[word][33], expect_mem[word][32],
                         expect_mem[word][WIDTH-1:0], mask_mem[word][WIDTH-1:0]));
      end
    end
    if (mismatches > 8)
      fail($sformatf("%s: %0d words differ in all", label, mismatches));
    if (compared_words < 22)
      fail($sformatf("%s: only %0d words compared", label, compared_words));
    $display("%s: %0d words compared, %0d differ", label, compared_words, mismatches);
  endtask

  // LATENCY
  // Each channel's alignment is found from its own nibbles: the frame offset from the sb_tick word at
  // which its output matches the expected words throughout.
  int latency_max;
  int latency_min;
  int latency_channels;

  task automatic measure_latency(input int from, input int to, input int word_limit, input bit required, input string label);
    latency_max = -1;
    latency_min = 1 << 30;
    latency_channels = 0;
    if (tick_log < 0 || tick_cycle < 0) begin
      if (required)
        fail({label, ": no tick to measure the latency from"});
      return;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int found;
      int offset_found;
      int first_word;
      int last_word;
      bit varies;
      first_word = 14;
      last_word = word_limit < words ? word_limit : words;
      if (last_word > first_word + 400)
        last_word = first_word + 400;
      varies = 1'b0;
      for (int word = first_word + 1; word < last_word; word++)
        if (expect_mem[word][4 * channel +: 4] != expect_mem[first_word][4 * channel +: 4])
          varies = 1'b1;
      if (!varies) begin
        if (required)
          fail($sformatf("%s: channel %0d carries no varying data to align", label, channel));
        continue;
      end
      found = 0;
      offset_found = 0;
      for (int offset = -8; offset <= 8; offset++) begin
        int compared;
        bit good;
        compared = 0;
        good = 1'b1;
        for (int word = first_word; word < last_word && good; word++) begin
          int index;
          logic [3:0] got;
          logic [3:0] wanted;
          logic [3:0] mask;
          index = tick_log + 32 * (word + offset);
          if (index < from || index >= to)
            continue;
          got = out_log[index][4 * channel +: 4];
          wanted = expect_mem[word][4 * channel +: 4];
          mask = mask_mem[word][4 * channel +: 4];
          compared++;
          if (((got ^ wanted) & mask) !== 4'd0)
            good = 1'b0;
        end
        if (good && compared >= 32) begin
          found++;
          offset_found = offset;
        end
      end
      if (found != 1) begin
        fail($sformatf("%s: channel %0d matches the expected words at %0d frame offsets", label, channel, found));
      end else begin
        int latency;
        latency = log_base + tick_log + 32 * offset_found - tick_cycle;
        $display("%s: channel %0d latency %0d cycles", label, channel, latency);
        latency_channels++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
      end
    end
    if (latency_channels == 0) begin
      if (required)
        fail({label, ": no channel could be aligned"});
      return;
    end
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("%s: latency %0d cycles over the limit of %0d", label, latency_max, LATENCY_LIMIT));
    if (latency_max != latency_min)
      fail($sformatf("%s: latency differs between channels, %0d to %0d", label, latency_min, latency_max));
    if (latency_max != LATENCY_CYCLES || latency_min != LATENCY_CYCLES)
      fail($sformatf("%s: latency %0d to %0d cycles, specified %0d", label, latency_min, latency_max, LATENCY_CYCLES));
  endtask

  task automatic print_figures();
    if (valid_gap_max > 0)
      $display("FIGURE frame_cycles %0d", valid_gap_max);
    else
      fail("no two sb_valid words to measure the frame");
    if (valid_gap_max != valid_gap_min)
      fail($sformatf("sb_valid spacing varies from %0d to %0d cycles", valid_gap_min, valid_gap_max));
    if (latency_channels == CHANNELS) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
  endtask

  // REGISTER CHECKS DURING A STREAM
  bit stream_done;

  // Reads every regs.hex entry after its output tick and before the next one, and starts every event
  // write in the strobe cycle of its expect line, or as many cycles after it as the event's offset says.
  // A read is held back when an event is due before it would end.
  //
  // A read takes at most 17.5 ring cycles from the call: up to one to the first falling edge of clk_ring,
  // then 16.5 to send its nine bytes and collect them after the ring's 8-cycle loop. The window adds a
  // quarter of a ring cycle as margin for the phase of clk_core when the read returns, and is that time
  // in core cycles, rounded up. It is 100 cycles at 7.142 ns for every ring period drawn (39.92 to
  // 40.08 ns), as in earlier releases, and 114 at 6.25 ns.
  localparam real PACKET_RING_CYCLES = 17.75;
  int packet_core_cycles;

  function automatic int event_cycle(input int index);
    return log_base + first_tick_log + 32 * event_word[index] + event_offset[index];
  endfunction

  task automatic check_registers(input bit early_ticks);
    int entry;
    int next_event;
    entry = 0;
    next_event = 0;
    packet_core_cycles = int'($ceil(PACKET_RING_CYCLES * ring_period_ns / core_period_ns));
    $display("regs: reads held back %0d core cycles before an event write", packet_core_cycles);
    while (entry < regs_count || next_event < event_count) begin
      bit event_due;
      bit event_near;
      bit read_due;
      wait (out_ticks > 0 || stream_done);
      if (stream_done) begin
        if (next_event < event_count)
          fail($sformatf("the stream ended before the event at word %0d", event_word[next_event]));
        if (entry < regs_count)
          fail($sformatf("regs: output tick %0d never came", regs_tick(entry)));
        return;
      end
      event_due = next_event < event_count && int'(core_cycle) > event_cycle(next_event);
      event_near = next_event < event_count && int'(core_cycle) + packet_core_cycles > event_cycle(next_event);
      read_due = entry < regs_count && out_ticks > regs_tick(entry);
      if (event_due) begin
        if (int'(core_cycle) > event_cycle(next_event) + 1)
          fail($sformatf("event write for word %0d started %0d cycles late", event_word[next_event],
                         int'(core_cycle) - event_cycle(next_event)));
        write_expect(event_address[next_event], event_data[next_event], 8'h01);
        next_event++;
      end else if (read_due && !event_near) begin
        logic [7:0] status;
        logic [47:0] data;
        bit [47:0] wanted;
        int tick;
        int ticks_before;
        tick = regs_tick(entry);
        ticks_before = out_ticks;
        wanted = regs_value(entry);
        ring_read(regs_address(entry), status, data);
        if (early_ticks && regs_address(entry) == 8'h62 && data >= wanted + EARLY_TICKS_COUNTED
            && data <= wanted + EARLY_TICKS)
          wanted = data;
        if (ticks_before != tick + 1 || out_ticks != tick + 1)
          fail($sformatf("regs: read of %02h for tick %0d ran into the next tick", regs_address(entry), tick));
        else if (status !== 8'h01)
          fail($sformatf("regs: read of %02h after tick %0d returned status %02h", regs_address(entry), tick, status));
        else if (data !== wanted)
          fail($sformatf("regs: %02h after tick %0d reads %012h, expected %012h", regs_address(entry), tick, data, wanted));
        entry++;
      end else begin
        @(negedge clk_core);
      end
    end
    $display("regs: %0d register values checked, %0d event writes", regs_count, event_count);
  endtask

  // Reads a power snapshot again and again across an output tick. Each read must hold one whole second,
  // whose seconds count is the number of sb_tick words so far, and the value may change only at the tick.
  task automatic check_snapshot_order(input int ticks);
    for (int round = 0; round < ticks && !stream_done; round++) begin
      logic [47:0] old_value;
      bit have_old_value;
      int start_ticks;
      int changes;
      wait (out_ticks > 0 || stream_done);
      start_ticks = out_ticks;
      have_old_value = 1'b0;
      changes = 0;
      for (int extra = 0; extra < 2 && !stream_done; extra += out_ticks > start_ticks ? 1 : 0) begin
        logic [7:0] status;
        logic [47:0] data;
        int ticks_before;
        ticks_before = out_ticks;
        ring_read(8'h40, status, data);
        if (status !== 8'h01) begin
          fail($sformatf("snapshot read returned status %02h", status));
          return;
        end
        if (data[45:40] != 6'(ticks_before) && data[45:40] != 6'(out_ticks))
          fail($sformatf("snapshot seconds count %0d between output ticks %0d and %0d", data[45:40], ticks_before, out_ticks));
        if (have_old_value && data != old_value) begin
          changes++;
          if (data[45:40] != old_value[45:40] + 6'd1)
            fail($sformatf("snapshot changed from %012h to %012h", old_value, data));
        end
        old_value = data;
        have_old_value = 1'b1;
        ring_pass(2'b10, 6'(random_range(1, 63)), 8'h40, '0);
      end
      if (changes > 1)
        fail($sformatf("snapshot changed %0d times across one tick", changes));
    end
  endtask

  // Reads every power snapshot once while every channel runs. Each holds the second that ended at the
  // last sb_tick word, so its seconds count is the number of sb_tick words so far, its sum is at most
  // 128 * 128 for every word of that second, and from the third second on it is complete and on.
  task automatic check_all_snapshots();
    int checked;
    checked = 0;
    for (int snapshot = 0; snapshot < 2 * SIDEBANDS && !stream_done; snapshot++) begin
      logic [7:0] status;
      logic [47:0] data;
      int ticks_before;
      int seconds;
      longint bound;
      ticks_before = out_ticks;
      ring_read(8'h40 + 8'(snapshot), status, data);
      if (status !== 8'h01) begin
        fail($sformatf("snapshot %02h returned status %02h", 8'h40 + snapshot, status));
        continue;
      end
      seconds = ticks_before == out_ticks ? ticks_before : data[45:40];
      if (data[45:40] != 6'(ticks_before) && data[45:40] != 6'(out_ticks))
        fail($sformatf("snapshot %02h seconds count %0d between output ticks %0d and %0d", 8'h40 + snapshot, data[45:40],
                       ticks_before, out_ticks));
      if (seconds < 2 || seconds > 255)
        continue;
      bound = 64'd16384 * longint'((out_tick_cycle[seconds - 1] - out_tick_cycle[seconds - 2]) / 32);
      if (longint'(data[39:0]) > bound)
        fail($sformatf("snapshot %02h sum %0d over %0d for its second", 8'h40 + snapshot, data[39:0], bound));
      if (seconds >= 3 && data[47:46] != 2'b00)
        fail($sformatf("snapshot %02h of second %0d has flags %b", 8'h40 + snapshot, seconds, data[47:46]));
      checked++;
    end
    if (checked != 2 * SIDEBANDS)
      fail($sformatf("only %0d of %0d power snapshots read back", checked, 2 * SIDEBANDS));
    else
      $display("snapshots: %0d power snapshots read back", checked);
  endtask

  // RUNS
  task automatic run_case_stream(input bit early_ticks, input bit required_latency, input string label);
    stream_done = 1'b0;
    log_start();
    fork
      begin
        drive_lines(0, lines);
        repeat (800) @(negedge clk_core);
        stream_done = 1'b1;
      end
      begin
        check_registers(early_ticks);
        if (test_name == "workload") begin
          check_all_snapshots();
          check_snapshot_order(1);
        end
        while (!stream_done)
          ring_pass(2'(random_range(0, 3)), 6'(random_range(1, 63)), 8'(random32()), {random32(), random32()});
      end
    join
    log_on = 1'b0;
    compare_words(0, log_count, words, label);
    measure_latency(0, log_count, words, required_latency, label);
  endtask

  task automatic run_workload();
    load_case();
    start_up();
    apply_configuration();
    run_case_stream(1'b0, 1'b1, case_name);
    print_figures();
  endtask

  task automatic run_servo();
    int outer [SIDEBANDS];
    int counted;
    load_case();
    start_up();
    apply_configuration();
    run_case_stream(1'b0, 1'b0, case_name);
    counted = 0;
    for (int sideband = 0; sideband < SIDEBANDS; sideband++)
      outer[sideband] = 0;
    for (int word = words / 2; word < words; word++) begin
      int index;
      index = tick_log + 32 * word;
      if (index >= log_count || out_log[index][WIDTH] !== 1'b1)
        continue;
      counted++;
      for (int sideband = 0; sideband < SIDEBANDS; sideband++) begin
        logic [1:0] code;
        code = out_log[index][2 * sideband +: 2];
        if (code == 2'b00 || code == 2'b11)
          outer[sideband]++;
      end
    end
    if (counted < 100)
      fail($sformatf("servo: only %0d words to count the outer states in", counted));
    // The share of a servo that runs on a tone or a small signal moves in steps, so a window of a few hundred
    // words is held to 0.08 of the target.
    for (int sideband = 0; sideband < SIDEBANDS; sideband++) begin
      real share;
      real wanted;
      if (shadow[8'h08 + sideband / 2][2] == 1'b0)
        continue;
      share = real'(outer[sideband]) / real'(counted);
      wanted = real'(shadow[8'h10 + sideband]) / 256.0;
      $display("servo: sideband %0d outer share %0.3f, target %0.3f", sideband, share, wanted);
      if (share < wanted - 0.08 || share > wanted + 0.08)
        fail($sformatf("servo: sideband %0d outer share %0.3f, target %0.3f", sideband, share, wanted));
    end
  endtask

  // Ticks with valid words before ready are ignored and counted. The first comes in the first cycle after
  // the core reset pin is released, while the reset synchronizer still holds the core, so it may or may not
  // be counted; the two later ones fall between the synchronizer's release and ready.
  localparam int EARLY_TICKS = 3;
  localparam int EARLY_TICKS_COUNTED = 2;

  task automatic release_core_with_tick();
    @(posedge clk_core);
    #(core_period_ns * (0.1 + 0.3 * random_fraction()));
    rst_core_n = 1'b1;
    for (int cycle = 0; cycle < 41; cycle++) begin
      @(negedge clk_core);
      drive_idle();
      if (cycle == 0 || cycle == 12 || cycle == 40) begin
        smp_valid = 1'b1;
        smp_tick = 1'b1;
        smp_data = random32();
      end
    end
    @(negedge clk_core);
    drive_idle();
  endtask

  task automatic start_up_with_early_tick();
    #1.0;
    core_reset_assert();
    rst_ring_n = 1'b0;
    #(reset_minimum_ns + 100.0 * random_fraction());
    rst_ring_n = 1'b1;
    release_core_with_tick();
    ring_idle(RING_SYNC_SLACK + 9);
    wait_ready();
  endtask

  // After the stream the input phase stays set, so the missing-word counter goes on counting, once every
  // four cycles, while the other counters hold.
  localparam int MISSING_PAST = 17000;

  task automatic run_errors();
    logic [47:0] count [4];
    logic [7:0] status;
    logic [47:0] data;
    load_case();
    start_up_with_early_tick();
    apply_configuration();
    run_case_stream(1'b1, 1'b0, case_name);

    // a write clears its own counter only
    for (int counter = 0; counter < 4; counter++)
      ring_read(8'h60 + 8'(counter), status, count[counter]);
    if (count[1] == 0 || count[2] == 0 || count[3] == 0)
      fail($sformatf("errors: counters %0d %0d %0d %0d leave the clear test blind", count[0], count[1], count[2], count[3]));
    for (int cleared = 1; cleared <= 4; cleared++) begin
      write_expect(8'h60 + 8'(cleared % 4), {random32(), random32()}, 8'h01);
      for (int counter = 0; counter < 4; counter++) begin
        ring_read(8'h60 + 8'(counter), status, data);
        if (status !== 8'h01)
          fail($sformatf("errors: counter %0d read with status %02h", counter, status));
        else if (counter == 0 && cleared < 4 && data < count[0])
          fail($sformatf("errors: missing-word counter fell from %0d to %0d on a write of %02h", count[0], data, 8'h60 + cleared));
        else if (counter != 0 && counter <= cleared && data != 0)
          fail($sformatf("errors: counter %0d reads %0d after its write", counter, data));
        else if (counter > cleared && data != count[counter])
          fail($sformatf("errors: counter %0d moved from %0d to %0d on a write of %02h", counter, count[counter], data, 8'h60 + cleared));
        else if (counter == 0 && cleared == 4 && data > 64)
          fail($sformatf("errors: missing-word counter reads %0d just after its write", data));
      end
    end

    // the missing-word counter passes 2^14
    repeat (4 * MISSING_PAST) @(negedge clk_core);
    ring_read(8'h60, status, data);
    if (status !== 8'h01 || data < MISSING_PAST || data > MISSING_PAST + 200)
      fail($sformatf("errors: missing-word counter reads %0d with status %02h after %0d idle slots", data, status, MISSING_PAST));
  endtask

  task automatic run_enable();
    load_case();
    start_up();
    apply_configuration();
    if (event_count == 0)
      fail("enable: the case lists no events");
    run_case_stream(1'b0, 1'b0, case_name);
  endtask

  // The core reset comes while channel 5 is off and in the cycle after an off-frame tick has been taken,
  // and must leave nothing of either behind.
  task automatic run_lowlevel();
    load_case();
    start_up();
    write_expect(8'h0d, 48'h1, 8'h01);
    for (int word = 0; word < 14; word++) begin
      if (word > 0)
        repeat (2) @(negedge clk_core);
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_tick = 1'b1;
      smp_diode = word % 2 == 1;
      smp_data = random32();
      @(negedge clk_core);
      drive_idle();
    end
    @(negedge clk_core);
    core_reset_pulse(reset_minimum_ns);
    ring_idle(RING_SYNC_SLACK + 9);
    wait_ready();
    check_configuration();
    for (int counter = 0; counter < 4; counter++)
      read_expect(8'h60 + 8'(counter), 48'd0, 8'h01);
    apply_configuration();
    run_case_stream(1'b0, 1'b1, case_name);
    print_figures();
  endtask

  task automatic run_core_reset();
    int reset_log;
    int words_first;
    int latency_first;
    load_case();
    start_up();
    apply_configuration();

    // first pass, reset in mid-traffic
    stream_done = 1'b0;
    stream_stop = 1'b0;
    log_start();
    reset_log = -1;
    fork
      drive_lines(0, lines);
      begin
        wait (stream_line >= tick_line + lines / 3);
        #(core_period_ns * random_fraction());
        reset_log = int'(core_cycle) - log_base;
        core_reset_assert();
      end
      begin
        while (reset_log < 0)
          ring_pass(2'b10, 6'(random_range(1, 63)), 8'h64, '0);
        ring_idle(RING_SYNC_SLACK);
        read_expect(8'h64, 48'd0, 8'h02);
        write_expect(8'h10, 48'd100, 8'h02);
        read_expect(8'h00, 48'd0, 8'h02);
        ring_pass(2'b01, 6'd7, 8'h10, 48'd100);
        stream_stop = 1'b1;
        repeat (3) @(negedge clk_core);
        release_core_with_tick();
      end
    join
    log_on = 1'b0;
    compare_words(0, reset_log, words, "before the core reset");
    words_first = compared_words;
    measure_latency(0, reset_log, words_first, 1'b1, "before the core reset");
    latency_first = latency_max;

    // after the reset
    wait_ready();
    check_configuration();
    begin
      logic [7:0] status;
      logic [47:0] data;
      ring_read(8'h62, status, data);
      if (status !== 8'h01 || data < EARLY_TICKS_COUNTED || data > EARLY_TICKS)
        fail($sformatf("ignored ticks read %012h with status %02h after %0d early ticks", data, status, EARLY_TICKS));
      else
        note($sformatf("%0d of %0d early ticks counted", data, EARLY_TICKS));
    end
    read_expect(8'h64, reset_value(8'h64), 8'h01);
    apply_configuration();
    stream_stop = 1'b0;
    run_case_stream(1'b1, 1'b1, "after the core reset");
    if (latency_max != latency_first)
      fail($sformatf("latency %0d cycles after the core reset, %0d before", latency_max, latency_first));
    print_figures();
  endtask

  task automatic run_ring_reset();
    load_case();
    start_up();
    apply_configuration();
    stream_done = 1'b0;
    log_start();
    fork
      begin
        drive_lines(0, lines);
        repeat (800) @(negedge clk_core);
        stream_done = 1'b1;
      end
      begin
        logic [7:0] packet [9];
        int start;
        int cut;
        wait (stream_line >= tick_line + lines / 3);
        packet[0] = 8'h80;
        packet[1] = 8'h00;
        for (int position = 2; position < 9; position++)
          packet[position] = 8'h00;
        cut = random_range(2, 8);
        fork
          ring_send(packet, 9, start);
          begin
            ring_idle(cut);
            #(ring_period_ns * random_fraction());
            ring_reset_pulse(reset_minimum_ns);
          end
        join
        ring_idle(8 + RING_SYNC_SLACK);
        read_expect(8'h64, reset_value(8'h64) | 48'h2, 8'h01);
        check_configuration();
        while (!stream_done)
          ring_pass(2'(random_range(0, 3)), 6'(random_range(1, 63)), 8'(random32()), {random32(), random32()});
      end
    join
    log_on = 1'b0;
    compare_words(0, log_count, words, case_name);
    measure_latency(0, log_count, words, 1'b1, case_name);
    print_figures();
  endtask

  // Servo hold set and cleared during the stream. The hold is a configuration bit, so a ring reset
  // keeps it and a core reset clears it.
  task automatic run_hold();
    load_case();
    start_up();
    apply_configuration();
    if (event_count == 0)
      fail("hold: the case lists no events");
    run_case_stream(1'b0, 1'b1, case_name);
    print_figures();
    check_configuration();

    ring_reset_pulse(reset_minimum_ns);
    ring_idle(8 + RING_SYNC_SLACK);
    check_configuration();

    core_reset_pulse(reset_minimum_ns);
    ring_idle(RING_SYNC_SLACK + 9);
    wait_ready();
    check_configuration();
  endtask

  // Register map, status codes, hop counts and cut packets.
  task automatic run_ring();
    int live;
    int unknown;
    start_up();

    // every address up to 0x60, where the channel count moves the map, and a sample above
    live = 0;
    unknown = 0;
    for (int address = 0; address < 256; address++)
      if (address_exists(8'(address))) begin
        read_expect(8'(address), reset_value(8'(address)), 8'h01);
        live++;
      end else if (address % 7 == 0 || address < 8'h60) begin
        read_expect(8'(address), 48'd0, 8'h03);
        unknown++;
      end
    note($sformatf("%0d channels: %0d addresses read as registers, %0d answered 03", CHANNELS, live, unknown));
    foreach (shadow[address])
      if (address_writable(8'(address))) begin
        bit [47:0] value;
        value = {random32(), random32()};
        write_expect(8'(address), value, 8'h01);
        read_expect(8'(address), shadow[address], 8'h01);
      end
    for (int address = 0; address < 256; address++)
      if (!address_exists(8'(address)) && (address % 5 == 0 || address < 8'h20))
        write_expect(8'(address), {random32(), random32()}, 8'h03);
    for (int address = 8'h20; address <= 8'h64; address += 5)
      if (address_exists(8'(address)) && !address_writable(8'(address))) begin
        logic [7:0] status;
        ring_write(8'(address), {random32(), random32()}, status);
        if (address == 8'h20)
          note($sformatf("a write of a read-only register returns status %02h", status));
        if (status !== 8'h01 && status !== 8'h03)
          fail($sformatf("ring: write of read-only %02h returned status %02h", address, status));
        read_expect(8'(address), reset_value(8'(address)), 8'h01);
      end
    check_configuration();

    // step: the later of two writes is read back
    write_expect(8'h01, 48'h1111_2222, 8'h01);
    write_expect(8'h01, 48'h3333_4444, 8'h01);
    read_expect(8'h01, 48'h3333_4444, 8'h01);

    // packets for other nodes and packets without an operation
    for (int hop = 1; hop < 64; hop++)
      ring_pass(hop % 2 ? 2'b01 : 2'b10, 6'(hop), 8'h02, {random32(), random32()});
    ring_pass(2'b00, 6'd0, 8'h02, 48'h1234_5678);
    ring_pass(2'b11, 6'd0, 8'h02, 48'h1234_5678);
    read_expect(8'h02, shadow[8'h02], 8'h01);

    // a start in the middle of a write ends it without a write
    for (int cut = 2; cut <= 6; cut++) begin
      logic [7:0] packet [9];
      int start;
      packet[0] = 8'h40;
      packet[1] = 8'h03;
      for (int position = 2; position < 8; position++)
        packet[position] = 8'(random32() | 1);
      packet[8] = 8'h00;
      ring_send(packet, cut, start);
      read_expect(8'h03, shadow[8'h03], 8'h01);
    end

    // back-to-back packets at the minimum spacing
    for (int channel = 0; channel < CHANNELS; channel++)
      write_expect(8'(channel), 48'(32'h0101_0101 * channel), 8'h01);
    for (int channel = 0; channel < CHANNELS; channel++)
      read_expect(8'(channel), 48'(32'h0101_0101 * channel), 8'h01);

    // a status read right behind a write
    // Only a write to a known address keeps the node busy, so the read gets 02 behind a write of a target
    // and 01 behind a write to an unknown or read-only address.
    close_read(8'h10, 9, 8'h02);
    for (int gap = 9; gap <= 12; gap++) begin
      close_read(8'h30, gap, 8'h01);
      close_read(8'h64, gap, 8'h01);
    end
  endtask

  // Sends a write of address, then a status read that starts gap ring cycles after it.
  task automatic close_read(input bit [7:0] address, input int gap, input bit [7:0] expected_status);
    logic [7:0] first [9];
    logic [7:0] second [9];
    logic [8:0] returned [9];
    logic [47:0] data;
    int start;

    first[0] = 8'h40;
    first[1] = address;
    for (int position = 2; position < 9; position++)
      first[position] = 8'h00;
    first[2] = 8'(shadow[address]);
    second[0] = 8'h80;
    second[1] = 8'h64;
    for (int position = 2; position < 9; position++)
      second[position] = 8'h00;
    for (int position = 0; position < gap + 9; position++) begin
      @(negedge clk_ring);
      if (position == gap)
        start = ring_cycle;
      ring_din_start = position == 0 || position == gap;
      if (position >= gap)
        ring_din = second[position - gap];
      else if (position < 9)
        ring_din = first[position];
      else
        ring_din = '0;
    end
    @(negedge clk_ring);
    ring_din = '0;
    ring_din_start = 1'b0;
    ring_collect(start, returned);
    for (int position = 0; position < 6; position++)
      data[8 * position +: 8] = returned[2 + position][7:0];
    if (returned[8] !== {1'b0, expected_status})
      fail($sformatf("ring: status read %0d cycles behind a write of %02h returned status %0h, expected %02h",
                     gap, address, returned[8], expected_status));
    else if (expected_status == 8'h01 && data !== reset_value(8'h64))
      fail($sformatf("ring: status read %0d cycles behind a write of %02h returned %012h", gap, address, data));
    wait (int'(ring_cycle) >= start + 17);
  endtask

  // Data bytes that left before the node could see the core reset carry no valid value. Every later data
  // byte of a read with status 02 must be 0.
  function automatic bit late_bytes_zero(input logic [47:0] data, input int offset);
    for (int position = 0; position < 6; position++)
      if (position + 2 + 8 > offset + RING_SYNC_SLACK + 1 && data[8 * position +: 8] !== 8'd0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Resets at their minimum length from a random start, and swept over every cycle of a transfer.
  int sweep_status [5][3];

  task automatic sweep_transfer(input int kind, input int offset);
    logic [7:0] packet [9];
    logic [8:0] returned [9];
    logic [7:0] status;
    logic [47:0] data;
    int start;
    bit [47:0] old_value;
    bit [47:0] value;
    bit is_write;
    bit core_hit;
    bit ring_hit;
    bit [7:0] address;

    address = 8'(random_range(0, CHANNELS - 1));
    is_write = kind % 2 == 0;
    core_hit = kind == 0 || kind == 1 || kind == 4;
    ring_hit = kind == 2 || kind == 3 || kind == 4;
    old_value = {16'd0, random32()};
    write_expect(address, old_value, 8'h01);
    value = {16'd0, random32()};
    packet[0] = is_write ? 8'h40 : 8'h80;
    packet[1] = address;
    for (int position = 0; position < 6; position++)
      packet[2 + position] = is_write ? value[8 * position +: 8] : 8'h00;
    packet[8] = 8'h00;

    fork
      begin
        ring_send(packet, 9, start);
        ring_collect(start, returned);
      end
      begin
        ring_idle(offset);
        #(ring_period_ns * random_fraction());
        fork
          if (core_hit)
            core_reset_pulse(reset_minimum_ns);
          if (ring_hit)
            ring_reset_pulse(reset_minimum_ns);
        join
      end
    join
    status = returned[8][7:0];
    for (int position = 0; position < 6; position++)
      data[8 * position +: 8] = returned[2 + position][7:0];

    // a status seen from a node that was not reset must be honest
    if (!ring_hit)
      sweep_status[kind][status === 8'h01 ? 0 : status === 8'h02 ? 1 : 2]++;
    if (!ring_hit && returned[8][8] === 1'b0) begin
      if (status !== 8'h01 && status !== 8'h02)
        fail($sformatf("sweep %0d at %0d: status %02h", kind, offset, status));
      if (!is_write && status === 8'h01 && data !== old_value[47:0] && data !== 48'd0)
        fail($sformatf("sweep %0d at %0d: read returned %012h with status 01, register held %012h", kind, offset, data, old_value));
      if (!is_write && status === 8'h02 && !late_bytes_zero(data, offset))
        fail($sformatf("sweep %0d at %0d: read returned %012h with status 02, register held %012h", kind, offset, data, old_value));
    end

    ring_idle(8 + RING_SYNC_SLACK);
    if (core_hit)
      wait_ready();
    if (core_hit) begin
      read_expect(address, 48'd0, 8'h01);
    end else begin
      logic [47:0] after;
      ring_read(address, status, after);
      if (status !== 8'h01)
        fail($sformatf("sweep %0d at %0d: first read after the ring reset returned status %02h", kind, offset, status));
      else if (after !== old_value && !(is_write && offset >= 8 && after === value))
        fail($sformatf("sweep %0d at %0d: register holds %012h, was %012h, write of %012h", kind, offset, after, old_value, value));
      shadow[address] = after;
    end
  endtask

  task automatic run_resets();
    // random start: both pins high, traffic on every input
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    random_traffic = 1'b1;
    shadow_reset();
    repeat (random_range(20, 200)) begin
      @(negedge clk_ring);
      ring_din = 8'(random32());
      ring_din_start = random32() % 9 == 0;
    end
    @(negedge clk_ring);
    ring_din = '0;
    ring_din_start = 1'b0;

    // both at their minimum length together
    #(ring_period_ns * random_fraction());
    fork
      core_reset_pulse(reset_minimum_ns);
      ring_reset_pulse(reset_minimum_ns);
    join
    ring_idle(8 + RING_SYNC_SLACK);
    wait_ready();
    check_configuration();

    // the core alone, in traffic
    write_expect(8'h05, 48'h0bad_cafe, 8'h01);
    #(ring_period_ns * random_fraction());
    core_reset_pulse(reset_minimum_ns);
    wait_ready();
    check_configuration();

    // the ring alone
    write_expect(8'h05, 48'h0bad_cafe, 8'h01);
    write_expect(8'h11, 48'd90, 8'h01);
    #(ring_period_ns * random_fraction());
    ring_reset_pulse(reset_minimum_ns);
    ring_idle(8 + RING_SYNC_SLACK);
    check_configuration();

    // swept over the cycles of a write and of a read
    for (int kind = 0; kind < 5; kind++) begin
      for (int offset = 0; offset <= 16; offset++)
        sweep_transfer(kind, offset);
      if (kind < 2)
        note($sformatf("core reset over a %0s: %0d times status 01, %0d times 02, %0d other",
                       kind == 0 ? "write" : "read", sweep_status[kind][0], sweep_status[kind][1], sweep_status[kind][2]));
    end
    random_traffic = 1'b0;
    check_configuration();
  endtask

  // MAIN
  initial begin
    random_traffic = 1'b0;
    log_on = 1'b0;
    stream_stop = 1'b0;
    stream_done = 1'b0;
    stream_line = 0;
    tick_cycle = -1;
    tick_log = -1;
    core_cycle = 0;
    ring_cycle = 0;
    errors = 0;
    prints = 0;
    ring_resets = 0;
    ring_seen_reset = 1'b0;
    ring_was_low = 1'b0;
    ring_release_cycle = 0;
    packet_place = 1000;
    packet_acting = 1'b0;
    packet_read = 1'b0;
    packet_trusted = 1'b0;
    ring_check = 1'b0;
    core_check = 1'b0;
    core_reset_time = 0.0;
    core_reset_low = 1'b0;
    ring_low_before = 1'b0;
    last_event_cycle = -1;
    last_valid_cycle = -1;
    last_data = '0;
    latency_channels = 0;
    foreach (sweep_status[kind, outcome])
      sweep_status[kind][outcome] = 0;
    for (int slot = 0; slot < RING_HISTORY; slot++) begin
      din_history[slot] = '0;
      dout_history[slot] = '0;
      din_place[slot] = 1000;
      din_acting[slot] = 1'b0;
      din_read[slot] = 1'b0;
      din_trusted[slot] = 1'b0;
    end
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    drive_idle();
    ring_din = '0;
    ring_din_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_scan_in = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name == "core_reset" || test_name == "ring_reset" ? "workload" : test_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.142;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193);
    void'(random32());
    ring_period_ns = 40.0 * (1.0 + 0.004 * (random_fraction() - 0.5));
    ring_offset_ns = 40.0 * random_fraction();
    reset_minimum_ns = 4.0 * (ring_period_ns > 40.0 ? ring_period_ns : 40.0);
    $display("RUN test %s case %s seed %0d: clk_core %0.4f ns, clk_ring %0.4f ns from %0.3f ns",
             test_name, case_name, seed, core_period_ns, ring_period_ns, ring_offset_ns);
    clocks_go = 1'b1;

    case (test_name)
      "workload": run_workload();
      "servo": run_servo();
      "errors": run_errors();
      "enable": run_enable();
      "lowlevel": run_lowlevel();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "resets": run_resets();
      "hold": run_hold();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  localparam int WATCHDOG_US = 4000;

  initial begin
    wait (clocks_go);
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us", WATCHDOG_US));
    finish_run();
  end

endmodule
