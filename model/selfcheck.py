#!/usr/bin/env python3
import math
import random
import sys

import bbc
import coefficients
import tables
from bbc import FRAME_WORDS, TICK_WORD

FAULTS = ("coefficient", "table", "sideband", "delay", "servo")


def stream_of(samples, lane=0, lead=2, tick_frames=64):
    """One word per sample on one IF lane, a tick every tick_frames frames."""
    stream = [(0, 0, 0, 0)] * lead
    for n, value in enumerate(samples):
        tick = int(n % (FRAME_WORDS * tick_frames) == 0)
        stream.append((1, tick, 0, (value & 0xFF) << (8 * lane)))
        stream.extend([(0, 0, 0, 0)] * 3)
    return stream


# COEFFICIENTS AND TABLES

def check_coefficients(filters):
    coefficients.check(filters)
    for name in ("HB1", "HB2", "HB3"):
        if sum(filters[name]) != coefficients.SCALE:
            raise AssertionError(f"{name}: DC gain is not exactly 1")


def check_tables(cosine, negative_sine):
    steps = len(cosine)
    if steps != 1024 or cosine[0] != 511 or negative_sine[256] != -511 or negative_sine[0] != 0:
        raise AssertionError("mixer table end points are wrong")
    for k in range(steps):
        if cosine[k] != cosine[(steps - k) % steps] or negative_sine[k] != -negative_sine[(steps - k) % steps]:
            raise AssertionError(f"mixer table is not symmetric at {k}")
        if cosine[k] != -cosine[(steps // 2 - k) % steps]:
            raise AssertionError(f"cosine is not odd about a quarter turn at {k}")
        exact = 511 * math.cos(2 * math.pi * k / steps)
        if abs(cosine[k] - exact) > 0.5 or abs(negative_sine[k] + 511 * math.sin(2 * math.pi * k / steps)) > 0.5:
            raise AssertionError(f"mixer table entry {k} is not rounded to nearest")


# SIDEBANDS

def sideband_power(offset):
    """Upper and lower sideband power of channel 0 for a tone at LO + offset (cycles per sample)."""
    lo = 0.1
    samples = [round(60 * math.cos(2 * math.pi * (lo + offset) * n)) for n in range(4096)]
    result = bbc.run(8, [(bbc.STEP, round(lo * (1 << 32)))], stream_of(samples))
    snapshot = result.snapshots[3]
    upper = snapshot[bbc.POWER] & bbc.SUM_MASK
    lower = snapshot[bbc.POWER + 2] & bbc.SUM_MASK
    return upper, lower


def check_sidebands():
    upper, lower = sideband_power(0.02)
    if upper < 1000 or upper < 100 * lower:
        raise AssertionError(f"tone above the LO: upper {upper}, lower {lower}")
    upper, lower = sideband_power(-0.02)
    if lower < 1000 or lower < 100 * upper:
        raise AssertionError(f"tone below the LO: upper {upper}, lower {lower}")


# IMPULSE RESPONSE

def check_impulse():
    centre_sample = FRAME_WORDS * 40
    samples = [0] * 2048
    samples[centre_sample] = 100
    result = bbc.run(8, [], stream_of(samples))
    upper = result.values[0]
    peak = max(range(len(upper)), key=lambda index: abs(upper[index])) + result.first_word
    if peak != centre_sample // FRAME_WORDS + TICK_WORD:
        raise AssertionError(f"impulse at sample {centre_sample} peaks at word {peak}")

    # Hilbert path alone: antisymmetric about the same word, zero at it
    quadrature = [0] * 2048
    quadrature[centre_sample] = 12000
    stage_figures = {}
    _, _, hilbert = bbc.filter_chain([0] * 2048, quadrature, stage_figures)
    centre_word = centre_sample // FRAME_WORDS + bbc.CENTRE_DELAY
    if hilbert[centre_word] != 0:
        raise AssertionError("Hilbert response is not zero at the centre word")
    if all(hilbert[centre_word + d] == 0 for d in range(1, 8)):
        raise AssertionError("Hilbert response is empty")
    for d in range(1, 20):
        if hilbert[centre_word + d] != -hilbert[centre_word - d]:
            raise AssertionError(f"Hilbert response is not antisymmetric about word {centre_word}")


# SERVO

def check_servo():
    rng = random.Random(5)
    for target in (20, 40, 82, 128, 200):
        accumulator = bbc.SERVO_RESET
        outer = 0
        count = 0
        for n in range(30000):
            value = round(rng.gauss(0.0, 1500.0))
            code = bbc.quantize(value, accumulator >> 6)
            accumulator = bbc.servo_update(accumulator, code, target)
            if n >= 10000:
                count += 1
                outer += code in (0, 3)
        share = outer / count
        if abs(share - target / 256) > 0.01:
            raise AssertionError(f"target {target}: outer share {share:.3f}, wanted {target / 256:.3f}")


# FAULTS FOR CHECKING THE CHECKS

def inject(fault):
    filters = dict(coefficients.FILTERS)
    cosine, negative_sine = tables.COS, tables.NSIN
    if fault == "coefficient":
        filters["HB3"] = list(filters["HB3"])
        filters["HB3"][10] += 1
        filters["HB3"][12] += 1
    elif fault == "table":
        cosine = [math.floor(511 * math.cos(2 * math.pi * k / 1024)) for k in range(1024)]
    elif fault == "sideband":
        bbc.sideband_values = lambda delayed, hilbert: (delayed + hilbert, delayed - hilbert)
    elif fault == "delay":
        bbc.CENTRE_DELAY = 6
    elif fault == "servo":
        bbc.servo_update = lambda accumulator, code, target: (
            min(bbc.SERVO_MAX, accumulator + target) if code in (0, 3) else max(0, accumulator - 256 + target))
    elif fault:
        raise SystemExit(f"unknown fault {fault}; known: {', '.join(FAULTS)}")
    return filters, cosine, negative_sine


def main():
    fault = sys.argv[1] if len(sys.argv) > 1 else None
    filters, cosine, negative_sine = inject(fault)
    checks = [
        ("coefficients", lambda: check_coefficients(filters)),
        ("mixer tables", lambda: check_tables(cosine, negative_sine)),
        ("sidebands", check_sidebands),
        ("impulse response", check_impulse),
        ("servo share", check_servo),
    ]
    failed = 0
    for name, check in checks:
        try:
            check()
            print(f"PASS {name}")
        except AssertionError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
