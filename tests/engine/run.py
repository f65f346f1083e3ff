#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
SRAM = os.path.join(KIT, "sg13g2_sram/verilog")
CELLS = os.path.join(KIT, "sg13g2_stdcell/verilog")
RTL = ["rtl/bbc_sram_64x64.sv", "rtl/bbc_clock_gate.sv", "rtl/bbc_bank_gate.sv", "rtl/bbc_mac_lane.sv",
       "rtl/bbc_filter_group.sv", "rtl/bbc_schedule.sv"]

# FILTER CHAIN
HALFBAND = (-256, 0, 2304, 4096, 2304, 0, -256)
HB3 = (-9, 0, 47, 0, -137, 0, 321, 0, -734, 0, 2560, 4096,
       2560, 0, -734, 0, 321, 0, -137, 0, 47, 0, -9)
HILBERT = (-66, 0, -383, 0, -1250, 0, -5034, 0, 5034, 0, 1250, 0, 383, 0, 66)


def sat16(value):
    return max(-32768, min(32767, value))


class Sequence:
    """Samples by index, zero below the first index that can be nonzero."""

    def __init__(self, values, start):
        self.values = values
        self.start = start

    def __getitem__(self, index):
        if index < self.start:
            return 0
        return self.values[index - self.start]


def stage(source, taps, lead, first, count):
    values = []
    for out in range(first, first + count):
        top = 2 * out + lead if lead is not None else out
        total = sum(h * source[top - k] for k, h in enumerate(taps) if h)
        values.append(sat16((total + 4096) >> 13))
    return Sequence(values, first)


def chain(samples_i, samples_q, words):
    x_i = Sequence(samples_i, 0)
    x_q = Sequence(samples_q, 0)
    count = len(samples_i)
    y1 = [stage(x, HALFBAND, 3, -1, count // 2) for x in (x_i, x_q)]
    y2 = [stage(y, HALFBAND, 3, -2, count // 4) for y in y1]
    y3 = [stage(y, HB3, 11, -6, count // 8) for y in y2]
    h = stage(y3[1], HILBERT, None, -6, count // 8)
    return y3[0], h


# STIMULUS
def stimulus(channels, frames, seed):
    rng = random.Random(seed)
    samples = 8 * frames
    columns_i = []
    columns_q = []
    for channel in range(channels):
        amplitude = (32767, 16352, 4000, 300)[channel % 4]
        column_i = [rng.randint(-amplitude - 1, amplitude) for _ in range(samples)]
        column_q = [rng.randint(-amplitude - 1, amplitude) for _ in range(samples)]
        # full-scale bursts drive every stage into saturation
        for start in range(200 + 37 * channel, samples, 900):
            for n in range(start, min(start + 120, samples)):
                level = 32767 if (n // 16) % 2 else -32768
                column_i[n] = level
                column_q[n] = -level - 1 if channel % 2 else level
        columns_i.append(column_i)
        columns_q.append(column_q)
    ticks = [frame == 0 or (frame % 37 == 0 and rng.random() < 0.8) for frame in range(frames)]
    diodes = [rng.random() < 0.5 for _ in range(frames)]
    return columns_i, columns_q, ticks, diodes


def pack(columns, n):
    word = 0
    for channel, column in enumerate(columns):
        word |= (column[n] & 0xFFFF) << (16 * channel)
    return word


def write_stimulus(folder, columns_i, columns_q, ticks, diodes, channels):
    digits = 4 * channels
    for name, columns in (("samples_i.hex", columns_i), ("samples_q.hex", columns_q)):
        with open(os.path.join(folder, name), "w") as handle:
            for n in range(len(columns[0])):
                handle.write("%0*x\n" % (digits, pack(columns, n)))
    with open(os.path.join(folder, "flags.hex"), "w") as handle:
        for tick, diode in zip(ticks, diodes):
            handle.write("%x\n" % (int(tick) | 2 * int(diode)))


# BUILD AND RUN
def schedule_constants():
    text = open(os.path.join(ROOT, "rtl/bbc_schedule_table.svh")).read()
    strobe = int(re.search(r"SCHEDULE_STROBE_ROW = (\d+);", text).group(1))
    frames = int(re.search(r"SCHEDULE_WORD_FRAMES = (\d+);", text).group(1))
    return strobe, frames


def simulate(folder, channels, frames, shift, simulator, four_state):
    parameters = ["-GCHANNELS=%d" % channels, "-GFRAMES=%d" % frames, "-GMIX_SHIFT=%d" % shift]
    # the kit's SRAM model is behavioural only with FUNCTIONAL defined
    sources = ["+define+FUNCTIONAL", "-I" + os.path.join(ROOT, "rtl"),
               os.path.join(SRAM, "RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
               os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(CELLS, "sg13g2_udp.v"), os.path.join(CELLS, "sg13g2_stdcell.v")]
    sources += [os.path.join(ROOT, path) for path in RTL + ["tests/engine/engine_tb.sv"]]
    if simulator == "four-state":
        command = four_state.split() + ["--top", "engine_tb", "+folder=" + folder]
        subprocess.run(command + parameters + sources, check=True, stdout=subprocess.DEVNULL)
        return
    objects = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "-j", "4", "--top-module", "engine_tb", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--Mdir", objects]
    subprocess.run(command + parameters + sources, check=True, stdout=subprocess.DEVNULL)
    subprocess.run([os.path.join(objects, "Vengine_tb"), "+folder=" + folder], check=True,
                   stdout=subprocess.DEVNULL)


def compare(folder, columns_i, columns_q, ticks, diodes, channels):
    strobe_row, word_frames = schedule_constants()
    strobe_cycle = (strobe_row + 1) % 32
    frame_offset = word_frames + (1 if strobe_row == 31 else 0)
    expected = [chain(columns_i[c], columns_q[c], 0) for c in range(channels)]
    samples = len(columns_i[0])
    words = 0
    errors = []
    first_tick = None
    ready = None
    for line in open(os.path.join(folder, "output.txt")):
        fields = line.split()
        if fields[0] == "ready":
            ready = int(fields[1])
            continue
        frame, cycle, tick, valid, diode = (int(value) for value in fields[1:6])
        try:
            eng_i = int(fields[6], 16)
            eng_h = int(fields[7], 16)
        except ValueError:
            errors.append("frame %d: unknown bits in %s %s" % (frame, fields[6], fields[7]))
            continue
        q = frame - frame_offset
        if cycle != strobe_cycle:
            errors.append("frame %d: strobe in frame cycle %d, not %d" % (frame, cycle, strobe_cycle))
        if 8 * q + 53 >= samples:
            continue
        centre_frame = q - 7
        want_tick = 0 <= centre_frame < len(ticks) and ticks[centre_frame]
        want_diode = 0 <= centre_frame < len(diodes) and diodes[centre_frame]
        if tick != want_tick or diode != want_diode or valid != (q >= 21):
            errors.append("word %d: flags tick %d valid %d diode %d" % (q, tick, valid, diode))
        if tick and first_tick is None:
            first_tick = 32 * frame + cycle
        for channel in range(channels):
            i3, h = expected[channel]
            got_i = (eng_i >> (16 * channel)) & 0xFFFF
            got_h = (eng_h >> (16 * channel)) & 0xFFFF
            if got_i != i3[q - 7] & 0xFFFF or got_h != h[q] & 0xFFFF:
                errors.append("word %d channel %d: eng_i %04x eng_h %04x, expected %04x %04x"
                              % (q, channel, got_i, got_h, i3[q - 7] & 0xFFFF, h[q] & 0xFFFF))
        words += 1
    return words, errors, strobe_cycle, frame_offset, first_tick, ready


def main():
    parser = argparse.ArgumentParser(description="random mixer samples through the engine, against the filter chain")
    parser.add_argument("--channels", type=int, default=8)
    parser.add_argument("--frames", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mix-shift", type=int, default=0, help="delay the mixer timing (a bad input)")
    parser.add_argument("--simulator", default="four-state", choices=("four-state", "verilator"))
    parser.add_argument("--four-state-command", default=os.environ.get("FOUR_STATE_COMMAND"),
                        help="command that compiles and runs a four-state simulation (see tools/)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/engine"))
    args = parser.parse_args()

    if args.simulator == "four-state" and not args.four_state_command:
        parser.error("the four-state run needs --four-state-command or FOUR_STATE_COMMAND")
    folder = os.path.join(args.build, "%s_ch%d_seed%d_shift%d" % (args.simulator, args.channels, args.seed,
                                                                  args.mix_shift))
    os.makedirs(folder, exist_ok=True)
    columns_i, columns_q, ticks, diodes = stimulus(args.channels, args.frames, args.seed)
    write_stimulus(folder, columns_i, columns_q, ticks, diodes, args.channels)
    if os.path.exists(os.path.join(folder, "output.txt")):
        os.remove(os.path.join(folder, "output.txt"))
    simulate(folder, args.channels, args.frames, args.mix_shift, args.simulator, args.four_state_command)
    words, errors, strobe_cycle, frame_offset, first_tick, ready = compare(
        folder, columns_i, columns_q, ticks, diodes, args.channels)
    for error in errors[:10]:
        print(error)
    latency = None if first_tick is None else first_tick + 1
    print("channels %d, %d words compared, %d mismatches, ready after %s cycles, eng_strobe in frame cycle %d, "
          "word q at frame q + %d, tick word latency %s cycles"
          % (args.channels, words, len(errors), ready, strobe_cycle, frame_offset, latency))
    if errors or words < args.frames // 2:
        print("ENGINE FAIL")
        return 1
    print("ENGINE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
