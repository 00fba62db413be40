#!/usr/bin/env python3
# =============================================================================
# ciede2000_float.py
# Floating-point CIEDE2000 reference with a self-check
# =============================================================================
"""CIEDE2000 colour difference in double precision.

The formula and its conventions (hue of an achromatic sample, mean hue and
hue difference rules) follow G. Sharma, W. Wu and E. N. Dalal, "The CIEDE2000
Color-Difference Formula: Implementation Notes, Supplementary Test Data, and
Mathematical Observations", Color Research and Application, 2005.
"""

import math
import sys

# -----------------------------------------------------------------------------
# Formula
# -----------------------------------------------------------------------------


def hue_degrees(a, b):
    if a == 0.0 and b == 0.0:
        return 0.0
    angle = math.degrees(math.atan2(b, a))
    return angle + 360.0 if angle < 0.0 else angle


def delta_e(ref_lab, scan_lab, k_l=1.0, k_c=1.0, k_h=1.0):
    """Delta E 2000 between sample 1 (ref_lab) and sample 2 (scan_lab)."""
    l1, a1, b1 = ref_lab
    l2, a2, b2 = scan_lab

    chroma1 = math.hypot(a1, b1)
    chroma2 = math.hypot(a2, b2)
    chroma_mean7 = ((chroma1 + chroma2) / 2.0) ** 7
    g = 0.5 * (1.0 - math.sqrt(chroma_mean7 / (chroma_mean7 + 25.0 ** 7)))

    a1p = (1.0 + g) * a1
    a2p = (1.0 + g) * a2
    c1p = math.hypot(a1p, b1)
    c2p = math.hypot(a2p, b2)
    h1p = hue_degrees(a1p, b1)
    h2p = hue_degrees(a2p, b2)

    d_l = l2 - l1
    d_c = c2p - c1p
    if c1p * c2p == 0.0:
        d_hue = 0.0
    else:
        d_hue = h2p - h1p
        if d_hue > 180.0:
            d_hue -= 360.0
        elif d_hue < -180.0:
            d_hue += 360.0
    d_h = 2.0 * math.sqrt(c1p * c2p) * math.sin(math.radians(d_hue / 2.0))

    l_mean = (l1 + l2) / 2.0
    c_mean = (c1p + c2p) / 2.0
    if c1p * c2p == 0.0:
        h_mean = h1p + h2p
    elif abs(h1p - h2p) <= 180.0:
        h_mean = (h1p + h2p) / 2.0
    elif h1p + h2p < 360.0:
        h_mean = (h1p + h2p + 360.0) / 2.0
    else:
        h_mean = (h1p + h2p - 360.0) / 2.0

    t = (1.0
         - 0.17 * math.cos(math.radians(h_mean - 30.0))
         + 0.24 * math.cos(math.radians(2.0 * h_mean))
         + 0.32 * math.cos(math.radians(3.0 * h_mean + 6.0))
         - 0.20 * math.cos(math.radians(4.0 * h_mean - 63.0)))
    d_theta = 30.0 * math.exp(-(((h_mean - 275.0) / 25.0) ** 2))
    c_mean7 = c_mean ** 7
    r_c = 2.0 * math.sqrt(c_mean7 / (c_mean7 + 25.0 ** 7))
    l_offset2 = (l_mean - 50.0) ** 2
    s_l = 1.0 + 0.015 * l_offset2 / math.sqrt(20.0 + l_offset2)
    s_c = 1.0 + 0.045 * c_mean
    s_h = 1.0 + 0.015 * c_mean * t
    r_t = -math.sin(math.radians(2.0 * d_theta)) * r_c

    term_l = d_l / (k_l * s_l)
    term_c = d_c / (k_c * s_c)
    term_h = d_h / (k_h * s_h)
    return math.sqrt(term_l ** 2 + term_c ** 2 + term_h ** 2 + r_t * term_c * term_h)


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

# Pairs of Table 1 of the supplementary test data (pair number, L1, a1, b1,
# L2, a2, b2, delta E). Pairs 7, 13 and 15 cover an achromatic sample and the
# hue wrap, 10 and 11 the two sides of the mean-hue rule at 180 degrees, 17
# and 25 ordinary samples, and 1 the blue region where R_T acts.
SHARMA_TABLE1 = (
    (1, 50.0000, 2.6772, -79.7751, 50.0000, 0.0000, -82.7485, 2.0425),
    (7, 50.0000, 0.0000, 0.0000, 50.0000, -1.0000, 2.0000, 2.3669),
    (10, 50.0000, 2.4900, -0.0010, 50.0000, -2.4900, 0.0010, 7.1792),
    (11, 50.0000, 2.4900, -0.0010, 50.0000, -2.4900, 0.0011, 7.2195),
    (13, 50.0000, -0.0010, 2.4900, 50.0000, 0.0009, -2.4900, 4.8045),
    (15, 50.0000, -0.0010, 2.4900, 50.0000, 0.0011, -2.4900, 4.7461),
    (17, 50.0000, 2.5000, 0.0000, 73.0000, 25.0000, -18.0000, 27.1492),
    (25, 60.2574, -34.0099, 36.2677, 60.4626, -34.1751, 39.4387, 1.2644),
)


def self_check():
    failures = 0
    for number, l1, a1, b1, l2, a2, b2, expected in SHARMA_TABLE1:
        value = delta_e((l1, a1, b1), (l2, a2, b2))
        status = "ok" if abs(value - expected) <= 0.00005 else "MISS"
        if status != "ok":
            failures += 1
        print(f"pair {number:2d}  {value:8.4f}  expected {expected:8.4f}  {status}")
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_check() else 0)
