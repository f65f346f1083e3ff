from coefficients import HB1, HB2, HB3, HILBERT
from tables import COS, NSIN

FRAME_WORDS = 8
TICK_WORD = 7
CENTRE_DELAY = 7                      # I3[q - 7] meets h[q]
FIRST_VALID_WORD = 21
RESPONSE_AFTER = 109                  # samples after the centre that a word depends on
SERVO_RESET = 1024 << 6
SERVO_MAX = (1 << 22) - 1
SUM_MASK = (1 << 40) - 1
DEFAULT_TARGET = 82

# register addresses
STEP = 0x00
CONTROL = 0x08
TARGET = 0x10
THRESHOLD = 0x20
POWER = 0x40
MISSING = 0x60
MISPLACED = 0x61
IGNORED_TICKS = 0x62
OFFFRAME_TICKS = 0x63
STATUS = 0x64


def sat16(value):
    return max(-32768, min(32767, value))


def signed_byte(word, lane):
    value = (word >> (8 * lane)) & 0xFF
    return value - 256 if value & 0x80 else value


class Config:
    def __init__(self, channels):
        assert channels in (6, 8)
        self.channels = channels
        self.step = [0] * channels
        self.step_written = [False] * channels
        self.select = [c % 4 for c in range(channels)]
        self.enable = [True] * channels
        self.hold = [False] * channels
        self.target = [DEFAULT_TARGET] * (2 * channels)

    def write(self, address, data):
        channels = self.channels
        if STEP <= address < STEP + channels:
            self.step[address - STEP] = data & 0xFFFFFFFF
            self.step_written[address - STEP] = True
        elif CONTROL <= address < CONTROL + channels:
            self.select[address - CONTROL] = data & 3
            self.enable[address - CONTROL] = bool(data & 4)
            self.hold[address - CONTROL] = bool(data & 8)
        elif TARGET <= address < TARGET + 2 * channels:
            self.target[address - TARGET] = data & 0xFF
        else:
            raise ValueError(f"no configuration register at {address:#04x}")


# SAMPLER INPUT

class Input:
    def __init__(self, stream):
        self.samples = []             # (data, tick, diode) from the framing word on
        self.framing_cycle = None
        self.slot_cycles = []
        self.errors = {MISSING: [], MISPLACED: [], IGNORED_TICKS: [], OFFFRAME_TICKS: []}
        phase = None
        for cycle, (valid, tick, diode, data) in enumerate(stream):
            if phase is None:
                if not valid:
                    continue
                phase = cycle % 4
            if cycle % 4 != phase:
                if valid:
                    self.errors[MISPLACED].append(cycle)
                continue
            if not valid:
                self.errors[MISSING].append(cycle)
                data, tick, diode = 0, False, False
            if self.framing_cycle is None:
                if not tick:
                    continue
                self.framing_cycle = cycle
            elif tick and len(self.samples) % FRAME_WORDS:
                self.errors[OFFFRAME_TICKS].append(cycle)
                tick = False
            self.samples.append((data, bool(tick), bool(diode)))
            self.slot_cycles.append(cycle)
        if self.framing_cycle is None:
            raise ValueError("the stream never frames")

    def counter(self, address, before_cycle):
        return min(0xFFFF, sum(1 for cycle in self.errors[address] if cycle < before_cycle))


# NCO AND MIXER

def mix(samples, config, channel, changes):
    """changes: sample index -> list of (register, value) for this channel."""
    phase = 0
    step = 0
    pending = config.step_written[channel]
    restart = False
    select = config.select[channel]
    enabled = config.enable[channel]
    in_phase = []
    quadrature = []
    for n, (data, tick, _) in enumerate(samples):
        for register, value in changes.get(n, ()):
            if register == "enable":
                restart = restart or (value and not enabled)
                enabled = value
            elif register == "select":
                select = value
        if tick and (pending or restart):
            phase = 0
            step = config.step[channel]
            pending = False
            restart = False
        x = signed_byte(data, select)
        k = phase >> 22
        in_phase.append((x * COS[k] + 2) >> 2)
        quadrature.append((x * NSIN[k] + 2) >> 2)
        if enabled:
            phase = (phase + step) & 0xFFFFFFFF
    return in_phase, quadrature


# FILTERS

class Sequence:
    """v[n] for n >= low is values[n - low]; v[n] = 0 below low."""

    def __init__(self, low, values):
        self.low = low
        self.values = values

    @property
    def high(self):
        return self.low + len(self.values) - 1

    def __getitem__(self, n):
        if n < self.low:
            return 0
        return self.values[n - self.low]


def fir(source, taps, offset, factor, stage_figures, name):
    """out[m] = sat16((sum h[k] v[i-k] + 4096) >>> 13) at i = factor*m + offset."""
    pairs = [(k, h) for k, h in enumerate(taps) if h]
    low = -((offset - source.low) // factor)
    high = (source.high - offset) // factor
    values = []
    for m in range(low, high + 1):
        i = factor * m + offset
        total = 0
        for k, h in pairs:
            total += h * source[i - k]
        rounded = (total + 4096) >> 13
        result = sat16(rounded)
        if result != rounded:
            stage_figures[name] = stage_figures.get(name, 0) + 1
        values.append(result)
        peak = name + " peak"
        stage_figures[peak] = max(stage_figures.get(peak, 0), abs(result))
    return Sequence(low, values)


def filter_chain(in_phase, quadrature, stage_figures):
    """Return (I3, Q3, H): decimated I and Q and the Hilbert output h[q]."""
    outputs = []
    for component, samples in (("I", in_phase), ("Q", quadrature)):
        x = Sequence(0, samples)
        y1 = fir(x, HB1, 3, 2, stage_figures, "HB1")
        y2 = fir(y1, HB2, 3, 2, stage_figures, "HB2")
        y3 = fir(y2, HB3, 11, 2, stage_figures, "HB3")
        outputs.append(y3)
    i3, q3 = outputs
    h = fir(q3, HILBERT, 0, 1, stage_figures, "HILBERT")
    return i3, q3, h


# SIDEBANDS, SERVO, POWER, OUTPUT

def sideband_values(delayed, hilbert):
    return delayed - hilbert, delayed + hilbert


def servo_update(accumulator, code, target):
    if code in (0, 3):
        return min(SERVO_MAX, accumulator + 256 - target)
    return max(0, accumulator - target)


def quantize(value, threshold):
    if value < -threshold:
        return 0
    if value < 0:
        return 1
    if value < threshold:
        return 2
    return 3


class Result:
    pass


def last_word(sample_count):
    return (sample_count - 1 - RESPONSE_AFTER) // FRAME_WORDS + TICK_WORD


def run(channels, cfg_writes, stream, events=(), variant=(3, 160)):
    """Run the data path.

    events: (line, address, data) writes applied at output word line + 7. A
    fourth item, the cycle in the frame at which the testbench starts the
    write, leaves the model unchanged.
    variant: (words, samples) after the event word at which the write is
    seen by the output side and by the mixer (the specification leaves it
    free within a window).
    """
    config = Config(channels)
    for address, data in cfg_writes:
        config.write(address, data)
    source = Input(stream)
    samples = source.samples
    final = last_word(len(samples))
    if final < FIRST_VALID_WORD:
        raise ValueError("stream too short")

    # control and target changes at their effect points
    in_changes = [dict() for _ in range(channels)]
    out_changes = {}
    for line, address, data, *_ in events:
        word = line + TICK_WORD
        out_word = word + variant[0]
        in_sample = FRAME_WORDS * (word - TICK_WORD) + variant[1]
        if CONTROL <= address < CONTROL + channels:
            channel = address - CONTROL
            in_changes[channel].setdefault(in_sample, []).extend(
                [("enable", bool(data & 4)), ("select", data & 3)])
            out_changes.setdefault(out_word, []).append(("enable", channel, bool(data & 4)))
            out_changes.setdefault(out_word, []).append(("hold", channel, bool(data & 8)))
        elif TARGET <= address < TARGET + 2 * channels:
            out_changes.setdefault(out_word, []).append(("target", address - TARGET, data & 0xFF))
        else:
            raise ValueError(f"events can write control and target only, not {address:#04x}")

    stage_figures = {}
    centre = []
    hilbert_out = []
    for channel in range(channels):
        in_phase, quadrature = mix(samples, config, channel, in_changes[channel])
        i3, _, h = filter_chain(in_phase, quadrature, stage_figures)
        centre.append(i3)
        hilbert_out.append(h)

    sidebands = 2 * channels
    enable = list(config.enable)
    hold = list(config.hold)
    target = list(config.target)
    servo = [SERVO_RESET] * sidebands
    sums = [[0, 0] for _ in range(sidebands)]
    snapshot = [[0, 0] for _ in range(sidebands)]
    seconds = 0
    incomplete = True
    channel_off = [not on for on in enable]

    words = []
    snapshots = []
    tick_words = []
    thresholds = [[] for _ in range(sidebands)]
    values = [[] for _ in range(sidebands)]
    moves = [[] for _ in range(sidebands)]     # the servo would change at this word without hold
    enables = []
    holds = []
    for word in range(TICK_WORD, final + 1):
        for kind, index, value in out_changes.get(word, ()):
            if kind == "enable":
                enable[index] = value
            elif kind == "hold":
                hold[index] = value
            else:
                target[index] = value
        _, tick, diode = samples[FRAME_WORDS * (word - TICK_WORD)]
        running = word >= FIRST_VALID_WORD

        if tick:
            seconds = (seconds + 1) % 64
            registers = {}
            for s in range(sidebands):
                for d in (0, 1):
                    registers[POWER + 2 * s + d] = (sums[s][d] | seconds << 40
                                                    | int(incomplete) << 46
                                                    | int(channel_off[s // 2]) << 47)
                    sums[s][d] = 0
            snapshots.append(registers)
            tick_words.append(word)
            incomplete = False
            channel_off = [False] * channels

        if not running:
            incomplete = True
        data = 0
        for channel in range(channels):
            if not enable[channel]:
                channel_off[channel] = True
            delayed = centre[channel][word - CENTRE_DELAY]
            hilbert = hilbert_out[channel][word]
            for k, value in enumerate(sideband_values(delayed, hilbert)):
                s = 2 * channel + k
                values[s].append(value)
                moved = False
                if enable[channel]:
                    code = quantize(value, servo[s] >> 6)
                    data |= code << (4 * channel + 2 * k)
                    if running:
                        update = servo_update(servo[s], code, target[s])
                        moved = update != servo[s]
                        if not hold[channel]:
                            servo[s] = update
                        reduced = value >> 9
                        sums[s][int(diode)] = (sums[s][int(diode)] + reduced * reduced) & SUM_MASK
                thresholds[s].append(servo[s] >> 6)
                moves[s].append(moved)
        enables.append(list(enable))
        holds.append(list(hold))
        words.append((int(tick), int(running), data))

    result = Result()
    result.channels = channels
    result.config = config
    result.input = source
    result.words = words
    result.snapshots = snapshots
    result.tick_words = tick_words
    result.thresholds = thresholds
    result.values = values
    result.moves = moves
    result.enables = enables
    result.holds = holds
    result.stage_figures = stage_figures
    result.first_word = TICK_WORD
    return result


def word_line(word):
    tick, valid, data = word
    return f"{tick << 33 | valid << 32 | data:09x}"
