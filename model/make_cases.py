#!/usr/bin/env python3
import math
import pathlib
import random
import sys
import time

import bbc
from bbc import FRAME_WORDS, TICK_WORD, FIRST_VALID_WORD
from coefficients import HB1, HB2, HB3, HILBERT
from tables import COS, NSIN

CYCLES_PER_WORD = 4
FRAME_CYCLES = 32
LATENCY_MIN = 436                     # group delay, no output can come earlier
LATENCY_MAX = 650                     # the specification's bound
EVENT_WINDOW = 6                      # words in which an event write must complete
EVENT_SAMPLES = (109, 211)            # mixer effect of an event, samples after the event word's centre
BENCH_EVENTS = 16                     # event lines that the bench reads; it drops any after these
READ_MARGIN = 16


def step_of(frequency):
    return round(frequency * (1 << 32)) & 0xFFFFFFFF


# STREAM

class Stream:
    def __init__(self, seed, frames, tick_frames, lead=3, early_words=5):
        self.rng = random.Random(seed)
        self.frames = frames
        self.tick_frames = tick_frames
        self.lead = lead
        self.early_words = early_words
        self.tones = [[] for _ in range(4)]
        self.squares = [[] for _ in range(4)]
        self.noise = [0.0] * 4
        self.tones_end = [None] * 4
        self.bursts = []
        self.diode_period = 40
        self.missing = set()
        self.misplaced = {}
        self.offframe = set()
        self.extra_ticks = set()
        self.clipped = 0

    def sample(self, lane, n, noise):
        value = noise
        if self.tones_end[lane] is not None and n >= self.tones_end[lane]:
            return round(value)
        for amplitude, frequency, phase in self.tones[lane]:
            value += amplitude * math.cos(2 * math.pi * frequency * n + phase)
        for amplitude, frequency, phase in self.squares[lane]:
            value += amplitude if math.cos(2 * math.pi * frequency * n + phase) >= 0 else -amplitude
        value = round(value)
        if not -128 <= value <= 127:
            self.clipped += 1
        return max(-128, min(127, value))

    def build(self):
        words = self.early_words + self.frames * FRAME_WORDS
        bursts = {}
        for lane, start, values in self.bursts:
            for offset, value in enumerate(values):
                bursts[(lane, start + offset)] = value
        cycles = self.lead + CYCLES_PER_WORD * words + 2
        stream = [(0, 0, 0, 0)] * cycles
        for w in range(words):
            n = w - self.early_words
            data = 0
            for lane in range(4):
                noise = self.rng.gauss(0.0, self.noise[lane])
                value = bursts.get((lane, n), self.sample(lane, n, noise))
                data |= (value & 0xFF) << (8 * lane)
            tick = int(n >= 0 and n % (FRAME_WORDS * self.tick_frames) == 0)
            tick |= int(n in self.offframe or n in self.extra_ticks)
            diode = int(((n + 5) // self.diode_period) % 2)
            cycle = self.lead + CYCLES_PER_WORD * w
            if n in self.missing:
                continue
            stream[cycle] = (1, tick, diode, data)
        for n, (offset, tick) in self.misplaced.items():
            cycle = self.lead + CYCLES_PER_WORD * (n + self.early_words) + offset
            stream[cycle] = (1, tick, 1, self.rng.getrandbits(32))
        return stream


def stream_line(entry):
    valid, tick, diode, data = entry
    return f"{valid << 34 | tick << 33 | diode << 32 | data:09x}"


def saturating_burst(step, word, path):
    """Full-scale samples that drive output word `word` of one channel as far as they can."""
    weights3 = {}
    if path == "hilbert":
        for k, h in enumerate(HILBERT):
            weights3[word - k] = h / 8192
    else:
        weights3[word - TICK_WORD] = 1.0
    weights2 = {}
    for j, weight in weights3.items():
        for k, h in enumerate(HB3):
            weights2[2 * j + 11 - k] = weights2.get(2 * j + 11 - k, 0.0) + weight * h / 8192
    weights1 = {}
    for p, weight in weights2.items():
        for k, h in enumerate(HB2):
            weights1[2 * p + 3 - k] = weights1.get(2 * p + 3 - k, 0.0) + weight * h / 8192
    weights0 = {}
    for m, weight in weights1.items():
        for k, h in enumerate(HB1):
            weights0[2 * m + 3 - k] = weights0.get(2 * m + 3 - k, 0.0) + weight * h / 8192
    start = min(weights0)
    values = []
    for n in range(start, max(weights0) + 1):
        table = NSIN if path == "hilbert" else COS
        mixer = table[(step * n & 0xFFFFFFFF) >> 22]
        product = weights0.get(n, 0.0) * mixer
        values.append(127 if product > 0 else -128 if product < 0 else 0)
    return start, values


# EXPECTED REGISTERS AND MASK

def event_words(events):
    return [(line + TICK_WORD, address, data) for line, address, data, *_ in events]


def certainty(result, events):
    """Per channel and word: (mask of the nibble, sum certain)."""
    channels = result.channels
    words = len(result.words)
    first = result.first_word
    tick_samples = [n for n, (_, tick, _) in enumerate(result.input.samples) if tick]
    nibble_mask = [[0xF] * words for _ in range(channels)]
    sum_certain = [[True] * words for _ in range(channels)]
    threshold_certain = [[True] * words for _ in range(2 * channels)]
    for channel in range(channels):
        enable = result.config.enable[channel]
        timeline = []
        hold_timeline = []
        control = (result.config.select[channel], enable, result.config.hold[channel])
        last_control = -math.inf
        for word, address, data in event_words(events):
            if address == bbc.CONTROL + channel:
                if word <= last_control + EVENT_WINDOW:
                    raise ValueError(f"control writes of channel {channel} at words {last_control} and {word} overlap")
                last_control = word
                written = (data & 3, bool(data & 4), bool(data & 8))
                # A write that keeps the IF select and the enable acts on the servo hold alone.
                if written[:2] != control[:2]:
                    timeline.append((word, written[1], control[2] and written[2]))
                if written[2] != control[2]:
                    hold_timeline.append(word)
                control = written
            elif address in (bbc.TARGET + 2 * channel, bbc.TARGET + 2 * channel + 1):
                s = address - bbc.TARGET
                for q in range(word, first + words):
                    threshold_certain[s][q - first] = False
                    nibble_mask[channel][q - first] &= ~(1 << (2 * (s % 2)))
        data_certain_from = first
        servo_certain_until = first + words
        windows = set()
        state = {}
        for word, value, held in timeline:
            windows.update(range(word, word + EVENT_WINDOW + 1))
            if not held:
                servo_certain_until = min(servo_certain_until, word)
            low = FRAME_WORDS * (word - TICK_WORD) + EVENT_SAMPLES[0]
            high = FRAME_WORDS * (word - TICK_WORD) + EVENT_SAMPLES[1]
            if any(low <= n <= high for n in tick_samples):
                raise ValueError(f"a tick falls in the mixer window of the event at word {word}")
            later = [n for n in tick_samples if n > high]
            restart = later[0] // FRAME_WORDS + TICK_WORD if later else math.inf
            data_certain_from = restart + 14 if value else math.inf
            state[word + EVENT_WINDOW + 1] = value
        data_uncertain_from = timeline[0][0] if timeline else math.inf

        # Where the hold lands does not matter when neither servo of the
        # channel would move in the words in which it can land.
        for word in hold_timeline:
            span = range(word, word + EVENT_WINDOW + 1)
            quiet = (word < servo_certain_until
                     and all(q < data_uncertain_from or q >= data_certain_from for q in span)
                     and not any(result.moves[2 * channel + k][q - first] for q in span for k in (0, 1)
                                 if q - first < words))
            if not quiet:
                servo_certain_until = min(servo_certain_until, word)
        for q in range(first, first + words):
            enable = state.get(q, enable)
            index = q - first
            if q >= servo_certain_until:
                for k in (0, 1):
                    threshold_certain[2 * channel + k][index] = False
            data_ok = q < data_uncertain_from or q >= data_certain_from
            if q in windows:
                nibble_mask[channel][index] = 0
                sum_certain[channel][index] = False
            elif not enable:
                pass
            elif not data_ok:
                nibble_mask[channel][index] = 0
                sum_certain[channel][index] = False
            elif q >= servo_certain_until:
                nibble_mask[channel][index] &= 0b1010
    return nibble_mask, sum_certain, threshold_certain


def expected_registers(result, events, framing_cycle, stream_cycles, reads):
    """reads: list of (tick index, kind, indices) with kind power, threshold, counters or status."""
    _, sum_certain, threshold_certain = certainty(result, events)
    first = result.first_word
    ticks = result.tick_words
    entries = []
    for index, kind, selection in reads:
        word = ticks[index]
        following = ticks[index + 1] if index + 1 < len(ticks) else None
        if kind == "status":
            entries.append((index, bbc.STATUS, 0x03 | result.channels << 4))
        elif kind == "power":
            previous = ticks[index - 1] if index else first
            for s in selection:
                channel = s // 2
                if not all(sum_certain[channel][q - first] for q in range(previous, word)):
                    raise ValueError(f"power of sideband {s} at tick {index} is left open by an event")
                for d in (0, 1):
                    address = bbc.POWER + 2 * s + d
                    entries.append((index, address, result.snapshots[index][address]))
        elif kind == "threshold":
            if following is None or following + 2 >= first + len(result.words):
                raise ValueError(f"no tick after tick {index} to bound the threshold read")
            for s in selection:
                span = range(word - 2 - first, following + 3 - first)
                trace = {result.thresholds[s][i] for i in span}
                if len(trace) == 1 and all(threshold_certain[s][i] for i in span):
                    entries.append((index, bbc.THRESHOLD + s, trace.pop()))
        elif kind == "counters":
            if following is None:
                raise ValueError(f"no tick after tick {index} to bound the counter read")
            start = framing_cycle + FRAME_CYCLES * (word - TICK_WORD) + LATENCY_MIN - READ_MARGIN
            end = framing_cycle + FRAME_CYCLES * (following - TICK_WORD) + LATENCY_MAX + READ_MARGIN
            if end >= stream_cycles:
                raise ValueError(f"the stream ends before the counter read after tick {index}")
            for address in (bbc.MISSING, bbc.MISPLACED, bbc.IGNORED_TICKS, bbc.OFFFRAME_TICKS):
                if any(start <= cycle < end for cycle in result.input.errors[address]):
                    raise ValueError(f"counter {address:#04x} moves during the read after tick {index}")
                entries.append((index, address, result.input.counter(address, start)))
    return entries


def word_mask(result, events):
    nibble_mask, _, _ = certainty(result, events)
    masks = []
    for index in range(len(result.words)):
        mask = 0
        for channel in range(result.channels):
            mask |= nibble_mask[channel][index] << (4 * channel)
        masks.append(mask)
    return masks


def check_variants(channels, cfg, stream, events, nominal, masks, entries):
    """Every compared bit and register must hold wherever in its window an event lands."""
    variants = [(1, EVENT_SAMPLES[0]), (1, EVENT_SAMPLES[1]),
                (EVENT_WINDOW, EVENT_SAMPLES[0]), (EVENT_WINDOW, EVENT_SAMPLES[1])]

    # A hold acts on the servos at one word, so every word of the window is tried.
    if any(holds != nominal.holds[0] for holds in nominal.holds):
        variants += [(words, EVENT_SAMPLES[0]) for words in range(2, EVENT_WINDOW)]
    for variant in variants:
        other = bbc.run(channels, cfg, stream, events, variant)
        for index, (a, b) in enumerate(zip(nominal.words, other.words)):
            if a[:2] != b[:2] or (a[2] ^ b[2]) & masks[index]:
                raise AssertionError(f"variant {variant}: line {index} differs in compared bits")
        for tick, address, value in entries:
            if bbc.POWER <= address < bbc.MISSING:
                seen = {other.snapshots[tick][address]}
            elif bbc.THRESHOLD <= address < bbc.POWER:
                word = nominal.tick_words[tick] - nominal.first_word
                following = nominal.tick_words[tick + 1] - nominal.first_word
                seen = set(other.thresholds[address - bbc.THRESHOLD][word - 2:following + 3])
            else:
                continue
            if seen != {value}:
                raise AssertionError(f"variant {variant}: register {address:#04x} at tick {tick} differs")


# CASE WRITER

class CaseRefused(Exception):
    """A case that the generator does not write."""


def check_hold_shown(name, channels, cfg, stream, events, result, entries):
    """Every channel that a control write holds must read a threshold that no run without the hold shows."""
    control = range(bbc.CONTROL, bbc.CONTROL + channels)
    writes = cfg + [(address, data) for _, address, data, *_ in events]
    held = sorted({address - bbc.CONTROL for address, data in writes if address in control and data & 8})
    if not held:
        return
    free_cfg = [(address, data & ~8 if address in control else data) for address, data in cfg]
    free_events = [(line, address, data & ~8 if address in control else data, *offset)
                   for line, address, data, *offset in events]
    free = bbc.run(channels, free_cfg, stream, free_events)

    # A read shows the hold when its value is none of those that the free run takes while the read can run.
    shown = set()
    for tick, address, value in entries:
        if bbc.THRESHOLD <= address < bbc.THRESHOLD + 2 * channels:
            word = result.tick_words[tick] - result.first_word
            following = result.tick_words[tick + 1] - result.first_word
            if value not in free.thresholds[address - bbc.THRESHOLD][word - 2:following + 3]:
                shown.add((address - bbc.THRESHOLD) // 2)
    for channel in held:
        if channel not in shown:
            raise CaseRefused(f"{name}: channel {channel} is held, but none of its threshold reads differs "
                              "from a run without the hold")


def write_case(root, name, description, channels, cfg, stream, events=(), reads=(), notes=()):
    started = time.time()
    if len(events) > BENCH_EVENTS:
        raise CaseRefused(f"{name}: {len(events)} events, and the bench reads only the first {BENCH_EVENTS}")
    reads = sorted(reads, key=lambda read: read[0])
    result = bbc.run(channels, cfg, stream, events)
    framing = result.input.framing_cycle
    entries = expected_registers(result, events, framing, len(stream), reads)
    masks = word_mask(result, events)
    full = (1 << (4 * channels)) - 1
    if events:
        check_variants(channels, cfg, stream, events, result, masks, entries)
    check_hold_shown(name, channels, cfg, stream, events, result, entries)

    folder = root / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "in.hex").write_text("".join(stream_line(entry) + "\n" for entry in stream))
    (folder / "cfg.hex").write_text("".join(f"{address:02x} {data:012x}\n" for address, data in cfg))
    (folder / "expect.hex").write_text("".join(bbc.word_line(word) + "\n" for word in result.words))
    mask_path = folder / "mask.hex"
    if any(mask != full for mask in masks):
        mask_path.write_text("".join(f"{mask:08x}\n" for mask in masks))
    elif mask_path.exists():
        mask_path.unlink()
    regs_path = folder / "regs.hex"
    if entries:
        regs_path.write_text("".join(f"{tick} {address:02x} {value:012x}\n" for tick, address, value in entries))
    elif regs_path.exists():
        regs_path.unlink()
    meta = [
        f"description = {description}",
        f"channels = {channels}",
        f"cycles = {len(stream)}",
        f"words = {len(result.words)}",
        f"framing_cycle = {framing}",
        f"tick_lines = {' '.join(str(word - TICK_WORD) for word in result.tick_words)}",
        f"first_valid_line = {FIRST_VALID_WORD - TICK_WORD}",
    ]
    for line, address, data, *offset in events:
        start = f" offset {offset[0]}" if offset else ""
        meta.append(f"event = word {line}{start} write {address:02x} {data:012x}")
    if events:
        meta.append(f"event_window = {EVENT_WINDOW}")
    meta.extend(notes)
    (folder / "meta.txt").write_text("\n".join(meta) + "\n")
    seconds = time.time() - started
    stage_figures = ", ".join(f"{stage} {count}" for stage, count in sorted(result.stage_figures.items())) or "none"
    print(f"{name}: {len(stream)} cycles, {len(result.words)} words, {len(entries)} registers, "
          f"stage peaks and saturations: {stage_figures}, {seconds:.1f} s")
    return result


# CASES

WORKLOAD_LO = [0.0900, 0.3100, 0.0400, 0.3600, 0.1400, 0.2300, 0.4450, 0.2100]
WORKLOAD_SELECT = [0, 0, 1, 1, 2, 3, 2, 3]
CHANNELS = 6
CHANNEL_COUNTS = (6, 8)
COUNT_WORDS = {6: "six", 8: "eight"}


def case_name(base, channels):
    return base if channels == CHANNELS else f"{base}_ch{channels}"


def workload_signals(stream):
    stream.tones[0] = [(40, 0.1013, 0.3), (25, 0.2970, 1.1)]
    stream.tones[1] = [(45, 0.0521, 2.0), (30, 0.3517, 0.7)]
    stream.tones[2] = [(50, 0.1500, 0.1), (20, 0.4400, 2.9)]
    stream.tones[3] = [(30, 0.2219, 1.7), (20, 0.2040, 0.4)]
    stream.noise = [18.0, 15.0, 20.0, 28.0]


def workload_cfg(channels, lo, select):
    cfg = []
    for c in range(channels):
        cfg.append((bbc.STEP + c, step_of(lo[c])))
        cfg.append((bbc.CONTROL + c, 4 | select[c]))
    return cfg


def case_workload(root, channels):
    stream = Stream(seed=11, frames=560, tick_frames=64, lead=2)
    workload_signals(stream)
    cfg = workload_cfg(channels, WORKLOAD_LO, WORKLOAD_SELECT)
    cfg.append((bbc.TARGET + 11, 0))
    if channels == 8:
        cfg.append((bbc.TARGET + 15, 120))

    # one full-scale burst on IF 3 drives the Hilbert output of channel 5 into saturation
    start, values = saturating_burst(step_of(WORKLOAD_LO[5]), 300, "hilbert")
    stream.bursts.append((3, start, values))
    start, values = saturating_burst(step_of(WORKLOAD_LO[4]), 330, "centre")
    stream.bursts.append((2, start, values))

    reads = [(0, "status", ()), (0, "power", (0, 1)), (1, "power", (2, 3)),
             (2, "power", (0, 1, 5, 8, 10, 11)), (4, "power", (2, 3, 7))]
    if channels == 8:
        reads += [(1, "power", (12, 15)), (3, "power", (13, 14))]
    write_case(root, case_name("workload", channels), f"{COUNT_WORDS[channels]} channels on four IFs with "
               "tones, noise, diode toggling, ticks every 64 frames and two full-scale bursts",
               channels, cfg, stream.build(), reads=reads)


def case_servo(root, channels):
    stream = Stream(seed=23, frames=1200, tick_frames=64, lead=1)
    stream.tones[0] = [(10, 0.1100, 0.0)]
    stream.tones[1] = [(8, 0.0600, 1.0)]
    stream.tones[2] = [(6, 0.2500, 0.5)]
    stream.noise = [0.0, 8.0, 10.0, 12.0]
    lo = [0.1000, 0.1150, 0.0500, 0.2300, 0.3000, 0.3300, 0.1900, 0.4100]
    select = [0, 0, 1, 2, 3, 3, 3, 1]
    cfg = workload_cfg(channels, lo, select)
    targets = {0: 0, 1: 0, 2: 0, 3: 0, 4: 40, 5: 128, 6: 200, 7: 20, 8: 255}
    if channels == 8:
        targets.update({12: 60, 13: 150, 14: 230})
    for s, target in targets.items():
        cfg.append((bbc.TARGET + s, target))
    cfg.append((bbc.CONTROL + 5, 3))

    sidebands = range(2 * channels)
    reads = [(0, "status", ()), (0, "power", (10, 11)), (4, "threshold", sidebands),
             (4, "power", (4, 5, 10, 11)), (10, "threshold", sidebands), (16, "threshold", sidebands)]
    if channels == 8:
        reads += [(6, "power", (12, 13, 14, 15))]
    write_case(root, case_name("servo", channels), "servo targets from 0 to 255 with tones and noise, "
               "sideband 9 at the reset target, channel 5 disabled from the start",
               channels, cfg, stream.build(), reads=reads)


def case_errors(root, channels):
    stream = Stream(seed=37, frames=320, tick_frames=32, lead=5, early_words=9)
    workload_signals(stream)
    stream.missing = {12, 40, 41, 136, 199, 300}           # 136 is word 0 of frame 17
    stream.misplaced = {20: (1, 0), 55: (2, 0), 56: (3, 1), 401: (1, 0)}
    stream.missing.add(402)
    stream.misplaced[402] = (1, 0)                          # one word a cycle late
    stream.offframe = {260, 515}

    # a tick in every frame for a while, so that the seconds count wraps
    stream.extra_ticks = {FRAME_WORDS * frame for frame in range(200, 271)}
    cfg = workload_cfg(channels, WORKLOAD_LO, WORKLOAD_SELECT)
    reads = [(0, "status", ()), (3, "counters", ()), (4, "power", (0, 1, 6, 7)), (77, "power", (2, 3))]
    if channels == 8:
        reads += [(5, "power", (14, 15)), (78, "power", (12, 13))]
    write_case(root, case_name("errors", channels), "missing words, misplaced strobes (one with a tick), "
               "a word one cycle late, two off-frame ticks, then a tick in every frame until the seconds "
               "count wraps", channels, cfg, stream.build(), reads=reads)


def case_enable(root, channels):
    stream = Stream(seed=41, frames=265, tick_frames=32, lead=0)
    workload_signals(stream)
    cfg = workload_cfg(channels, WORKLOAD_LO, WORKLOAD_SELECT)
    events = [(33, bbc.CONTROL + 2, WORKLOAD_SELECT[2]), (123, bbc.CONTROL + 2, 4 | WORKLOAD_SELECT[2])]
    # At 6.25 ns the second after tick 3 holds seven reads and the write at word 123: six channels read 50 to 53 after tick 4.
    reads = [(0, "status", ()), (3, "power", (4, 5)), (4 if channels == CHANNELS else 3, "power", (8, 9)), (7, "power", (4, 5, 6, 7))]
    description = "channel 2 disabled at word 33 and enabled again at word 123"
    if channels == 8:
        events = [events[0], (56, bbc.CONTROL + 6, WORKLOAD_SELECT[6]), (65, bbc.CONTROL + 7, WORKLOAD_SELECT[7]),
                  (88, bbc.CONTROL + 6, 4 | WORKLOAD_SELECT[6]), events[1], (130, bbc.CONTROL + 7, 4 | WORKLOAD_SELECT[7])]
        reads += [(1, "power", (12, 13)), (2, "power", (14, 15)), (4, "power", (14, 15)), (6, "power", (12, 13))]
        description += ", channel 6 at words 56 and 88, channel 7 at words 65 and 130,"
    notes = ["event_rule = the write starts in the strobe cycle of expect line N and must complete "
             "within event_window words"]
    write_case(root, case_name("enable", channels), f"{description} by control writes during the stream",
               channels, cfg, stream.build(), events, reads, notes)


def case_lowlevel(root, channels):
    stream = Stream(seed=61, frames=1600, tick_frames=64, lead=1)
    stream.tones[0] = [(30, 0.3050, 0.4), (90, 0.3240, 1.3)]
    stream.tones_end[0] = 300 * FRAME_WORDS
    stream.noise = [0.35] * 4
    lo = [0.1000, 0.3100, 0.1150, 0.2300, 0.3300, 0.2200, 0.2700, 0.0600]
    select = [1, 0, 1, 2, 3, 2, 2, 3]
    cfg = workload_cfg(channels, lo, select)

    # Target 255 drives the threshold to 0 or 1, so that a sideband value a step
    # from 0 changes its code.
    for s in range(2 * channels):
        cfg.append((bbc.TARGET + s, 255))

    reads = [(0, "status", ())]
    for tick in (2, 20):
        reads.append((tick, "power", range(0, channels)))
        reads.append((tick + 1, "power", range(channels, 2 * channels)))
    write_case(root, case_name("lowlevel", channels), "every IF on noise of a third of an LSB at target 255, "
               "so that sideband values sit a few LSB from 0, with two loud tones on IF 0 for channel 1 in "
               "the first 300 frames, and every power snapshot read exactly at ticks 2 and 3 and at ticks 20 "
               "and 21", channels, cfg, stream.build(), reads=reads)


def case_sums(root, channels):
    # One sideband of every channel takes a full-scale square wave, so that a
    # second of 3000 frames carries out of both low halves of its power sums
    # with the diode toggling. A short second follows, to see the high halves
    # restart after a carry.
    frames = 3000
    stream = Stream(seed=71, frames=frames + 192, tick_frames=frames, lead=1)
    stream.extra_ticks = {FRAME_WORDS * (frames + 128)}
    stream.squares = [[(124, 0.13, 0.0)], [(124, 0.26, 0.5)], [(124, 0.37, 1.0)], [(124, 0.08, 1.5)]]
    stream.noise = [2.0] * 4
    lo = [0.1000, 0.1600, 0.2300, 0.2900, 0.3400, 0.4000, 0.0500, 0.1100]
    select = [0, 0, 1, 1, 2, 2, 3, 3]
    cfg = workload_cfg(channels, lo, select)

    loud = [s for s in range(2 * channels) if s % 4 in (0, 3)]
    reads = [(0, "status", ()), (1, "power", range(2 * channels)), (2, "power", loud)]
    result = write_case(root, case_name("sums", channels), "a full-scale square wave on every IF in the upper "
                        "sideband of even and the lower sideband of odd channels, the diode toggling every five "
                        "words, a first second of 3000 frames and a second of 128, every power snapshot read "
                        "exactly at tick 1 and those of the loud sidebands at tick 2", channels, cfg,
                        stream.build(), reads=reads)
    for s in loud:
        for d in (0, 1):
            if result.snapshots[1][bbc.POWER + 2 * s + d] & bbc.SUM_MASK < 1 << 20:
                raise ValueError(f"sums: power sum {d} of sideband {s} does not carry out of its low half")


def case_hold(root, channels):
    # Channel 0 is held from the start against a tone in its band. Channel 1
    # has target 0 on both sidebands, so that its servos move only on the
    # tone bursts. Its hold is set and cleared where the servos rest, at
    # several cycles of the frame, and a burst comes in every stretch with
    # and without the hold. Channel 2 is held while disabled, and enabled
    # with the hold set. At eight channels channel 3 is held from the start
    # as well, and channel 7, in slot 3 of the east sideband unit, is held
    # from the start and then cleared and set like channel 1 around bursts
    # of its own.
    stream = Stream(seed=83, frames=420, tick_frames=32, lead=2)
    workload_signals(stream)
    stream.tones[0] = [(40, 0.1013, 0.3)]
    stream.noise[0] = 10.0
    lo = [0.0900, 0.2000, 0.0400, 0.3600, 0.1400, 0.2300, 0.4450, 0.4000]
    select = [0, 0, 1, 1, 2, 3, 2, 0]
    bursts = [(lo[1] + 0.02, word, 25, stream.rng) for word in (75, 165, 265, 360)]
    if channels == 8:
        # Channel 7's bursts draw their noise apart, so that the stream noise stays that of six channels.
        noise = random.Random(89)
        bursts += [(lo[7] + 0.02, word, length, noise) for word, length in ((58, 15), (103, 19), (234, 25), (292, 13))]
    for frequency, word, length, rng in bursts:
        first = FRAME_WORDS * word
        stream.bursts.append((0, first, [round(50 * math.cos(2 * math.pi * frequency * n) + rng.gauss(0.0, 10.0))
                                         for n in range(first, first + FRAME_WORDS * length)]))
    cfg = workload_cfg(channels, lo, select)
    cfg.append((bbc.CONTROL + 0, 8 | 4 | select[0]))
    cfg.append((bbc.CONTROL + 2, 8 | select[2]))
    cfg.append((bbc.TARGET + 2, 0))
    cfg.append((bbc.TARGET + 3, 0))
    if channels == 8:
        cfg.append((bbc.CONTROL + 3, 8 | 4 | select[3]))
        cfg.append((bbc.CONTROL + 7, 8 | 4 | select[7]))
        cfg.append((bbc.TARGET + 14, 0))
        cfg.append((bbc.TARGET + 15, 0))

    # (line, address, data, cycle offset of the write's start)
    run_1 = 4 | select[1]
    events = [(20, bbc.CONTROL + 2, select[2], 3),
              (50, bbc.CONTROL + 1, 8 | run_1, 0),
              (70, bbc.CONTROL + 2, 8 | select[2], 27),
              (100, bbc.CONTROL + 2, 8 | 4 | select[2], 14),
              (130, bbc.CONTROL + 1, run_1, 11),
              (225, bbc.CONTROL + 1, 8 | run_1, 22),
              (310, bbc.CONTROL + 1, run_1, 31),
              (345, bbc.CONTROL + 1, 8 | run_1, 6)]
    reads = [(0, "status", ()), (1, "threshold", (0, 1, 2, 3)), (2, "threshold", (2, 3)),
             (3, "threshold", (2, 3)), (4, "threshold", (2, 3, 4, 5)), (5, "power", (2, 3)),
             (6, "threshold", (0, 1, 2)), (7, "threshold", (2, 3)), (8, "threshold", (2, 3, 4, 5)),
             (9, "threshold", (2, 3)), (10, "threshold", (2, 3)), (11, "threshold", (0, 1, 2, 3, 4, 5))]
    description = ("servo hold on channel 0 from the start, set three times and cleared twice on channel 1 around "
                   "tone bursts with the writes started at cycles 0 to 31 of the frame, and on channel 2 cleared "
                   "and set while it is disabled, then enabled with the hold set")
    if channels == 8:
        run_7 = 4 | select[7]
        events += [(94, bbc.CONTROL + 7, run_7, 19),
                   (140, bbc.CONTROL + 7, 8 | run_7, 5),
                   (261, bbc.CONTROL + 7, run_7, 29),
                   (330, bbc.CONTROL + 7, 8 | run_7, 13)]
        events.sort()
        reads += [(1, "threshold", (14, 15)), (2, "threshold", (6, 7, 14, 15)), (4, "threshold", (14, 15)),
                  (5, "threshold", (14, 15)), (7, "threshold", (6, 7, 14, 15)), (9, "threshold", (6, 7)),
                  (11, "threshold", (14, 15))]
        description += (", on channel 3 from the start, and on channel 7 from the start, cleared twice and set "
                        "twice around bursts of its own")
    notes = ["event_rule = the write starts the given number of cycles after the strobe cycle of expect line N "
             "and must complete within event_window words"]
    lines = stream.build()
    result = write_case(root, case_name("hold", channels), description, channels, cfg, lines, events, reads, notes)

    # Every threshold read must be answered.
    entries = expected_registers(result, events, result.input.framing_cycle, len(lines), reads)
    answered = {(tick, address) for tick, address, _ in entries}
    for tick, kind, sidebands in reads:
        for s in sidebands if kind == "threshold" else ():
            if (tick, bbc.THRESHOLD + s) not in answered:
                raise ValueError(f"hold: threshold {s} moves or is left open around tick {tick}")


def channel_cases(function):
    return {case_name(function.__name__[len("case_"):], channels):
            (lambda root, channels=channels: function(root, channels)) for channels in CHANNEL_COUNTS}


CASES = {**channel_cases(case_workload), **channel_cases(case_servo), **channel_cases(case_errors),
         **channel_cases(case_enable), **channel_cases(case_lowlevel), **channel_cases(case_sums),
         **channel_cases(case_hold)}


def main():
    import shutil
    import tempfile
    if sys.argv[1:2] == ["--schedule"]:
        if not sys.argv[2:]:
            sys.exit("make_cases.py --schedule: no case folder given")
        try:
            for folder in sys.argv[2:]:
                check_ring_schedule(pathlib.Path(folder))
        except ScheduleRefused as refusal:
            sys.exit(f"refused: {refusal}")
        return
    root = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    names = sys.argv[2:] or list(CASES)
    for name in names:
        # A case is written to a scratch folder and takes its place only when it is not refused.
        with tempfile.TemporaryDirectory() as scratch:
            try:
                CASES[name](pathlib.Path(scratch))
                check_ring_schedule(pathlib.Path(scratch) / name)
            except CaseRefused as refusal:
                sys.exit(f"refused, {root / name} left as it was: {refusal}")
            shutil.rmtree(root / name, ignore_errors=True)
            shutil.copytree(pathlib.Path(scratch) / name, root / name)


# RING SCHEDULE
# The full bench reads every regs.hex entry after its output tick and before the next one, and starts
# every event write in the strobe cycle of its line (plus its offset). A packet takes at most 17.5 ring
# cycles from the call, and the bench holds a read back when an event is due within 17.75 ring cycles;
# both are counted in core cycles, rounded up, at the slowest ring period that the bench draws and at
# the shortest core period at which any level runs the case: six channels run in the 160 MHz grade at
# 6.25 ns, eight channels only at 7.142 ns. A case whose reads and writes do not fit is refused.
RING_PERIOD_NS = 40.0 * 1.002
PACKET_RING_CYCLES = 17.5
WINDOW_RING_CYCLES = 17.75
CASE_PERIOD_NS = {6: 6.25, 8: 7.142}


class ScheduleRefused(CaseRefused):
    """A case folder whose reads and event writes do not fit, or that holds no case to check."""


def check_ring_schedule(folder):
    meta = {}
    events = []
    if not (folder / "meta.txt").is_file():
        raise ScheduleRefused(f"{folder}: no meta.txt, so this is not a case folder and its schedule cannot be checked")
    for line in (folder / "meta.txt").read_text().splitlines():
        key, _, value = line.partition(" = ")
        if key == "event":
            fields = value.split()
            offset = int(fields[3]) if fields[2] == "offset" else 0
            events.append(FRAME_CYCLES * int(fields[1]) + offset)
        meta[key] = value
    period = CASE_PERIOD_NS[int(meta["channels"])]
    packet = math.ceil(PACKET_RING_CYCLES * RING_PERIOD_NS / period)
    window = math.ceil(WINDOW_RING_CYCLES * RING_PERIOD_NS / period)
    ticks = [FRAME_CYCLES * int(line) for line in meta["tick_lines"].split()]
    regs = folder / "regs.hex"
    reads = [int(line.split()[0]) for line in regs.read_text().splitlines()] if regs.exists() else []
    events.sort()

    # The bench's loop, in core cycles from the first output tick: a read of tick k can start one cycle
    # after that tick, and only when no event is due within the window; an event write starts at its
    # cycle or when the packet before it ends, and may start at most one cycle late.
    cycle = 0
    spare = None
    while reads or events:
        start = max(cycle, ticks[reads[0]] + 1) if reads else None
        if start is not None and (not events or start + window <= events[0]):
            tick = reads.pop(0)
            cycle = start + packet
            if tick + 1 < len(ticks):
                room = ticks[tick + 1] - cycle
                if room < 0:
                    raise ScheduleRefused(f"{folder.name}: at {period} ns the second after tick {tick} cannot hold its "
                                     f"reads and event writes: a read ends {-room} core cycles after the next tick")
                if spare is None or room < spare[0]:
                    spare = (room, tick)
        else:
            event = events.pop(0)
            if cycle > event + 1:
                raise ScheduleRefused(f"{folder.name}: at {period} ns the event write at cycle {event} starts "
                                 f"{cycle - event} core cycles late behind a read")
            cycle = max(cycle, event) + packet
    figure = f"{spare[0]} core cycles to spare after tick {spare[1]}" if spare else "no reads"
    print(f"{folder.name}: ring schedule fits at {period} ns (packet {packet}, window {window} core cycles), {figure}")


if __name__ == "__main__":
    main()
