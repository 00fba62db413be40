#!/usr/bin/env python3
# =============================================================================
# make_vectors.py
# Model vectors for the dsu_de2000 unit test
# =============================================================================
"""Writes one line per pixel: ref L, a, b, scan L, a, b (16 bits each) and the
expected delta E code (32 bits), all in hexadecimal."""

import itertools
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


def pixels(count, seed):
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
    with open(path, "w") as handle:
        for ref, scan in pixels(count, 1000 + frac_bits):
            code = de2000.delta_e(ref, scan, frac_bits)
            fields = [v & 0xFFFF for v in ref + scan]
            handle.write("".join(f"{v:04x}" for v in fields) + f"{code:08x}\n")


if __name__ == "__main__":
    main()
