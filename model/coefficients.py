#!/usr/bin/env python3
import math

FRACTION_BITS = 13
SCALE = 1 << FRACTION_BITS

# Values of h[0] to h[centre] in the specification
LISTED = {
    "HB1": [-256, 0, 2304, 4096],
    "HB2": [-256, 0, 2304, 4096],
    "HB3": [-9, 0, 47, 0, -137, 0, 321, 0, -734, 0, 2560, 4096],
    "HILBERT": [-66, 0, -383, 0, -1250, 0, -5034, 0],
}


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-18 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def kaiser(taps, beta):
    centre = (taps - 1) / 2
    return [bessel_i0(beta * math.sqrt(1 - ((k - centre) / centre) ** 2)) / bessel_i0(beta) for k in range(taps)]


def maximally_flat_halfband():
    return [round_away(value * SCALE / 32) for value in (-1, 0, 9, 16, 9, 0, -1)]


def windowed_halfband(taps, beta):
    centre = (taps - 1) // 2
    window = kaiser(taps, beta)
    result = []
    for k in range(taps):
        offset = k - centre
        ideal = 0.5 if offset == 0 else math.sin(math.pi * offset / 2) / (math.pi * offset)
        result.append(round_away(ideal * window[k] * SCALE))
    return result


def hilbert(taps, beta):
    centre = (taps - 1) // 2
    window = kaiser(taps, beta)
    result = []
    for k in range(taps):
        offset = k - centre
        ideal = 2 / (math.pi * offset) if offset % 2 else 0.0
        result.append(round_away(ideal * window[k] * SCALE))
    return result


HB1 = maximally_flat_halfband()
HB2 = maximally_flat_halfband()
HB3 = windowed_halfband(23, 5.0)
HILBERT = hilbert(15, 4.0)
FILTERS = {"HB1": HB1, "HB2": HB2, "HB3": HB3, "HILBERT": HILBERT}


def check(filters=FILTERS):
    for name, taps in filters.items():
        centre = (len(taps) - 1) // 2
        if taps[: centre + 1] != LISTED[name]:
            raise AssertionError(f"{name}: computed {taps[:centre + 1]}, specified {LISTED[name]}")
        for k in range(len(taps)):
            mirror = taps[len(taps) - 1 - k]
            if name == "HILBERT" and mirror != -taps[k]:
                raise AssertionError(f"{name}: tap {k} is not antisymmetric")
            if name != "HILBERT" and mirror != taps[k]:
                raise AssertionError(f"{name}: tap {k} is not symmetric")
        if name != "HILBERT" and sum(taps) != SCALE:
            raise AssertionError(f"{name}: taps sum to {sum(taps)}, not {SCALE}")
        if any(not -(1 << 13) <= tap < (1 << 13) for tap in taps):
            raise AssertionError(f"{name}: a tap exceeds 14 bits")


def stage_bounds(mixer_peak=16352):
    """Largest output of each stage: the absolute sum of its response to the mixer output."""
    def expand(weights, taps, offset):
        result = {}
        for index, weight in weights.items():
            for k, h in enumerate(taps):
                position = 2 * index + offset - k
                result[position] = result.get(position, 0.0) + weight * h / SCALE
        return result

    chains = {
        "HB1": ({0: 1.0}, []),
        "HB2": ({0: 1.0}, [(HB2, 3)]),
        "HB3": ({0: 1.0}, [(HB3, 11), (HB2, 3)]),
        "HILBERT": ({-k: h / SCALE for k, h in enumerate(HILBERT)}, [(HB3, 11), (HB2, 3)]),
    }
    bounds = {}
    for name, (weights, stages) in chains.items():
        for taps, offset in stages:
            weights = expand(weights, taps, offset)
        weights = expand(weights, HB1, 3)
        bounds[name] = mixer_peak * sum(abs(weight) for weight in weights.values())
    return bounds


if __name__ == "__main__":
    check()
    for name, taps in FILTERS.items():
        print(name, " ".join(str(tap) for tap in taps))
    for name, bound in stage_bounds().items():
        print(f"{name} output bound {bound:.0f}")
