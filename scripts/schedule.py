#!/usr/bin/env python3
import collections
import itertools
import re
import sys

USAGE = """usage: schedule.py generate [FILE]   write the RTL table (rtl/bbc_schedule_table.svh)
       schedule.py check FILE        check a table in its text form or in the RTL table
       schedule.py text              print the schedule in its text form
"""
FRAME = 32
FIELDS = ("Ia", "Qa", "Ib", "Qb")
LANE_FIELDS = {0: {"I": "Ia", "Q": "Qa"}, 1: {"I": "Ib", "Q": "Qb"}}

# DELAY LINES
# samples per frame, region base address and address code of each line
LINES = {
    "x": {"rate": 8, "base": 0, "code": 0},
    "y1": {"rate": 4, "base": 4, "code": 1},
    "y3": {"rate": 1, "base": 16, "code": 2},
    "y2": {"rate": 2, "base": 32, "code": 3},
}
BANKED = ("x", "y1")


def bank(line, n):
    return "AB"[(((n + 1) % 8) >> 1) & 1]


def address(line, n):
    if line in BANKED:
        w = (n + 1) % 8
        return LINES[line]["base"] + ((w >> 2) & 1) * 2 + (w & 1)
    if line == "y3":
        return LINES[line]["base"] + n % 16
    return LINES[line]["base"] + n % 32


# FILTERS
HALFBAND = (-256, 0, 2304, 4096, 2304, 0, -256)
HB3 = (-9, 0, 47, 0, -137, 0, 321, 0, -734, 0, 2560, 4096,
       2560, 0, -734, 0, 321, 0, -137, 0, 47, 0, -9)
HILBERT = (-66, 0, -383, 0, -1250, 0, -5034, 0, 5034, 0, 1250, 0, 383, 0, 66)

STAGES = {
    "HB1": {"taps": HALFBAND, "source": "x", "result": "y1", "rate": 4, "lead": 3},
    "HB2": {"taps": HALFBAND, "source": "y1", "result": "y2", "rate": 2, "lead": 3},
    "HB3": {"taps": HB3, "source": "y2", "result": "y3", "rate": 1, "lead": 11},
    "HIL": {"taps": HILBERT, "source": "y3", "result": "h", "rate": 1, "lead": 0},
}


def newest(stage, index):
    if stage == "HIL":
        return index
    return 2 * index + STAGES[stage]["lead"]


def expected_terms(stage, index, field):
    info = STAGES[stage]
    top = newest(stage, index)
    return {(info["source"], field, top - k): h for k, h in enumerate(info["taps"]) if h}


def operand_samples(stage, index, k, field, first):
    """Samples that an operation feeds to X, Y and C."""
    info = STAGES[stage]
    taps = len(info["taps"])
    top = newest(stage, index)
    line = info["source"]
    x = (line, field, top - k)
    y = (line, field, top - (taps - 1 - k))
    c = (line, field, top - (taps - 1) // 2) if first and stage != "HIL" else None
    return x, y, c


class RuleError(Exception):
    pass


# A broken rule early in this list usually causes the later ones, so it is reported first.
PRIORITY = ("syntax", "conflict", "raw", "overwrite", "latency", "operand", "producer", "taps", "output", "rtl")


# TEXT FORM
def format_event(event):
    kind = event["kind"]
    head = "%2d  %-3s  " % (event["row"], event["unit"])
    if kind == "read":
        return head + "read  %s %d %s" % (event["line"], event["offset"], event["lanes"])
    if kind == "write":
        return head + "write %s %d %s" % (event["line"], event["offset"], event["source"])
    if kind == "op":
        flags = "".join(" " + flag for flag in ("first", "last", "sub") if event[flag])
        return head + "op    %s %d k=%d %s x=%s y=%s c=%s coef=%d%s" % (
            event["stage"], event["offset"], event["k"], event["comp"],
            event["x"], event["y"], event["c"], event["coef"], flags)
    if kind == "shift":
        return head + "shift"
    if kind == "engi":
        return head + "engi  %s" % event["macro"]
    raise ValueError(kind)


def parse_events(text):
    lines = text.splitlines()
    marked = [line[3:] for line in lines if line.startswith("//|")]
    if not marked:
        marked = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
    events = []
    strobe = None
    for number, line in enumerate(marked, 1):
        words = line.split()
        try:
            if words[0] == "strobe":
                strobe = int(words[1])
                continue
            row = int(words[0])
            unit = words[1]
            kind = words[2]
            event = {"row": row, "unit": unit, "kind": kind}
            if kind in ("read", "write"):
                event["line"] = words[3]
                event["offset"] = int(words[4])
                event["lanes" if kind == "read" else "source"] = words[5]
                if unit not in ("A", "B") or event["line"] not in LINES or len(words) != 6:
                    raise ValueError
            elif kind == "op":
                event["stage"] = words[3]
                event["offset"] = int(words[4])
                event["k"] = int(words[5].split("=")[1])
                event["comp"] = words[6]
                options = dict(word.split("=") for word in words[7:] if "=" in word)
                flags = [word for word in words[7:] if "=" not in word]
                event["x"] = options["x"]
                event["y"] = options["y"]
                event["c"] = options["c"]
                event["coef"] = int(options["coef"])
                for flag in ("first", "last", "sub"):
                    event[flag] = flag in flags
                if set(flags) - {"first", "last", "sub"} or event["stage"] not in STAGES:
                    raise ValueError
            elif kind == "shift":
                pass
            elif kind == "engi":
                event["macro"] = words[3]
            else:
                raise ValueError
            if not 0 <= row < FRAME:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            raise RuleError("RULE syntax: line %d cannot be read: %s" % (number, line.strip()))
        events.append(event)
    if strobe is None:
        raise RuleError("RULE syntax: no strobe row")
    return events, strobe


# SYMBOLIC SIMULATION
class Checker:
    def __init__(self, events, strobe, frames=26, first_checked=19):
        self.events = events
        self.strobe = strobe
        self.frames = frames
        self.first_checked = first_checked
        self.by_row = collections.defaultdict(list)
        for event in events:
            self.by_row[event["row"]].append(event)
        self.word_frames = None
        self.violations = []
        self.outputs = 0

    def fail(self, rule, text):
        if rule in ("syntax", "conflict"):
            raise RuleError("RULE %s: %s" % (rule, text))
        self.violations.append((PRIORITY.index(rule), len(self.violations), "RULE %s: %s" % (rule, text)))

    def checked(self, time):
        return time >= self.first_checked * FRAME

    def conflicts(self):
        for row in range(FRAME):
            count = collections.Counter()
            for event in self.by_row[row]:
                count[event["unit"]] += 1
            for unit, used in sorted(count.items()):
                if used > 1:
                    name = "macro" if unit in ("A", "B") else "unit"
                    self.fail("conflict", "%s %s used %d times in row %d" % (name, unit, used, row))

    @staticmethod
    def mix_word(time):
        n = (time - 8) // 4
        return {field: ("x", field, n) for field in FIELDS}

    def run(self):
        self.conflicts()
        memory = {"A": {}, "B": {}}
        operand = {lane: {"A": (None, None), "B": (None, None)} for lane in (0, 1, 2)}
        history = {lane: {"A": [], "B": []} for lane in (0, 1, 2)}
        distribution = {lane: {"A": (None, None), "B": (None, None)} for lane in (0, 1)}
        result = {0: {"I": None, "Q": None}, 1: {"I": None, "Q": None},
                  2: {field: None for field in FIELDS}}
        # copies of the results across the channel, one edge behind the result registers
        far = {lane: dict(values) for lane, values in result.items()}
        hilbert = {0: None, 1: None}
        eng_i = {0: None, 1: None}
        centre = {0: [None, None], 1: [None, None]}
        write_data = {"A": None, "B": None}
        accumulator = {}
        pending = collections.defaultdict(list)

        def source_word(source, time):
            if source == "mix":
                return self.mix_word(time)
            if source == "res01":
                return {"Ia": result[0]["I"], "Qa": result[0]["Q"],
                        "Ib": result[1]["I"], "Qb": result[1]["Q"]}
            return dict(result[2])

        for time in range(self.frames * FRAME):
            frame, row = divmod(time, FRAME)
            later = []

            # write data for the next row
            next_data = {"A": None, "B": None}
            for event in self.by_row[(row + 1) % FRAME]:
                if event["kind"] == "write":
                    next_data[event["unit"]] = source_word(event["source"], time)

            for event in self.by_row[row]:
                kind = event["kind"]
                if kind in ("read", "write"):
                    line = event["line"]
                    n = LINES[line]["rate"] * frame + event["offset"]
                    macro = event["unit"]
                    where = address(line, n)
                    name = "%s[%d]" % (line, n)
                if kind == "read":
                    word = memory[macro].get(where)
                    held = word["Ia"] if word else None
                    if self.checked(time) and held != (line, "Ia", n):
                        if held is None or held[2] < n:
                            self.fail("raw", "read of %s in row %d comes before its write" % (name, row))
                        else:
                            self.fail("overwrite", "%s is overwritten before its read in row %d" % (name, row))
                    lanes = (0, 1) if event["lanes"] == "l01" else (2,)
                    for lane in lanes:
                        pending[time + 2].append(("operand", lane, macro, (word, time)))
                elif kind == "write":
                    data = write_data[macro]
                    wanted = {field: (line, field, n) for field in FIELDS}
                    if self.checked(time) and data != wanted:
                        self.fail("producer", "write data of %s in row %d does not hold %s" % (macro, row, name))
                    later.append(("memory", macro, where, data))
                elif kind == "shift":
                    for lane in (0, 1):
                        later.append(("centre", lane, self.mix_word(time)))
                elif kind == "engi":
                    for lane in (0, 1):
                        word = distribution[lane][event["macro"]][0]
                        later.append(("engi", lane, word[LANE_FIELDS[lane]["I"]] if word else None))
                elif kind == "op":
                    self.operation(event, time, operand, distribution, history, result, far, centre,
                                   accumulator, pending)

            if row == self.strobe:
                self.check_output(time, eng_i, hilbert)

            # clock edge
            for lane in (0, 1):
                for macro in "AB":
                    distribution[lane][macro] = operand[lane][macro]
            far = {lane: dict(values) for lane, values in result.items()}
            for action in later + pending.pop(time + 1, []):
                tag = action[0]
                if tag == "memory":
                    memory[action[1]][action[2]] = action[3]
                elif tag == "centre":
                    centre[action[1]] = [action[2], centre[action[1]][0]]
                elif tag == "engi":
                    eng_i[action[1]] = action[2]
                elif tag == "operand":
                    operand[action[1]][action[2]] = action[3]
                    history[action[1]][action[2]].append(action[3])
                elif tag == "result":
                    result[action[1]][action[2]] = action[3]
                elif tag == "hilbert":
                    hilbert[action[1]] = action[3]
            write_data = next_data
        if self.word_frames is None:
            self.fail("output", "no output word was checked")
        if self.violations:
            first = min(self.violations)
            more = len(self.violations) - 1
            raise RuleError(first[2] + (" (%d more)" % more if more else ""))

    def operation(self, event, time, operand, distribution, history, result, far, centre,
                  accumulator, pending):
        frame, row = divmod(time, FRAME)
        stage = event["stage"]
        info = STAGES[stage]
        index = info["rate"] * frame + event["offset"]
        lanes = (2,) if event["unit"] == "L2" else (0, 1)
        if event["unit"] == "L2" and stage != "HB3" or event["unit"] == "L01" and stage == "HB3":
            self.fail("taps", "row %d runs %s on the wrong lane" % (row, stage))
        for lane in lanes:
            if lane == 2:
                field = event["comp"]
                comp = field
            else:
                comp = event["comp"]
                field = LANE_FIELDS[lane][comp]

            def fetch(source):
                if source == "none":
                    return None, None, None
                if source in ("A", "B"):
                    word, loaded = (operand[2] if lane == 2 else distribution[lane])[source]
                    return (word[field] if word else None), loaded, "operand"
                if source == "mix":
                    return self.mix_word(time)[field], None, "producer"
                if source == "res":
                    return result[lane][comp], None, "producer"
                if source == "l2":
                    return far[2]["Qa" if lane == 0 else "Qb"], None, "producer"
                if source == "res01":
                    return far[0 if field[1] == "a" else 1][field[0]], None, "producer"
                if source == "delay":
                    word = centre[lane][1]
                    return (word[field] if word else None), None, "producer"
                self.fail("syntax", "row %d has an unknown operand source %s" % (row, source))

            x, x_loaded, x_kind = fetch(event["x"])
            y, y_loaded, y_kind = fetch(event["y"])
            c, c_loaded, c_kind = fetch(event["c"])
            want_x, want_y, want_c = operand_samples(stage, index, event["k"], field, event["first"])
            if self.checked(time):
                got = [(x, event["x"], x_loaded, x_kind), (y, event["y"], y_loaded, y_kind)]
                if stage != "HIL" and x != want_x and y != want_y:
                    want_x, want_y = want_y, want_x
                checks = list(zip(got, (want_x, want_y)))
                if want_c is not None:
                    checks.append(((c, event["c"], c_loaded, c_kind), want_c))
                for (value, source, loaded, kind), want in checks:
                    if kind == "operand" and loaded is not None:
                        lag = time + 3 - (loaded + 1)
                        if lag > 7:
                            self.fail("latency", "row %d uses the read of row %d, which accumulates %d cycles "
                                      "after its address edge" % (row, loaded % FRAME, lag))
                    if value == want or kind is None:
                        continue
                    sample = "%s[%d]" % (want[0], want[2])
                    earlier = [entry for entry in history[lane].get(source, [])
                               if entry[0] and entry[0][field] == want and entry[1] < time]
                    if kind == "producer":
                        self.fail("producer", "register %s no longer holds the newest sample %s in row %d"
                                  % (source, sample, row))
                    elif earlier:
                        self.fail("operand", "operand %s of lane %d holding %s is replaced before its use "
                                  "in row %d" % (source, lane, sample, row))
                    else:
                        self.fail("operand", "operand %s of lane %d does not hold %s at its use in row %d"
                                  % (source, lane, sample, row))

            terms = collections.Counter()
            if event["x"] != "none":
                terms[x] += event["coef"]
            if event["y"] != "none":
                terms[y] += -event["coef"] if event["sub"] else event["coef"]
            if event["c"] != "none":
                terms[c] += 4096
            key = (lane, comp)
            intent = (stage, index, field)
            state = accumulator.get(key)
            if event["first"]:
                if state and state["open"] and self.checked(state["start"]):
                    self.fail("taps", "output %s[%d].%s is lost: row %d reuses its accumulator"
                              % (state["intent"][0], state["intent"][1], field, row))
                state = {"terms": terms, "intent": intent, "open": True, "start": time}
                accumulator[key] = state
            else:
                if not state or not state["open"] or state["intent"] != intent:
                    if self.checked(time):
                        self.fail("taps", "row %d adds to no open output %s[%d].%s" % (row, stage, index, field))
                    state = {"terms": collections.Counter(), "intent": intent, "open": True, "start": time}
                    accumulator[key] = state
                state["terms"].update(terms)
            if event["last"]:
                state["open"] = False
                got = {term: value for term, value in state["terms"].items() if value}
                if self.checked(state["start"]):
                    self.outputs += 1
                    if got != expected_terms(stage, index, field):
                        self.fail("taps", "output %s[%d].%s ending in row %d has the wrong taps"
                                  % (stage, index, field, row))
                symbol = (info["result"], field, index)
                if event["sub"]:
                    pending[time + 4].append(("hilbert", lane, comp, symbol))
                else:
                    pending[time + 4].append(("result", lane, comp, symbol))

    def check_output(self, time, eng_i, hilbert):
        if not self.checked(time):
            return
        frame = time // FRAME
        for lane in (0, 1):
            field = LANE_FIELDS[lane]
            value = hilbert[lane]
            if value is None or value[0] != "h" or value[1] != field["Q"]:
                self.fail("output", "eng_h of lane %d holds no Hilbert output at the strobe" % lane)
                continue
            word = value[2]
            if eng_i[lane] != ("y3", field["I"], word - 7):
                self.fail("output", "eng_i of lane %d does not hold I3[%d] at the strobe" % (lane, word - 7))
            delay = frame - word
            if self.word_frames is None:
                self.word_frames = delay
            elif delay != self.word_frames:
                self.fail("output", "the output word delay changes from %d to %d frames"
                          % (self.word_frames, delay))


def resources(events):
    reads = sum(1 for event in events if event["kind"] == "read")
    writes = sum(1 for event in events if event["kind"] == "write")
    lane01 = sum(1 for event in events if event["kind"] == "op" and event["unit"] == "L01")
    lane2 = sum(1 for event in events if event["kind"] == "op" and event["unit"] == "L2")
    return reads, writes, lane01, lane2


# GENERATOR
class Builder:
    def __init__(self):
        self.events = []

    def add(self, time, unit, kind, **fields):
        frames, row = divmod(time, FRAME)
        event = {"row": row, "unit": unit, "kind": kind}
        event.update(fields)
        if kind in ("read", "write"):
            event["offset"] -= LINES[event["line"]]["rate"] * frames
        if kind == "op":
            event["offset"] -= STAGES[event["stage"]]["rate"] * frames
            for flag in ("first", "last", "sub"):
                event.setdefault(flag, False)
        self.events.append(event)

    def read(self, time, macro, line, n, lanes):
        self.add(time, macro, "read", line=line, offset=n, lanes=lanes)

    def write(self, time, macro, line, n, source):
        self.add(time, macro, "write", line=line, offset=n, source=source)

    def op(self, time, unit, stage, index, k, comp, x, y, c, first=False, last=False):
        coef = STAGES[stage]["taps"][k]
        self.add(time, unit, "op", stage=stage, offset=index, k=k, comp=comp, x=x, y=y, c=c,
                 coef=coef, first=first, last=last, sub=stage == "HIL")


LANE2_ORDER = ("Ia", "Ib", "Qa", "Qb")
HB3_PAIRS = (9, 7, 5, 3, 1)


def other(macro):
    return "B" if macro == "A" else "A"


def lane01_plan(phase, hilbert_window):
    """Reads, operations and write windows of lanes 0 and 1, times in the first frame."""
    builder = Builder()
    windows = []
    starts = [8 * j + 17 + phase for j in range(4)]
    for j, start in enumerate(starts):
        # HB1 output j: oldest alone, then the inner pair
        oldest = bank("x", 2 * j - 3)
        inner = bank("x", 2 * j + 1)
        builder.read(start, oldest, "x", 2 * j - 3, "l01")
        builder.read(start + 2, inner, "x", 2 * j + 1, "l01")
        builder.read(start + 2, other(inner), "x", 2 * j - 1, "l01")
        for step, comp in enumerate("IQ"):
            builder.op(start + 3 + step, "L01", "HB1", j, 0, comp, "mix", oldest, "delay", first=True)
            builder.op(start + 5 + step, "L01", "HB1", j, 2, comp, inner, other(inner), "none", last=True)
        builder.add(8 * j + 16, "C", "shift")
        busy = 3 if j in (0, 2) else 7
        windows.append(("y1", j, bank("y1", j), start + 11, start + 10 + busy, "res01"))
        if j in (0, 2):
            p = (j - 1 - 3) // 2
            oldest = bank("y1", 2 * p - 3)
            inner = bank("y1", 2 * p + 1)
            builder.read(start + 4, oldest, "y1", 2 * p - 3, "l01")
            builder.read(start + 4, other(oldest), "y1", 2 * p, "l01")
            builder.read(start + 6, inner, "y1", 2 * p + 1, "l01")
            builder.read(start + 6, other(inner), "y1", 2 * p - 1, "l01")
            for step, comp in enumerate("IQ"):
                builder.op(start + 7 + step, "L01", "HB2", p, 0, comp, "res", oldest, other(oldest), first=True)
                builder.op(start + 9 + step, "L01", "HB2", p, 2, comp, inner, other(inner), "none", last=True)
            windows.append(("y2", p, "AB", start + 15, start + 17, "res01"))
    for n in (1, 3, 5, 7):
        windows.append(("x", n, bank("x", n), 4 * n + 9, 4 * n + 12, "mix"))
    return builder, starts, windows


def lane2_plan(builder, reads):
    q = -6
    first = reads[0]
    builder.read(first, "A", "y2", 2 * q - 11, "l2")
    builder.read(first, "B", "y2", 2 * q, "l2")
    for position, field in enumerate(LANE2_ORDER):
        builder.op(first + 2 + position, "L2", "HB3", q, 0, field, "res01", "A", "B", first=True)
    for number, (time, d) in enumerate(zip(reads[1:], HB3_PAIRS)):
        builder.read(time, "A", "y2", 2 * q + d, "l2")
        builder.read(time, "B", "y2", 2 * q - d, "l2")
        for position, field in enumerate(LANE2_ORDER):
            builder.op(time + 2 + position, "L2", "HB3", q, 11 - d, field, "A", "B", "none",
                       last=number == len(HB3_PAIRS) - 1)
    final = reads[-1] + 2
    loaded = {field: final + position + 4 for position, field in enumerate(LANE2_ORDER)}
    return q, loaded


def hilbert_plan(builder, start, q, loaded):
    # the first operation takes the copy of the lane 2 result, one edge after the result
    t = start + 7
    while t <= max(loaded["Qa"], loaded["Qb"]):
        t += FRAME
    for step, (a, b) in enumerate(((q - 14, q - 7), (q - 2, q - 12), (q - 4, q - 10), (q - 6, q - 8))):
        builder.read(t - 3 + step, "A", "y3", a, "l01")
        builder.read(t - 3 + step, "B", "y3", b, "l01")
    builder.op(t, "L01", "HIL", q, 0, "Q", "l2", "A", "none", first=True)
    for step, k in enumerate((2, 4, 6)):
        builder.op(t + 1 + step, "L01", "HIL", q, k, "Q", "A", "B", "none", last=k == 6)
    builder.add(t, "E", "engi", macro="B")
    return (t + 7) % FRAME


def place_writes(windows, busy):
    windows = sorted(windows, key=lambda window: (window[4] - window[3], window[3]))
    chosen = []

    def search(position):
        if position == len(windows):
            return True
        line, n, macros, low, high, source = windows[position]
        for time in range(low, high + 1):
            cells = [((time % FRAME), macro) for macro in macros]
            if any(cell in busy for cell in cells):
                continue
            busy.update(cells)
            chosen.append((time, line, n, macros, source))
            if search(position + 1):
                return True
            chosen.pop()
            busy.difference_update(cells)
        return False

    return chosen if search(0) else None


def generate():
    tried = 0
    for phase, hilbert_window in itertools.product((0, 1, 2), (1, 3)):
        base, starts, windows = lane01_plan(phase, hilbert_window)
        hilbert_reads = {(starts[hilbert_window] + 4 + step) % FRAME for step in range(4)}
        taken = {(event["row"], event["unit"]) for event in base.events if event["kind"] == "read"}
        free = [row for row in range(FRAME)
                if (row, "A") not in taken and (row, "B") not in taken and row not in hilbert_reads]
        for first in (starts[2] + 11, starts[2] + 12, starts[2] + 13):
            if first % FRAME not in free:
                continue
            candidates = [first + step for step in range(4, 29) if (first + step) % FRAME in free]
            for rest in itertools.combinations(candidates, 5):
                reads = (first,) + rest
                if any(b - a < 4 for a, b in zip(reads, reads[1:])):
                    continue
                builder = Builder()
                builder.events = [dict(event) for event in base.events]
                q, loaded = lane2_plan(builder, reads)
                strobe = hilbert_plan(builder, starts[hilbert_window], q, loaded)
                busy = {(event["row"], event["unit"]) for event in builder.events if event["kind"] == "read"}
                last = max(loaded.values())
                y3_window = ("y3", q, "AB", last + 1, min(loaded.values()) + FRAME, "res2")
                chosen = place_writes(windows + [y3_window], busy)
                if chosen is None:
                    continue
                for time, line, n, macros, source in chosen:
                    for macro in macros:
                        builder.write(time, macro, line, n, source)
                tried += 1
                try:
                    checker = Checker(builder.events, strobe)
                    checker.run()
                except RuleError:
                    continue
                events = sorted(builder.events, key=event_order)
                return events, strobe, checker.word_frames
    raise SystemExit("no schedule found after %d candidates" % tried)


def event_order(event):
    units = ("A", "B", "L01", "L2", "C", "E")
    return event["row"], units.index(event["unit"])


# RTL TABLE
SOURCE_CODES = {"mix": 1, "res01": 2, "res2": 3}
LANE01_X = {"A": 0, "B": 1, "mix": 2, "res": 3, "l2": 4}
LANE2_X = {"A": 0, "B": 1, "res01": 2}
MACRO_CODE = {"A": 0, "B": 1}
CENTRE_CODES = {"none": 0, "A": 1, "B": 2, "delay": 3}

ROW_FIELDS = (
    ("a_enable", 1), ("a_write", 1), ("a_read", 1), ("a_line", 2), ("a_address", 6), ("a_data_select", 2),
    ("b_enable", 1), ("b_write", 1), ("b_read", 1), ("b_line", 2), ("b_address", 6), ("b_data_select", 2),
    ("a_lane01", 1), ("a_lane2", 1), ("b_lane01", 1), ("b_lane2", 1),
    ("lane01_op", 1), ("lane01_first", 1), ("lane01_last", 1), ("lane01_sub", 1), ("lane01_comp", 1),
    ("lane01_x", 3), ("lane01_y", 1), ("lane01_c", 2), ("lane01_coef", 14),
    ("lane2_op", 1), ("lane2_first", 1), ("lane2_last", 1), ("lane2_comp", 2),
    ("lane2_x", 2), ("lane2_y", 1), ("lane2_c", 2), ("lane2_coef", 14),
    ("centre_shift", 1), ("engi_load", 1), ("engi_select", 1),
)


def table_rows(events):
    rows = [dict((name, 0) for name, _ in ROW_FIELDS) for _ in range(FRAME)]
    for event in events:
        row = rows[event["row"]]
        kind = event["kind"]
        if kind in ("read", "write"):
            prefix = event["unit"].lower()
            line = event["line"]
            row[prefix + "_enable"] = 1
            row[prefix + "_line"] = LINES[line]["code"]
            row[prefix + "_address"] = address(line, event["offset"])
            if kind == "read":
                row[prefix + "_read"] = 1
                row[prefix + ("_lane01" if event["lanes"] == "l01" else "_lane2")] = 1
            else:
                row[prefix + "_write"] = 1
                rows[(event["row"] - 1) % FRAME][prefix + "_data_select"] = SOURCE_CODES[event["source"]]
        elif kind == "op" and event["unit"] == "L01":
            # each lane registers its operation controls, so they leave the broadcast one row early
            row = rows[(event["row"] - 1) % FRAME]
            row.update(lane01_op=1, lane01_first=int(event["first"]), lane01_last=int(event["last"]),
                       lane01_sub=int(event["sub"]), lane01_comp="IQ".index(event["comp"]),
                       lane01_x=LANE01_X[event["x"]], lane01_y=MACRO_CODE[event["y"]],
                       lane01_c=CENTRE_CODES[event["c"]], lane01_coef=event["coef"] & 0x3FFF)
        elif kind == "op":
            row = rows[(event["row"] - 1) % FRAME]
            row.update(lane2_op=1, lane2_first=int(event["first"]), lane2_last=int(event["last"]),
                       lane2_comp=FIELDS.index(event["comp"]), lane2_x=LANE2_X[event["x"]],
                       lane2_y=MACRO_CODE[event["y"]], lane2_c=CENTRE_CODES[event["c"]],
                       lane2_coef=event["coef"] & 0x3FFF)
        elif kind == "shift":
            row["centre_shift"] = 1
        elif kind == "engi":
            row.update(engi_load=1, engi_select=MACRO_CODE[event["macro"]])
    return rows


def rtl_body(events, strobe, word_frames):
    out = []
    out.append("localparam int SCHEDULE_STROBE_ROW = %d;" % strobe)
    out.append("localparam int SCHEDULE_WORD_FRAMES = %d;" % word_frames)
    out.append("")
    out.append("typedef struct packed {")
    for name, width in ROW_FIELDS:
        kind = "logic" if width == 1 else "logic [%d:0]" % (width - 1)
        out.append("  %s %s;" % (kind, name))
    out.append("} schedule_row_t;")
    out.append("")
    out.append("function automatic schedule_row_t schedule_row(input logic [4:0] row);")
    out.append("  schedule_row_t value;")
    out.append("  value = '0;")
    out.append("  case (row)")
    listed = 0
    for number, row in enumerate(table_rows(events)):
        settings = ["value.%s = %d'd%d;" % (name, width, row[name])
                    for name, width in ROW_FIELDS if row[name]]
        if settings:
            listed += 1
            out.append("    5'd%d: begin" % number)
            out.extend("      " + setting for setting in settings)
            out.append("    end")
    if listed < FRAME:
        out.append("    default: value = '0;")
    out.append("  endcase")
    out.append("  return value;")
    out.append("endfunction")
    return out


def table_file(events, strobe, word_frames):
    reads, writes, lane01, lane2 = resources(events)
    out = ["// Generated by scripts/schedule.py from the frame schedule below; do not edit.", "//"]
    out.append("// Macro accesses %d of %d (%d reads, %d writes), lane 0 and 1 operations %d of %d,"
               % (reads + writes, 2 * FRAME, reads, writes, lane01, FRAME))
    out.append("// lane 2 operations %d of %d." % (lane2, FRAME))
    out.append("//")
    out.append("//| strobe %d" % strobe)
    out.extend("//| " + format_event(event) for event in events)
    out.append("")
    out.extend(rtl_body(events, strobe, word_frames))
    return "\n".join(out) + "\n"


def check_file(path):
    text = open(path).read()
    events, strobe = parse_events(text)
    checker = Checker(events, strobe)
    checker.run()
    if "//|" in text:
        body = "\n".join(rtl_body(events, strobe, checker.word_frames))
        if body not in text:
            raise RuleError("RULE rtl: the table constants do not match the schedule events")
    return events, strobe, checker


def main(argv):
    if len(argv) < 2 or argv[1] not in ("generate", "check", "text"):
        sys.stderr.write(USAGE)
        return 2
    if argv[1] == "check":
        if len(argv) != 3:
            sys.stderr.write(USAGE)
            return 2
        try:
            events, strobe, checker = check_file(argv[2])
        except RuleError as error:
            print("FAIL %s: %s" % (argv[2], error))
            return 1
        except OSError as error:
            print("FAIL %s: %s" % (argv[2], error))
            return 1
        reads, writes, lane01, lane2 = resources(events)
        print("PASS %s: macro accesses %d of %d, lane 0/1 operations %d, lane 2 operations %d, "
              "strobe row %d, word delay %d frames, %d outputs checked"
              % (argv[2], reads + writes, 2 * FRAME, lane01, lane2, strobe, checker.word_frames, checker.outputs))
        return 0
    events, strobe, word_frames = generate()
    if argv[1] == "text":
        print("strobe %d" % strobe)
        for event in events:
            print(format_event(event))
        return 0
    path = argv[2] if len(argv) > 2 else "rtl/bbc_schedule_table.svh"
    with open(path, "w") as handle:
        handle.write(table_file(events, strobe, word_frames))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
