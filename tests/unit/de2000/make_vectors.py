#!/usr/bin/env python3
# =============================================================================
# make_vectors.py
# Model vectors for the dsu_de2000 unit test
# =============================================================================
"""Writes one line per pixel: ref L, a, b, scan L, a, b (16 bits each) and the
expected delta E code (32 bits), all in hexadecimal. The mix "near" trades
the corner and full-range pairs for near pairs over every hue and lightness
and for chroma sweeps through the table segments."""

import itertools
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ciede2000_float  # noqa: E402
import de2000  # noqa: E402

# Pairs whose sum of squares u**2 + v**2 + w**2 + R_T v w rounds below zero
# at the given width, before stage 26 takes a negative sum as zero. Each
# misses by reading 16.0 without that clamp.
NEGATIVE_SUMS = (
    # F   reference                 scan
    (8,   (6104, 1201, -7020),      (6104, 1202, -7022)),
    (10,  (7922, 373, -15862),      (7922, 373, -15863)),
    (8,   (6775, 779, -8378),       (6775, 780, -8381)),
    (8,   (4013, 1283, -13950),     (4013, 1285, -13955)),
    (8,   (8456, -1939, -11048),    (8456, -1939, -11049)),
    (8,   (7961, 4498, -12626),     (7961, 4499, -12628)),
    (8,   (32000, 1283, -13950),    (32001, 1285, -13955)),
)


def clamp_code(value, low, high):
    return min(high, max(low, value))


def edge_pixels():
    result = []

    # a* or b* at -16384, the only codes normalised without a shift
    for a, b in ((-16384, -16384), (-16384, 0), (0, -16384), (-16384, 16383), (16383, -16384),
                 (-16384, 9000), (-9000, -16384)):
        for step_a, step_b in ((0, 0), (1, 0), (0, 1), (1, 1), (64, 64)):
            scan = (6400, clamp_code(a + step_a, -16384, 16383), clamp_code(b + step_b, -16384, 16383))
            result += [((6400, a, b), scan), (scan, (6400, a, b))]

    # |L'bar - 50| at zero, at the change of segment width and at its largest
    for l1, l2 in ((6400, 6400), (6399, 6401), (14591, 14592), (14592, 14592), (14592, 14593),
                   (0, 32767), (32767, 0), (32767, 32767), (0, 0), (32766, 32767)):
        result += [((l1, 3000, -2000), (l2, 3000, -2000)), ((l1, -7000, 9000), (l2, -6990, 9010))]

    # mean hue at 0 and 180 degrees, residual corrections of either sign
    for chroma in (40, 2000, 9000, 16383):
        for step in (1, 2, 5, 40):
            result.append(((5000, chroma, step), (5000, chroma, -step)))
            result.append(((5000, chroma, -step), (5000, chroma, step)))
            result.append(((5000, -chroma, step), (5000, -chroma, -step)))
            result.append(((5000, -chroma, -step), (5000, -chroma, step)))

    # one sample achromatic
    for scan in ((1, 0), (0, 1), (-1, -1), (-16384, -16384), (16383, 16383), (200, -9000)):
        result.append(((7000, 0, 0), (7000,) + scan))
        result.append(((7000,) + scan, (7000, 0, 0)))
    return result


def chroma_sweeps():
    """Pairs one code apart along chroma, every 1/4 in C* and 7.5 degrees in hue."""
    result = []
    for step in range(48):
        hue = math.radians(7.5 * step + 1.0)
        for quarter in range(0, 4 * 182):
            chroma = quarter / 4.0
            a = int(round(128 * chroma * math.cos(hue)))
            b = int(round(128 * chroma * math.sin(hue)))
            if not (-16384 <= a <= 16383 and -16384 <= b <= 16383):
                continue
            scan = (6000 + step, clamp_code(a + (a > 0) - (a < 0), -16384, 16383),
                    clamp_code(b + (b > 0) - (b < 0), -16384, 16383))
            result.append(((6000 + step, a, b), scan))
    return result


def near_pair(rng):
    lightness = rng.randint(0, 12800) if rng.random() < 0.85 else rng.randint(0, 32767)
    if rng.random() < 0.8:
        chroma = rng.uniform(0.0, 128.0)
        hue = rng.uniform(0.0, 2.0 * math.pi)
        a = clamp_code(int(round(128 * chroma * math.cos(hue))), -16384, 16383)
        b = clamp_code(int(round(128 * chroma * math.sin(hue))), -16384, 16383)
    else:
        a = rng.randint(-16384, 16383)
        b = rng.randint(-16384, 16383)
    spread = 20 if rng.random() < 0.8 else 512
    step_l = 0 if rng.random() < 0.5 else rng.randint(-spread, spread)
    scan = (clamp_code(lightness + step_l, 0, 32767),
            clamp_code(a + rng.randint(-spread, spread), -16384, 16383),
            clamp_code(b + rng.randint(-spread, spread), -16384, 16383))
    return (lightness, a, b), scan


def pixels(count, seed, mix="standard"):
    rng = random.Random(seed)
    result = []

    # sums of squares below zero, both ways round
    for _, ref, scan in NEGATIVE_SUMS:
        result += [(ref, scan), (scan, ref)]

    # typed pairs of the supplementary test data, both ways round
    for row in ciede2000_float.SHARMA_TABLE1:
        ref = de2000.to_code(row[1:4])
        scan = de2000.to_code(row[4:7])
        result += [(ref, scan), (scan, ref)]

    result += edge_pixels()

    # near pairs over every hue and lightness
    if mix == "near":
        result += chroma_sweeps()
        while len(result) < count:
            result.append(near_pair(rng))
            result.append(de2000.random_pair(rng, True, True))
            result.append(near_pair(rng))
            result.append(near_pair(rng))
        return result[:count]

    # corners of the input range
    corners_l = (0, 1, 12800, 32767)
    corners_ab = (-16384, -16383, -1, 0, 1, 16383)
    for l1, l2 in itertools.product(corners_l, repeat=2):
        for a1, b1, a2, b2 in itertools.product(corners_ab, repeat=4):
            if rng.random() < 0.03:
                result.append(((l1, a1, b1), (l2, a2, b2)))

    # axes, mirrored hues and achromatic samples
    for _ in range(count // 20):
        value = rng.randint(-16384, 16383)
        other = rng.randint(-16384, 16383)
        l1 = rng.randint(0, 12800)
        result.append(((l1, value, 0), (l1, -value, 0)))
        result.append(((l1, 0, value), (l1 + 5, 0, other)))
        result.append(((l1, value, other), (l1, -value, -other)))
        result.append(((l1, 0, 0), (l1 + 64, value, other)))

    # random pairs: near, far, blue region, full input range
    while len(result) < count:
        result.append(de2000.random_pair(rng, True))
        result.append(de2000.random_pair(rng, False))
        result.append(de2000.random_pair(rng, True, True))
        result.append(((rng.randint(0, 32767), rng.randint(-16384, 16383), rng.randint(-16384, 16383)),
                       (rng.randint(0, 32767), rng.randint(-16384, 16383), rng.randint(-16384, 16383))))
    return result[:count]


def main():
    frac_bits = int(sys.argv[1])
    count = int(sys.argv[2])
    path = sys.argv[3]
    mix = sys.argv[4] if len(sys.argv) > 4 else "standard"
    with open(path, "w") as handle:
        for ref, scan in pixels(count, 1000 + frac_bits, mix):
            code = de2000.delta_e(ref, scan, frac_bits)
            fields = [v & 0xFFFF for v in ref + scan]
            handle.write("".join(f"{v:04x}" for v in fields) + f"{code:08x}\n")


if __name__ == "__main__":
    main()
