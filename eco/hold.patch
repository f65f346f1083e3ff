--- a/rtl/bbc_regs.sv
+++ b/rtl/bbc_regs.sv
@@ -16,6 +16,7 @@
   output logic [CHANNELS-1:0]     cfg_step_write,
   output logic [2*CHANNELS-1:0]   cfg_if_sel,
   output logic [CHANNELS-1:0]     cfg_enable,
+  output logic [CHANNELS-1:0]     cfg_hold,
   output logic [16*CHANNELS-1:0]  cfg_target,
   input  logic [32*CHANNELS-1:0]  threshold,
   input  logic [192*CHANNELS-1:0] power,
@@ -124,6 +125,7 @@
       for (int c = 0; c < CHANNELS; c++) begin
         cfg_if_sel[2*c +: 2] <= 2'(c % 4);
         cfg_enable[c]        <= 1'b1;
+        cfg_hold[c]          <= 1'b0;
         cfg_step_write[c]    <= 1'b0;
       end
     end else begin
@@ -132,6 +134,7 @@
         if (write_strobe && address == 8'(8 + c)) begin
           cfg_if_sel[2*c +: 2] <= data[1:0];
           cfg_enable[c]        <= data[2];
+          cfg_hold[c]          <= data[3];
         end
       end
     end
@@ -205,7 +208,7 @@
 
   // READ SELECT, FIRST STAGE
   logic [31:0] select_step;
-  logic [2:0]  select_control;
+  logic [3:0]  select_control;
   logic [7:0]  select_target;
   logic [15:0] select_threshold;
   logic [47:0] select_power;
@@ -221,7 +224,7 @@
     for (int c = 0; c < CHANNELS; c++) begin
       if (address[2:0] == 3'(c)) begin
         select_step    <= cfg_step[32*c +: 32];
-        select_control <= {cfg_enable[c], cfg_if_sel[2*c +: 2]};
+        select_control <= {cfg_hold[c], cfg_enable[c], cfg_if_sel[2*c +: 2]};
       end
     end
     for (int s = 0; s < SIDEBANDS; s++) begin
--- a/rtl/bbc.sv
+++ b/rtl/bbc.sv
@@ -71,6 +71,7 @@
   logic [CHANNELS-1:0]     cfg_step_write;
   logic [2*CHANNELS-1:0]   cfg_if_sel;
   logic [CHANNELS-1:0]     cfg_enable;
+  logic [CHANNELS-1:0]     cfg_hold;
   logic [16*CHANNELS-1:0]  cfg_target;
   logic [32*CHANNELS-1:0]  threshold;
   logic [192*CHANNELS-1:0] power;
@@ -112,6 +113,7 @@
     .cfg_step_write   (cfg_step_write),
     .cfg_if_sel       (cfg_if_sel),
     .cfg_enable       (cfg_enable),
+    .cfg_hold         (cfg_hold),
     .cfg_target       (cfg_target),
     .threshold        (threshold),
     .power            (power),
@@ -378,6 +380,7 @@
     .eng_valid     (eng_valid),
     .eng_diode     (eng_diode),
     .enable        (cfg_enable[H-1:0]),
+    .hold          (cfg_hold[H-1:0]),
     .target        (cfg_target[16*H-1:0]),
     .nibbles       (nibbles[4*H-1:0]),
     .out_strobe    (),
@@ -401,6 +404,7 @@
     .eng_valid     (eng_valid),
     .eng_diode     (eng_diode),
     .enable        (cfg_enable[CHANNELS-1:H]),
+    .hold          (cfg_hold[CHANNELS-1:H]),
     .target        (cfg_target[16*CHANNELS-1:16*H]),
     .nibbles       (nibbles[4*CHANNELS-1:4*H]),
     .out_strobe    (out_strobe),
--- a/rtl/bbc_sideband.sv
+++ b/rtl/bbc_sideband.sv
@@ -15,6 +15,7 @@
   input  logic                     eng_diode,
 
   input  logic [CHANNELS-1:0]      enable,
+  input  logic [CHANNELS-1:0]      hold,           // servo hold, sampled in the settle cycle
   input  logic [16*CHANNELS-1:0]   target,         // sideband 2c+k in bits 8(2c+k)+7:8(2c+k)
 
   output logic [4*CHANNELS-1:0]    nibbles,
@@ -124,7 +125,7 @@
     logic clk_engine;      // eng_strobe
     logic clk_word;        // s2_strobe
     logic clk_step;        // run
-    logic clk_servo;       // settle
+    logic clk_servo;       // settle, unless held
     logic clk_snapshot;    // snapshot
 
     bbc_bank_gate u_engine_gate (
@@ -158,7 +159,7 @@
     bbc_bank_gate u_servo_gate (
       .clk         (clk_gated[c]),
       .rst_n       (rst_n),
-      .load        (settle),
+      .load        (settle && !hold[c]),
       .test_enable (scan_en),
       .clk_gated   (clk_servo)
     );
--- a/model/bbc.py
+++ b/model/bbc.py
@@ -41,6 +41,7 @@
         self.step_written = [False] * channels
         self.select = [c % 4 for c in range(channels)]
         self.enable = [True] * channels
+        self.hold = [False] * channels
         self.target = [DEFAULT_TARGET] * (2 * channels)
 
     def write(self, address, data):
@@ -51,6 +52,7 @@
         elif CONTROL <= address < CONTROL + channels:
             self.select[address - CONTROL] = data & 3
             self.enable[address - CONTROL] = bool(data & 4)
+            self.hold[address - CONTROL] = bool(data & 8)
         elif TARGET <= address < TARGET + 2 * channels:
             self.target[address - TARGET] = data & 0xFF
         else:
@@ -214,7 +216,9 @@
 def run(channels, cfg_writes, stream, events=(), variant=(3, 160)):
     """Run the data path.
 
-    events: (line, address, data) writes applied at output word line + 7.
+    events: (line, address, data) writes applied at output word line + 7. A
+    fourth item, the cycle in the frame at which the testbench starts the
+    write, leaves the model unchanged.
     variant: (words, samples) after the event word at which the write is
     seen by the output side and by the mixer (the specification leaves it
     free within a window).
@@ -231,7 +235,7 @@
     # control and target changes at their effect points
     in_changes = [dict() for _ in range(channels)]
     out_changes = {}
-    for line, address, data in events:
+    for line, address, data, *_ in events:
         word = line + TICK_WORD
         out_word = word + variant[0]
         in_sample = FRAME_WORDS * (word - TICK_WORD) + variant[1]
@@ -240,6 +244,7 @@
             in_changes[channel].setdefault(in_sample, []).extend(
                 [("enable", bool(data & 4)), ("select", data & 3)])
             out_changes.setdefault(out_word, []).append(("enable", channel, bool(data & 4)))
+            out_changes.setdefault(out_word, []).append(("hold", channel, bool(data & 8)))
         elif TARGET <= address < TARGET + 2 * channels:
             out_changes.setdefault(out_word, []).append(("target", address - TARGET, data & 0xFF))
         else:
@@ -256,6 +261,7 @@
 
     sidebands = 2 * channels
     enable = list(config.enable)
+    hold = list(config.hold)
     target = list(config.target)
     servo = [SERVO_RESET] * sidebands
     sums = [[0, 0] for _ in range(sidebands)]
@@ -269,11 +275,15 @@
     tick_words = []
     thresholds = [[] for _ in range(sidebands)]
     values = [[] for _ in range(sidebands)]
+    moves = [[] for _ in range(sidebands)]     # the servo would change at this word without hold
     enables = []
+    holds = []
     for word in range(TICK_WORD, final + 1):
         for kind, index, value in out_changes.get(word, ()):
             if kind == "enable":
                 enable[index] = value
+            elif kind == "hold":
+                hold[index] = value
             else:
                 target[index] = value
         _, tick, diode = samples[FRAME_WORDS * (word - TICK_WORD)]
@@ -304,15 +314,21 @@
             for k, value in enumerate(sideband_values(delayed, hilbert)):
                 s = 2 * channel + k
                 values[s].append(value)
+                moved = False
                 if enable[channel]:
                     code = quantize(value, servo[s] >> 6)
                     data |= code << (4 * channel + 2 * k)
                     if running:
-                        servo[s] = servo_update(servo[s], code, target[s])
+                        update = servo_update(servo[s], code, target[s])
+                        moved = update != servo[s]
+                        if not hold[channel]:
+                            servo[s] = update
                         reduced = value >> 9
                         sums[s][int(diode)] = (sums[s][int(diode)] + reduced * reduced) & SUM_MASK
                 thresholds[s].append(servo[s] >> 6)
+                moves[s].append(moved)
         enables.append(list(enable))
+        holds.append(list(hold))
         words.append((int(tick), int(running), data))
 
     result = Result()
@@ -324,7 +340,9 @@
     result.tick_words = tick_words
     result.thresholds = thresholds
     result.values = values
+    result.moves = moves
     result.enables = enables
+    result.holds = holds
     result.stage_figures = stage_figures
     result.first_word = TICK_WORD
     return result
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -123,7 +123,7 @@
 # EXPECTED REGISTERS AND MASK
 
 def event_words(events):
-    return [(line + TICK_WORD, address, data) for line, address, data in events]
+    return [(line + TICK_WORD, address, data) for line, address, data, *_ in events]
 
 
 def certainty(result, events):
@@ -138,9 +138,21 @@
     for channel in range(channels):
         enable = result.config.enable[channel]
         timeline = []
+        hold_timeline = []
+        control = (result.config.select[channel], enable, result.config.hold[channel])
+        last_control = -math.inf
         for word, address, data in event_words(events):
             if address == bbc.CONTROL + channel:
-                timeline.append((word, bool(data & 4)))
+                if word <= last_control + EVENT_WINDOW:
+                    raise ValueError(f"control writes of channel {channel} at words {last_control} and {word} overlap")
+                last_control = word
+                written = (data & 3, bool(data & 4), bool(data & 8))
+                # A write that keeps the IF select and the enable acts on the servo hold alone.
+                if written[:2] != control[:2]:
+                    timeline.append((word, written[1], control[2] and written[2]))
+                if written[2] != control[2]:
+                    hold_timeline.append(word)
+                control = written
             elif address in (bbc.TARGET + 2 * channel, bbc.TARGET + 2 * channel + 1):
                 s = address - bbc.TARGET
                 for q in range(word, first + words):
@@ -150,9 +162,10 @@
         servo_certain_until = first + words
         windows = set()
         state = {}
-        for word, value in timeline:
+        for word, value, held in timeline:
             windows.update(range(word, word + EVENT_WINDOW + 1))
-            servo_certain_until = min(servo_certain_until, word)
+            if not held:
+                servo_certain_until = min(servo_certain_until, word)
             low = FRAME_WORDS * (word - TICK_WORD) + EVENT_SAMPLES[0]
             high = FRAME_WORDS * (word - TICK_WORD) + EVENT_SAMPLES[1]
             if any(low <= n <= high for n in tick_samples):
@@ -162,6 +175,17 @@
             data_certain_from = restart + 14 if value else math.inf
             state[word + EVENT_WINDOW + 1] = value
         data_uncertain_from = timeline[0][0] if timeline else math.inf
+
+        # Where the hold lands does not matter when neither servo of the
+        # channel would move in the words in which it can land.
+        for word in hold_timeline:
+            span = range(word, word + EVENT_WINDOW + 1)
+            quiet = (word < servo_certain_until
+                     and all(q < data_uncertain_from or q >= data_certain_from for q in span)
+                     and not any(result.moves[2 * channel + k][q - first] for q in span for k in (0, 1)
+                                 if q - first < words))
+            if not quiet:
+                servo_certain_until = min(servo_certain_until, word)
         for q in range(first, first + words):
             enable = state.get(q, enable)
             index = q - first
@@ -237,8 +261,13 @@
 
 def check_variants(channels, cfg, stream, events, nominal, masks, entries):
     """Every compared bit and register must hold wherever in its window an event lands."""
-    for variant in ((1, EVENT_SAMPLES[0]), (1, EVENT_SAMPLES[1]),
-                    (EVENT_WINDOW, EVENT_SAMPLES[0]), (EVENT_WINDOW, EVENT_SAMPLES[1])):
+    variants = [(1, EVENT_SAMPLES[0]), (1, EVENT_SAMPLES[1]),
+                (EVENT_WINDOW, EVENT_SAMPLES[0]), (EVENT_WINDOW, EVENT_SAMPLES[1])]
+
+    # A hold acts on the servos at one word, so every word of the window is tried.
+    if any(holds != nominal.holds[0] for holds in nominal.holds):
+        variants += [(words, EVENT_SAMPLES[0]) for words in range(2, EVENT_WINDOW)]
+    for variant in variants:
         other = bbc.run(channels, cfg, stream, events, variant)
         for index, (a, b) in enumerate(zip(nominal.words, other.words)):
             if a[:2] != b[:2] or (a[2] ^ b[2]) & masks[index]:
@@ -293,8 +322,9 @@
         f"tick_lines = {' '.join(str(word - TICK_WORD) for word in result.tick_words)}",
         f"first_valid_line = {FIRST_VALID_WORD - TICK_WORD}",
     ]
-    for line, address, data in events:
-        meta.append(f"event = word {line} write {address:02x} {data:012x}")
+    for line, address, data, *offset in events:
+        start = f" offset {offset[0]}" if offset else ""
+        meta.append(f"event = word {line}{start} write {address:02x} {data:012x}")
     if events:
         meta.append(f"event_window = {EVENT_WINDOW}")
     meta.extend(notes)
@@ -474,13 +504,77 @@
                 raise ValueError(f"sums: power sum {d} of sideband {s} does not carry out of its low half")
 
 
+def case_hold(root, channels):
+    # Channel 0 is held from the start against a tone in its band. Channel 1
+    # has target 0 on both sidebands, so that its servos move only on the
+    # tone bursts. Its hold is set and cleared where the servos rest, at
+    # several cycles of the frame, and a burst comes in every stretch with
+    # and without the hold. Channel 2 is held while disabled, and enabled
+    # with the hold set.
+    stream = Stream(seed=83, frames=420, tick_frames=32, lead=2)
+    workload_signals(stream)
+    stream.tones[0] = [(40, 0.1013, 0.3)]
+    stream.noise[0] = 10.0
+    lo = [0.0900, 0.2000, 0.0400, 0.3600, 0.1400, 0.2300]
+    burst = lo[1] + 0.02
+    for word in (75, 165, 265, 360):
+        first = FRAME_WORDS * word
+        stream.bursts.append((0, first, [round(50 * math.cos(2 * math.pi * burst * n) + stream.rng.gauss(0.0, 10.0))
+                                         for n in range(first, first + 200)]))
+    cfg = workload_cfg(channels, lo, WORKLOAD_SELECT)
+    cfg.append((bbc.CONTROL + 0, 8 | 4 | WORKLOAD_SELECT[0]))
+    cfg.append((bbc.CONTROL + 2, 8 | WORKLOAD_SELECT[2]))
+    cfg.append((bbc.TARGET + 2, 0))
+    cfg.append((bbc.TARGET + 3, 0))
+
+    # (line, address, data, cycle offset of the write's start)
+    run_1 = 4 | WORKLOAD_SELECT[1]
+    events = [(20, bbc.CONTROL + 2, WORKLOAD_SELECT[2], 3),
+              (50, bbc.CONTROL + 1, 8 | run_1, 0),
+              (70, bbc.CONTROL + 2, 8 | WORKLOAD_SELECT[2], 27),
+              (100, bbc.CONTROL + 2, 8 | 4 | WORKLOAD_SELECT[2], 14),
+              (130, bbc.CONTROL + 1, run_1, 11),
+              (225, bbc.CONTROL + 1, 8 | run_1, 22),
+              (310, bbc.CONTROL + 1, run_1, 31),
+              (345, bbc.CONTROL + 1, 8 | run_1, 6)]
+    reads = [(0, "status", ()), (1, "threshold", (0, 1, 2, 3)), (2, "threshold", (2, 3)),
+             (3, "threshold", (2, 3)), (4, "threshold", (2, 3, 4, 5)), (5, "power", (2, 3)),
+             (6, "threshold", (0, 1, 2)), (7, "threshold", (2, 3)), (8, "threshold", (2, 3, 4, 5)),
+             (9, "threshold", (2, 3)), (10, "threshold", (2, 3)), (11, "threshold", (0, 1, 2, 3, 4, 5))]
+    notes = ["event_rule = the write starts the given number of cycles after the strobe cycle of expect line N "
+             "and must complete within event_window words"]
+    lines = stream.build()
+    result = write_case(root, case_name("hold", channels), "servo hold on channel 0 from the start, set three "
+                        "times and cleared twice on channel 1 around tone bursts with the writes started at "
+                        "cycles 0 to 31 of the frame, and on channel 2 cleared and set while it is disabled, "
+                        "then enabled with the hold set", channels, cfg, lines, events, reads, notes)
+
+    # Every threshold read must be answered, and the hold must show in them.
+    entries = expected_registers(result, events, result.input.framing_cycle, len(lines), reads)
+    answered = {(tick, address) for tick, address, _ in entries}
+    for tick, kind, sidebands in reads:
+        for s in sidebands if kind == "threshold" else ():
+            if (tick, bbc.THRESHOLD + s) not in answered:
+                raise ValueError(f"hold: threshold {s} moves or is left open around tick {tick}")
+    free_cfg = [(address, data & ~8 if bbc.CONTROL <= address < bbc.CONTROL + channels else data)
+                for address, data in cfg]
+    free = bbc.run(channels, free_cfg, lines, [(line, address, data & ~8) for line, address, data, _ in events])
+    for channel in (0, 1, 2):
+        differ = [tick for tick, address, value in entries
+                  if address in (bbc.THRESHOLD + 2 * channel, bbc.THRESHOLD + 2 * channel + 1)
+                  and value != free.thresholds[address - bbc.THRESHOLD][result.tick_words[tick] - result.first_word]]
+        if not differ:
+            raise ValueError(f"hold: the threshold reads of channel {channel} are the same without the hold")
+
+
 def channel_cases(function):
     return {case_name(function.__name__[len("case_"):], channels):
             (lambda root, channels=channels: function(root, channels)) for channels in CHANNEL_COUNTS}
 
 
 CASES = {**channel_cases(case_workload), **channel_cases(case_servo), **channel_cases(case_errors),
-         **channel_cases(case_enable), **channel_cases(case_lowlevel), **channel_cases(case_sums)}
+         **channel_cases(case_enable), **channel_cases(case_lowlevel), **channel_cases(case_sums),
+         "hold": lambda root: case_hold(root, CHANNELS)}
 
 
 def main():
--- a/tb/bbc_tb.sv
+++ b/tb/bbc_tb.sv
@@ -133,6 +133,7 @@
   bit has_mask;
   int event_count;
   int event_word [16];
+  int event_offset [16];
   bit [7:0] event_address [16];
   bit [47:0] event_data [16];
 
@@ -163,6 +164,7 @@
     int meta_channels;
     int value;
     int word;
+    int offset;
     bit [7:0] address;
     bit [47:0] data;
 
@@ -242,8 +244,16 @@
         meta_words = value;
       else if ($sscanf(line, "channels = %d", value) == 1)
         meta_channels = value;
+      else if ($sscanf(line, "event = word %d offset %d write %h %h", word, offset, address, data) == 4 && event_count < 16) begin
+        event_word[event_count] = word;
+        event_offset[event_count] = offset;
+        event_address[event_count] = address;
+        event_data[event_count] = data;
+        event_count++;
+      end
       else if ($sscanf(line, "event = word %d write %h %h", word, address, data) == 3 && event_count < 16) begin
         event_word[event_count] = word;
+        event_offset[event_count] = 0;
         event_address[event_count] = address;
         event_data[event_count] = data;
         event_count++;
@@ -298,7 +308,7 @@
     if (address < 8'h08)
       return 48'hFFFF_FFFF;
     if (address < 8'h10)
-      return 48'h7;
+      return 48'hF;
     if (address < 8'h20)
       return 48'hFF;
     if (address < 8'h30)
@@ -840,8 +850,8 @@
   bit stream_done;
 
   // Reads every regs.hex entry after its output tick and before the next one, and starts every event
-  // write in the strobe cycle of its expect line. A read is held back when an event is due before it
-  // would end.
+  // write in the strobe cycle of its expect line, or as many cycles after it as the event's offset says.
+  // A read is held back when an event is due before it would end.
   //
   // A read takes at most 17.5 ring cycles from the call: up to one to the first falling edge of clk_ring,
   // then 16.5 to send its nine bytes and collect them after the ring's 8-cycle loop. The window adds a
@@ -852,7 +862,7 @@
   int packet_core_cycles;
 
   function automatic int event_cycle(input int index);
-    return log_base + first_tick_log + 32 * event_word[index];
+    return log_base + first_tick_log + 32 * event_word[index] + event_offset[index];
   endfunction
 
   task automatic check_registers(input bit early_ticks);
@@ -1276,6 +1286,28 @@
     print_figures();
   endtask
 
+  // Servo hold set and cleared during the stream. The hold is a configuration bit, so a ring reset
+  // keeps it and a core reset clears it.
+  task automatic run_hold();
+    load_case();
+    start_up();
+    apply_configuration();
+    if (event_count == 0)
+      fail("hold: the case lists no events");
+    run_case_stream(1'b0, 1'b1, case_name);
+    print_figures();
+    check_configuration();
+
+    ring_reset_pulse(reset_minimum_ns);
+    ring_idle(8 + RING_SYNC_SLACK);
+    check_configuration();
+
+    core_reset_pulse(reset_minimum_ns);
+    ring_idle(RING_SYNC_SLACK + 9);
+    wait_ready();
+    check_configuration();
+  endtask
+
   // Register map, status codes, hop counts and cut packets.
   task automatic run_ring();
     int live;
@@ -1615,6 +1647,7 @@
       "ring_reset": run_ring_reset();
       "ring": run_ring();
       "resets": run_resets();
+      "hold": run_hold();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
--- a/tests/units/bbc_sideband_tb.sv
+++ b/tests/units/bbc_sideband_tb.sv
@@ -19,6 +19,7 @@
   logic                     eng_valid = 1'b0;
   logic                     eng_diode = 1'b0;
   logic [CHANNELS-1:0]      enable = '1;
+  logic [CHANNELS-1:0]      hold = '0;
   logic [16*CHANNELS-1:0]   target = '0;
   logic [4*CHANNELS-1:0]    nibbles;
   logic                     out_strobe;
@@ -87,8 +88,10 @@
   int saturated_low = 0;
   int frame_word = 0;
   int move_offset = 16;
+  int hold_offset = 16;
   bit enable_moved [32];
   bit target_moved [32];
+  bit hold_moved [32];
 
   function automatic logic [15:0] pick(int n);
     case ($urandom_range(0, 9))
@@ -132,6 +135,7 @@
       flight.push_back(entry);
       frame_word = word;
       move_offset = (7 * word) % 32;
+      hold_offset = (11 * word + 5) % 32;
       word <= word + 1;
     end else begin
       eng_i <= $urandom;
@@ -162,6 +166,19 @@
         enable_moved[move_offset] = 1'b1;
       end
     end
+    // The hold moves at its own offset. Channel 0 is held only now and
+    // then, so that its upper servo still reaches its limit.
+    if (cycle >= 10 && (cycle - 9) % 32 == hold_offset) begin
+      if (frame_word % 3 != 0) begin
+        int c;
+        c = $urandom_range(1, CHANNELS - 1);
+        hold[c] <= !hold[c];
+        hold_moved[hold_offset] = 1'b1;
+      end
+      if (frame_word % 1000 == 200 || frame_word % 1000 == 230) begin
+        hold[0] <= !hold[0];
+      end
+    end
   end
 
   // REFERENCE AND CHECK
@@ -174,22 +191,31 @@
 
   // Each threshold, snapshot and nibble is compared with the model in every
   // cycle after the reset. A new snapshot shows in the cycle after
-  // out_strobe and a new threshold one cycle later.
+  // out_strobe and a new threshold one cycle later. The servo update of a
+  // word is kept back for that cycle, because the hold is taken in it.
   logic [CHANNELS-1:0]    sampled_enable = '1;
   logic [16*CHANNELS-1:0] sampled_target = '0;
+  logic [CHANNELS-1:0]    run_hold = '0;
   logic [3:0]             shown_nibbles [CHANNELS];
   int                     shown_servo [SIDEBANDS];
-  int                     next_servo [SIDEBANDS];
+  int                     pending_servo [SIDEBANDS];
+  bit                     pending [CHANNELS];
   logic [47:0]            shown_power [SIDEBANDS][2];
   int                     checked_cycles = 0;
+  int                     held_words = 0;
+  int                     hold_rises = 0;     // hold set between the update cycle and the next
+  int                     hold_falls = 0;
 
   initial begin
     for (int c = 0; c < CHANNELS; c++) begin
       shown_nibbles[c] = 4'd0;
     end
+    for (int c = 0; c < CHANNELS; c++) begin
+      pending[c] = 1'b0;
+    end
     for (int s = 0; s < SIDEBANDS; s++) begin
       shown_servo[s] = 1024 * 64;
-      next_servo[s] = 1024 * 64;
+      pending_servo[s] = 1024 * 64;
       shown_power[s][0] = '0;
       shown_power[s][1] = '0;
     end
@@ -211,6 +237,24 @@
       end
     end
 
+    // The servos of a word that ran load now, unless held in this cycle.
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (pending[c]) begin
+        if (hold[c] && !run_hold[c]) hold_rises++;
+        if (!hold[c] && run_hold[c]) hold_falls++;
+        if (hold[c]) begin
+          held_words++;
+        end else begin
+          for (int k = 0; k < 2; k++) begin
+            servo[2 * c + k] = pending_servo[2 * c + k];
+            if (servo[2 * c + k] == 0) saturated_low++;
+            if (servo[2 * c + k] == 4194303) saturated_high++;
+          end
+        end
+        pending[c] = 1'b0;
+      end
+    end
+
     // The unit took this word's enables and targets in the previous cycle.
     if (out_strobe) begin
       word_t entry;
@@ -260,21 +304,17 @@
           share = int'(entry.target[8*s +: 8]);
           reduced = value >>> 9;
           if (entry.valid && entry.on[c]) begin
-            servo[s] += (code == 0 || code == 3) ? 256 - share : -share;
-            if (servo[s] < 0) begin
-              servo[s] = 0;
-              saturated_low++;
-            end
-            if (servo[s] > 4194303) begin
-              servo[s] = 4194303;
-              saturated_high++;
-            end
+            pending_servo[s] = servo[s] + ((code == 0 || code == 3) ? 256 - share : -share);
+            if (pending_servo[s] < 0) pending_servo[s] = 0;
+            if (pending_servo[s] > 4194303) pending_servo[s] = 4194303;
+            pending[c] = 1'b1;
             sum[s][entry.diode] += reduced * reduced;
           end
         end
         if (!entry.on[c]) want = 4'd0;
         shown_nibbles[c] = want;
       end
+      run_hold = hold;
     end
 
     if (cycle > 3) begin
@@ -288,8 +328,7 @@
     end
 
     for (int s = 0; s < SIDEBANDS; s++) begin
-      shown_servo[s] = next_servo[s];
-      next_servo[s] = servo[s];
+      shown_servo[s] = servo[s];
       for (int d = 0; d < 2; d++) begin
         shown_power[s][d] = {channel_off[s / 2], incomplete, 6'(seconds), 40'(snap[s][d])};
       end
@@ -306,13 +345,17 @@
       errors++;
     end
     for (int offset = 0; offset < 32; offset++) begin
-      if (!enable_moved[offset] || !target_moved[offset]) begin
-        $display("FAIL: frame offset %0d without an enable move (%0d) or a target move (%0d)", offset, enable_moved[offset], target_moved[offset]);
+      if (!enable_moved[offset] || !target_moved[offset] || !hold_moved[offset]) begin
+        $display("FAIL: frame offset %0d without an enable move (%0d), a target move (%0d) or a hold move (%0d)", offset, enable_moved[offset], target_moved[offset], hold_moved[offset]);
         errors++;
       end
     end
+    if (held_words == 0 || hold_rises == 0 || hold_falls == 0) begin
+      $display("FAIL: hold not exercised (held words %0d, set after the update cycle %0d, cleared after it %0d)", held_words, hold_rises, hold_falls);
+      errors++;
+    end
     if (errors == 0) begin
-      $display("UNIT PASS sideband CHANNELS=%0d GATE_OPEN=%0d words=%0d cycles=%0d", CHANNELS, GATE_OPEN, word, checked_cycles);
+      $display("UNIT PASS sideband CHANNELS=%0d GATE_OPEN=%0d words=%0d cycles=%0d held=%0d rises=%0d falls=%0d", CHANNELS, GATE_OPEN, word, checked_cycles, held_words, hold_rises, hold_falls);
     end else begin
       $display("UNIT FAIL sideband CHANNELS=%0d GATE_OPEN=%0d errors=%0d", CHANNELS, GATE_OPEN, errors);
       $fatal(1);
