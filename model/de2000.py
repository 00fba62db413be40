#!/usr/bin/env python3
# =============================================================================
# de2000.py
# Bit-accurate model of the delta E datapath
# =============================================================================
"""Integer model of dsu_de2000.

delta_e(ref_lab, scan_lab, frac_bits) returns the output code of the RTL for
one pixel. Each lab is (L, a, b) in units of 1/128 as the colour conversion
delivers them: L unsigned 15 bits, a and b two's complement 15 bits. The
stage comments give the register stage of dsu_de2000 (1 to 30) that holds
the result of each step.

Run as a script to measure the error against the floating-point model.
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ciede2000_float  # noqa: E402
import gen_tables  # noqa: E402


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------


def lzc(value, width):
    """Leading zeros of an unsigned value in a field of width bits."""
    return width - value.bit_length() if value else width


def _d_operand(table, d_full, d_avail):
    if d_avail > table.d_bits:
        return d_full >> (d_avail - table.d_bits), table.d_bits
    return d_full, d_avail


def table_eval(name, index, d_full, d_avail, frac_bits):
    """Quadratic segment evaluation, in units of 2**-(frac_bits + unit below)."""
    table = gen_tables.tables(frac_bits)[name]
    c0, c1, c2 = table.lookup(index)
    d, bits = _d_operand(table, d_full, d_avail)
    return gen_tables.evaluate(c0, c1, c2, d, bits, table.square_bits)


def table_raw(name, index, d_full, d_avail, frac_bits):
    """Coefficients and the d and dd operands as the datapath registers them."""
    table = gen_tables.tables(frac_bits)[name]
    c0, c1, c2 = table.lookup(index)
    d, bits = _d_operand(table, d_full, d_avail)
    square = table.square_bits
    return (c0, c1, c2, d, bits, gen_tables.square_operand(d, bits, square), square)


def sqrt_pair(value, low_bits, pairs):
    """Octave pair p (0 .. pairs-1) with value >> 2p in [4**0, 4**1) << low_bits."""
    pair = 0
    for p in range(pairs - 1, 0, -1):
        if value >> (low_bits + 2 * p):
            pair = p
            break
    return pair


class Widths:
    """Formats derived from the fraction width F (all fraction bits)."""

    def __init__(self, frac_bits):
        f = frac_bits
        self.f = f
        self.square_bits = min(15, f + 2)        # normalized a, b for C*ab
        self.chroma_frac = f - 1                 # C*ab and 2 Cbar
        self.g_frac = f + 3                      # G
        self.cordic_frac = f - 6                 # CORDIC fraction below the input LSB
        self.cordic_bits = f + 12                # CORDIC y with sign, x has f + 11
        self.angle_bits = f + 13                 # hue, units of 2 pi / 2**angle_bits
        self.cprime_frac = f + 2                 # K C' denormalized
        self.product_bits = f + 5                # truncated x for sqrt(x1 x2)
        self.term_frac = f + 2                   # u, v, w, R_T v
        self.rotation_frac = f + 7               # rs * r
        self.p_frac = f + 5                      # p = S_H - 1
        self.sine_frac = f + 6                   # 2 sin(phi)
        self.root_frac = f + 3                   # sqrt mantissas
        self.final_frac = f + 4                  # final sqrt mantissa
        self.lightness_frac = f + 4              # 1 / S_L
        self.recip_frac = f + 5                  # mantissa of 1 / (K S_H)
        self.norm_bits = f + 6                   # block-normalized terms


# -----------------------------------------------------------------------------
# Datapath
# -----------------------------------------------------------------------------


def sample_front(lab, w):
    """Stages 1 to 5 for one sample: normalization and C*ab mantissa."""
    _, a, b = lab
    mag_a = abs(a)
    mag_b = abs(b)
    shift = lzc(mag_a | mag_b, 15)
    zero = (mag_a | mag_b) == 0
    norm_a = (mag_a << shift) & 0x7FFF
    norm_b = (mag_b << shift) & 0x7FFF
    drop = 15 - w.square_bits
    ta = norm_a >> drop
    tb = norm_b >> drop
    s = ta * ta + tb * tb
    pair = (s >> (2 * w.square_bits)) & 1
    mantissa = s >> (2 * pair)
    low = 2 * w.square_bits - 7
    index = mantissa >> low
    root = table_eval("root", index, mantissa & ((1 << low) - 1), low, w.f)
    return {
        "neg_a": a < 0, "neg_b": b < 0, "zero": zero, "shift": shift,
        "axis_a": a == 0, "axis_b": b == 0,
        "norm_a": norm_a, "norm_b": norm_b, "s": s, "pair": pair, "root": root,
    }


def chroma_fixed(front, w):
    """Stage 6: C*ab with chroma_frac fraction bits."""
    # C = root 2**-(f+3) 2**(7 + pair - shift)
    amount = front["shift"] + 1 - front["pair"]
    return (front["root"] << 4) >> amount


def g_factor(chroma_sum, w):
    """Stages 7 and 8: G from 2 Cbar."""
    low = w.chroma_frac
    index = chroma_sum >> low
    d = chroma_sum & ((1 << low) - 1)
    if index > 255:
        index = 255
        d = (1 << low) - 1
    g = table_eval("g", index, d, low, w.f) >> 1
    return max(0, g)


def cordic(front, g, w, angles):
    """Stages 9 to 16 for one sample: a' scaling, eight rotations and the residual."""
    frac = w.cordic_frac
    a_ext = front["norm_a"] << frac
    b_ext = front["norm_b"] << frac
    a_scaled = a_ext + ((front["norm_a"] * g) >> (w.g_frac - frac))
    x = a_scaled + b_ext
    y = b_ext - a_scaled
    turns = angles[0]
    x7 = None
    for i in range(1, 9):
        if i == 7:
            x7 = x
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            turns += angles[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            turns -= angles[i]
    # residual angle y / x, reciprocal of x7 by octave, four mantissa bits and a line
    coarse = x7 >> (14 + frac - 10)
    if coarse >= 4096:
        octave = 2
        mantissa = (coarse >> 2) & 1023
    elif coarse >= 2048:
        octave = 1
        mantissa = (coarse >> 1) & 1023
    else:
        octave = 0
        mantissa = coarse & 1023
    base, slope = gen_tables.residual_table().get((octave << 4) | (mantissa >> 6), (0, 0))
    mirror = front["neg_a"] != front["neg_b"]
    line = (base << 6) + slope * (mantissa & 63)
    recip = (-line if mirror else line) >> 6
    residual = (y * recip) >> 10
    if front["axis_a"]:
        turns = 1 << (w.angle_bits - 2)
        residual = 0
    elif front["axis_b"]:
        turns = 0
        residual = 0
    half = 1 << (w.angle_bits - 1)
    offset = half if front["neg_a"] else 0
    if mirror:
        hue = (offset - turns) % (1 << w.angle_bits)
    else:
        hue = (offset + turns) % (1 << w.angle_bits)
    if front["zero"]:
        hue = 0
        residual = 0
    cprime = (x << 1) >> front["shift"]
    keep = x >> (17 + frac - w.product_bits)
    return {"x": x, "y": y, "hue": hue, "residual": residual,
            "cprime": cprime, "keep": keep, "x7": x7}


def pipeline(ref_lab, scan_lab, frac_bits=10):
    w = Widths(frac_bits)
    f = w.f
    n = w.angle_bits
    angles = gen_tables.atan_constants(f)
    values = {}

    # stages 1 to 6: chroma of each sample, 2 Cbar
    front1 = sample_front(ref_lab, w)
    front2 = sample_front(scan_lab, w)
    chroma_sum = chroma_fixed(front1, w) + chroma_fixed(front2, w)
    values["chroma_sum"] = chroma_sum

    # stages 1 to 6: lightness term
    l1, l2 = ref_lab[0], scan_lab[0]
    delta_l = l2 - l1
    offset = abs(l1 + l2 - 100 * 128)                     # |L'bar - 50|, 8 fraction bits
    if offset < 64 * 256:
        index = offset >> 6
        d = offset & 63
    else:
        index = 240 + (offset >> 10)
        d = (offset >> 4) & 63
    inv_sl = table_eval("sl", index, d, 6, f)          # units 2**-(f+4)
    term_l = (delta_l * inv_sl) >> (7 + w.lightness_frac - w.term_frac)
    values["term_l"] = term_l

    # stages 7 and 8: G
    g = g_factor(chroma_sum, w)
    values["g"] = g

    # stages 9 to 16: CORDIC of each sample
    c1 = cordic(front1, g, w, angles)
    c2 = cordic(front2, g, w, angles)
    values["c1"] = c1
    values["c2"] = c2
    zero = front1["zero"] or front2["zero"]

    # stage 16: mean hue before the residual, and its correction
    raw_difference = c2["hue"] - c1["hue"]
    if zero:
        flip = 0
        mean_hue_base = (c1["hue"] + c2["hue"]) << 1
        mean_correction = (c1["residual"] + c2["residual"]) << 1
    else:
        flip = 1 if abs(raw_difference) > (1 << (n - 1)) else 0
        mean_hue_base = c1["hue"] + c2["hue"] + (flip << n)
        mean_correction = c1["residual"] + c2["residual"]
    mean_hue_base &= (1 << (n + 1)) - 1

    # stages 16 and 17: chroma sum and difference, hue difference, mean hue
    difference = raw_difference + c2["residual"] - c1["residual"]
    if zero:
        difference = 0
    elif difference > (1 << (n - 1)):
        difference -= 1 << n
    elif difference < -(1 << (n - 1)):
        difference += 1 << n
    mean_hue = (mean_hue_base + mean_correction) & ((1 << (n + 1)) - 1)
    delta_c = c2["cprime"] - c1["cprime"]                 # K delta C', f+2 fraction bits
    sum_c = c1["cprime"] + c2["cprime"]                   # 2 K C'bar
    values.update(difference=difference, mean_hue=mean_hue, delta_c=delta_c, sum_c=sum_c)

    # stages 17 to 20: sqrt(x1 x2) mantissa
    if zero:
        root_s = 0
        pair_s = 0
        exponent_s = 0
    else:
        odd = (front1["shift"] + front2["shift"]) & 1
        product = (c1["keep"] * c2["keep"]) << odd
        low = 2 * w.product_bits - 6
        pair_s = sqrt_pair(product, low, 4)
        mantissa = product >> (2 * pair_s)
        index = mantissa >> (low - 5)
        root_s = table_eval("root", index, mantissa & ((1 << (low - 5)) - 1), low - 5, f)
        exponent_s = (front1["shift"] + front2["shift"] + odd) >> 1
    values.update(root_s=root_s, pair_s=pair_s, exponent_s=exponent_s)

    # stages 18 to 20: 2 sin(delta h' / 2), signed
    phi = ~difference if difference < 0 else difference   # one's complement, no carry chain
    low = n - 8
    sine = table_eval("sin", phi >> low, phi & ((1 << low) - 1), low, f)
    if difference < 0:
        sine = -sine
    values["sine"] = sine

    # stages 21 and 22: W = K delta H', f+2 fraction bits
    amount = exponent_s + f - pair_s
    weighted_h = (root_s * sine) >> amount
    values["weighted_h"] = weighted_h

    # stages 17 to 20: p = 0.015 C'bar T = S_H - 1, segment of the uncorrected
    # mean hue and the fraction of the corrected one
    low = n - 8
    index = mean_hue_base >> low
    c0, c1c, c2c, d, bits, dd, square = table_raw(
        "tw", index, (mean_hue_base & ((1 << low) - 1)) + mean_correction, low, f)
    tau = gen_tables.evaluate(c0, c1c, c2c, d, bits, square)
    values["tau"] = tau                                    # units 2**-(f+11)
    p = ((sum_c >> 3) * tau) >> (f - 1 + f + 11 + 1 - w.p_frac)
    values["p"] = p

    # stages 21 and 22: q = 1 / (K S_H)
    q, q_octave = reciprocal((1 << w.p_frac) + p, w.p_frac, w)
    values["q"] = q
    values["q_octave"] = q_octave

    # stages 18 to 23: R_T v = -sin(2 delta theta) R_C / (K S_C) K delta C'
    low = n - 8
    index = mean_hue >> low
    rotation = table_eval("rs", index, mean_hue & ((1 << low) - 1), low, f)
    low_c = w.cprime_frac + 4                              # segments of 8 in K C'bar
    if sum_c < 1 << (f + 10):
        index = sum_c >> (f + 2)                           # segments of 1/2
        d = (sum_c << 4) & ((1 << low_c) - 1)
    elif sum_c < 1 << (f + 11):
        index = 192 + (sum_c >> (f + 4))                   # segments of 2
        d = (sum_c << 2) & ((1 << low_c) - 1)
    else:
        index = 288 + (sum_c >> (f + 6))
        d = sum_c & ((1 << low_c) - 1)
    ratio = table_eval("rc", index, d, low_c, f)

    # stages 18 to 21: v = K delta C' / (K S_C), table on the same argument
    inv_sc = table_eval("sc", index, d, low_c, f)         # units 2**-(f+7)
    term_c = (delta_c * inv_sc) >> (w.cprime_frac + f + 7 - w.term_frac)
    values["term_c"] = term_c
    rotation_ratio = (rotation * ratio) >> (f + 4 + f + 5 - w.rotation_frac)
    term_r = (rotation_ratio * delta_c) >> (w.rotation_frac + w.cprime_frac - w.term_frac)
    values["term_r"] = term_r

    # stages 23 and 24: w = W q
    term_h_full = weighted_h * q
    values["term_h_full"] = term_h_full

    # stage 23: block shift from u, v and W >> (octave of 1 + p, plus one)
    bound = (abs_ones(term_l) | abs_ones(term_c) | (abs_ones(weighted_h) >> (q_octave + 1)))
    shift_q = max(0, bound.bit_length() + 2 - w.norm_bits)
    values["shift_q"] = shift_q

    # stage 24: shifted terms
    nl = term_l >> shift_q
    nc = term_c >> shift_q
    nh = term_h_full >> (w.recip_frac + q_octave + shift_q)
    nr = term_r >> shift_q
    values.update(nl=nl, nc=nc, nh=nh, nr=nr)

    # stages 25 and 26: sum of squares, signed; the separately rounded R_T v w
    # can take it a few LSB below zero, and a negative sum is taken as zero
    total = max(0, nl * nl + nc * nc + nh * nh + nr * nh)
    values["total"] = total

    # stages 27 to 30: final square root, rounding and saturation
    width = 2 * w.norm_bits
    shift_n = lzc(total, width) & ~1
    mantissa = (total << shift_n) & ((1 << width) - 1)
    low = width - 8
    root = table_eval("sqrt", mantissa >> low, mantissa & ((1 << low) - 1), low, f)
    # delta E = root 2**-(f+4) 2**((width - 2 - shift_n) / 2) 2**(shift_q - f - 2)
    exponent = (width - 2 - shift_n) // 2 + shift_q - (f + 2) - (f + 4) + f
    if exponent >= 0:
        code = root << exponent
    else:
        code = ((root >> (-exponent - 1)) + 1) >> 1
    limit = (1 << (8 + f)) - 1
    values["root"] = root
    values["exponent"] = exponent
    return min(code, limit), values


def abs_ones(value):
    return ~value if value < 0 else value


def reciprocal(y, frac, w):
    """1 / (K y) for y in [1, 16) with frac fraction bits: mantissa and octave.

    The value is mantissa 2**-(recip_frac + octave).
    """
    top = y >> frac
    if top >= 16:
        y = (16 << frac) - 1
        top = 15
    octave = 3 if top >= 8 else (2 if top >= 4 else (1 if top >= 2 else 0))
    mantissa = y >> octave                                # in [1, 2) << frac
    low = frac - 6
    index = (mantissa >> low) & 63
    d = mantissa & ((1 << low) - 1)
    return table_eval("recip", index, d, low, w.f), octave


def delta_e(ref_lab, scan_lab, frac_bits=10):
    """Output code of dsu_de2000 for one pixel."""
    return pipeline(ref_lab, scan_lab, frac_bits)[0]


# -----------------------------------------------------------------------------
# Error measurement
# -----------------------------------------------------------------------------


def to_code(lab):
    return tuple(int(round(v * 128)) for v in lab)


def to_lab(code):
    return tuple(v / 128.0 for v in code)


def random_pair(rng, near, blue=False):
    def colour():
        if blue:
            chroma = rng.uniform(5.0, 80.0)
            hue = math.radians(rng.uniform(230.0, 320.0))
            return (rng.randint(0, 100 * 128), int(round(128 * chroma * math.cos(hue))),
                    int(round(128 * chroma * math.sin(hue))))
        return (rng.randint(0, 100 * 128), rng.randint(-16384, 16383), rng.randint(-16384, 16383))
    ref = colour()
    if near:
        spread = rng.choice((16, 64, 256, 1024))
        scan = (min(32767, max(0, ref[0] + rng.randint(-spread, spread))),
                min(16383, max(-16384, ref[1] + rng.randint(-spread, spread))),
                min(16383, max(-16384, ref[2] + rng.randint(-spread, spread))))
    else:
        scan = colour()
    return ref, scan


BOUNDARY_DEGREES = 0.5


def near_boundary(ref, scan):
    """True when the hue difference is within BOUNDARY_DEGREES of 180 degrees.

    The mean-hue rule of the formula jumps there, and the datapath takes its
    branch from the hues before the residual correction, which can differ by
    up to 0.45 degree from the corrected ones.
    """
    l1, a1, b1 = to_lab(ref)
    l2, a2, b2 = to_lab(scan)
    if (a1 == 0 and b1 == 0) or (a2 == 0 and b2 == 0):
        return False
    c7 = ((math.hypot(a1, b1) + math.hypot(a2, b2)) / 2.0) ** 7
    g = 0.5 * (1.0 - math.sqrt(c7 / (c7 + 25.0 ** 7)))
    h1 = ciede2000_float.hue_degrees((1.0 + g) * a1, b1)
    h2 = ciede2000_float.hue_degrees((1.0 + g) * a2, b2)
    return abs(abs(h1 - h2) - 180.0) < BOUNDARY_DEGREES


def measure(frac_bits, count, seed=1):
    """Error statistics of one width against the floating-point model.

    Random pairs come in three kinds of count each: near pairs, pairs over the
    whole CIELAB range, and near pairs in the blue region. Errors are in output
    LSB below delta E 4 and relative at or above it; pairs at the half-turn
    boundary are counted apart.
    """
    rng = random.Random(seed)
    pairs = []
    for _ in range(count):
        pairs.append(random_pair(rng, True))
        pairs.append(random_pair(rng, False))
        pairs.append(random_pair(rng, True, True))
    typed = [(to_code(row[1:4]), to_code(row[4:7])) for row in ciede2000_float.SHARMA_TABLE1]
    result = {"small": 0, "small_max": 0.0, "small_square": 0.0, "large": 0, "large_max": 0.0,
              "all_square": 0.0, "typed_max": 0.0, "boundary": 0, "boundary_max": 0.0}
    for ref, scan in pairs + typed:
        exact = ciede2000_float.delta_e(to_lab(ref), to_lab(scan))
        code = delta_e(ref, scan, frac_bits)
        error = code / 2.0 ** frac_bits - exact
        lsb = error * 2.0 ** frac_bits
        relative = abs(error) / exact if exact else 0.0
        if (ref, scan) in typed:
            result["typed_max"] = max(result["typed_max"], abs(lsb))
            continue
        if near_boundary(ref, scan):
            result["boundary"] += 1
            result["boundary_max"] = max(result["boundary_max"], relative)
            continue
        result["all_square"] += lsb * lsb
        if exact < 4.0:
            result["small"] += 1
            result["small_max"] = max(result["small_max"], abs(lsb))
            result["small_square"] += lsb * lsb
        else:
            result["large"] += 1
            result["large_max"] = max(result["large_max"], relative)
    result["small_rms"] = math.sqrt(result["small_square"] / max(1, result["small"]))
    result["all_rms"] = math.sqrt(result["all_square"] / max(1, result["small"] + result["large"]))
    return result


if __name__ == "__main__":
    samples = int(sys.argv[1]) if len(sys.argv) > 1 else 20000
    print(f"{'F':>3s} {'below 4':>8s} {'max LSB':>8s} {'rms LSB':>8s} {'from 4':>8s} {'max rel':>9s} "
          f"{'rms LSB':>8s} {'typed LSB':>9s} {'boundary':>8s} {'its max rel':>11s}")
    for frac in range(8, 13):
        r = measure(frac, samples)
        print(f"{frac:3d} {r['small']:8d} {r['small_max']:8.2f} {r['small_rms']:8.3f} {r['large']:8d} "
              f"{r['large_max']:9.2e} {r['all_rms']:8.3f} {r['typed_max']:9.2f} {r['boundary']:8d} "
              f"{r['boundary_max']:11.2e}")
