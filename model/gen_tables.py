#!/usr/bin/env python3
# =============================================================================
# gen_tables.py
# ROM tables of the delta E datapath, as Verilog
# =============================================================================
"""Builds the ROM tables of the delta E datapath and writes them as Verilog.

A segment table holds, for each segment of its argument, the coefficients of
a line, or of a quadratic, in the segment fraction t = d / 2**m. The datapath
evaluates

    y = floor(c0 + c1 * d / 2**m + c2 * dd / 2**S),  dd = floor((d >> (m - S))**2 / 2**S)

where S is the square width of the table, c2 is absent from a linear table,
and d may be negative. Every table is
fitted separately for each DE_FRAC_BITS from 8 to 12, so its unit is a fixed
number of bits below the datapath LSB. The model imports this file, so the ROM
contents and the model cannot differ.

Run as a script to rewrite rtl/dsu_de_terms_tables.vh and
rtl/dsu_cordic_tables.vh, with --check to compare them with the generator, or
with --report to print the size and error of every table.
"""

import math
import os
import sys

FRAC_RANGE = range(8, 13)
CORDIC_STEPS = 9
CORDIC_GAIN = 1.0
for _step in range(CORDIC_STEPS):
    CORDIC_GAIN *= math.sqrt(1.0 + 2.0 ** (-2 * _step))

# -----------------------------------------------------------------------------
# Functions of the formula
# -----------------------------------------------------------------------------


def chroma_ratio(c):
    c7 = c ** 7
    return math.sqrt(c7 / (c7 + 25.0 ** 7))


def t_weight(h):
    r = math.radians
    return (1.0 - 0.17 * math.cos(r(h - 30.0)) + 0.24 * math.cos(r(2.0 * h))
            + 0.32 * math.cos(r(3.0 * h + 6.0)) - 0.20 * math.cos(r(4.0 * h - 63.0)))


def rotation_sine(h):
    return -math.sin(math.radians(60.0 * math.exp(-(((h - 275.0) / 25.0) ** 2))))


def lightness_weight(offset):
    square = offset * offset
    return 1.0 + 0.015 * square / math.sqrt(20.0 + square)


def uniform(count, start, width, first=0):
    return {first + i: (start + i * width, width) for i in range(count)}


def octaves(count, per_octave):
    segments = {}
    for octave in range(count):
        for i in range(per_octave):
            segments[octave * per_octave + i] = (2.0 ** octave * (1.0 + i / per_octave),
                                                 2.0 ** octave / per_octave)
    return segments


def sqrt_segments(index_bits):
    count = 1 << index_bits
    return {i: (4.0 * i / count, 4.0 / count) for i in range(count // 4, count)}


# name: (index bits, unit bits below the datapath LSB, quadratic, fit margin,
# segments, function)
SHAPES = {
    "sqrt": (8, 4, False, 0.0, sqrt_segments(8), math.sqrt),
    "root": (7, 3, False, 0.0, sqrt_segments(7), math.sqrt),
    "g": (8, 4, False, 0.0, uniform(256, 0.0, 1.0), lambda x: 0.5 * (1.0 - chroma_ratio(x / 2.0))),
    "rc": (9, 5, False, 0.0, {**uniform(256, 0.0, 0.5), **uniform(64, 128.0, 2.0, 256),
                              **uniform(32, 256.0, 8.0, 320)},
           lambda x: 2.0 * chroma_ratio(x / CORDIC_GAIN) / (CORDIC_GAIN + 0.045 * x)),
    "sc": (9, 7, False, 0.0, {**uniform(256, 0.0, 0.5), **uniform(64, 128.0, 2.0, 256),
                              **uniform(32, 256.0, 8.0, 320)},
           lambda x: 1.0 / (CORDIC_GAIN + 0.045 * x)),
    "recip": (6, 5, False, 0.0, octaves(1, 64), lambda y: 1.0 / (CORDIC_GAIN * y)),
    "tw": (9, 11, False, 0.35, uniform(512, 0.0, 360.0 / 512),
           lambda h: 0.015 * t_weight(h) / CORDIC_GAIN),
    "rs": (9, 4, False, 0.0, uniform(512, 0.0, 360.0 / 512), rotation_sine),
    "sin": (8, 6, False, 0.0, uniform(160, 0.0, 360.0 / 512), lambda p: 2.0 * math.sin(math.radians(p))),
    "sl": (9, 4, False, 0.0, {**uniform(256, 0.0, 0.25), **uniform(48, 64.0, 4.0, 256)},
           lambda x: 1.0 / lightness_weight(x)),
}

# -----------------------------------------------------------------------------
# Segment tables
# -----------------------------------------------------------------------------


def square_operand(d, d_bits, square_bits):
    top = d >> (d_bits - square_bits) if d_bits >= square_bits else d << (square_bits - d_bits)
    return (top * top) >> square_bits


def evaluate(c0, c1, c2, d, d_bits, square_bits):
    if square_bits == 0:
        return ((c0 << d_bits) + c1 * d) >> d_bits
    scale = max(d_bits, square_bits)
    total = ((c0 << scale) + ((c1 * d) << (scale - d_bits))
             + ((c2 * square_operand(d, d_bits, square_bits)) << (scale - square_bits)))
    return total >> scale


def _solve(matrix):
    size = len(matrix)
    rows = [list(r) for r in matrix]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                for c in range(column, size + 1):
                    rows[r][c] -= factor * rows[column][c]
    return [rows[r][size] / rows[r][r] for r in range(size)]


class SegmentTable:
    """Quadratic coefficients per segment, in units of 2**-unit_bits."""

    def __init__(self, name, frac_bits):
        index_bits, below, quadratic, margin, segments, function = SHAPES[name]
        self.name = name
        self.index_bits = index_bits
        self.unit_bits = frac_bits + below
        self.quadratic = quadratic
        self.margin = margin
        self.segments = segments
        self.function = function
        # first pass with wide d and square, then the widths that keep each
        # truncation under a quarter unit
        self.d_bits = 24
        self.square_bits = 16 if quadratic else 0
        self._fit_all()
        self.d_bits = self.widths[1] + 1
        if quadratic:
            self.square_bits = max(2, self.widths[2] + 2)
        self._fit_all()

    def _fit_all(self):
        self.coefficients = {i: self._fit(s, w) for i, (s, w) in self.segments.items()}
        self.widths = [max(2, max(abs(c[k]) for c in self.coefficients.values()).bit_length() + 1)
                       for k in range(3)]
        if not self.quadratic:
            self.widths[2] = 0

    def _fit(self, start, width):
        samples = 64
        terms = 3 if self.quadratic else 2
        sums = [[0.0] * (terms + 1) for _ in range(terms)]
        for j in range(samples + 1):
            t = -self.margin + (1.0 + 2.0 * self.margin) * j / samples
            value = self.function(start + t * width)
            powers = (1.0, t, t * t)[:terms]
            for row in range(terms):
                for column in range(terms):
                    sums[row][column] += powers[row] * powers[column]
                sums[row][terms] += powers[row] * value
        solution = _solve(sums) + [0.0] * (3 - terms)
        scale = 2.0 ** self.unit_bits
        c0, c1, c2 = (round(v * scale) for v in solution)
        low, high = self._error_range(c0, c1, c2, start, width)
        return (c0 + round((low + high) / 2.0), c1, c2)

    def _error_range(self, c0, c1, c2, start, width):
        scale = 2.0 ** self.unit_bits
        steps = 1 << min(self.d_bits, 9)
        low = high = None
        for j in range(steps + 1):
            d = min(j * (1 << self.d_bits) // steps, (1 << self.d_bits) - 1)
            exact = self.function(start + width * d / (1 << self.d_bits)) * scale
            error = exact - evaluate(c0, c1, c2, d, self.d_bits, self.square_bits)
            low = error if low is None else min(low, error)
            high = error if high is None else max(high, error)
        return low, high

    def max_error(self):
        worst = 0.0
        for index, (start, width) in self.segments.items():
            low, high = self._error_range(*self.coefficients[index], start, width)
            worst = max(worst, abs(low), abs(high))
        return worst

    def lookup(self, index):
        return self.coefficients.get(index, (0, 0, 0))


RESIDUAL_SCALE = 15
RESIDUAL_BASE_BITS = 13
RESIDUAL_SLOPE_BITS = 10


def residual_table():
    """Linear segments of 2**15 / (2 pi x), x in [1, 8): octave and four mantissa bits."""
    table = {}
    for octave in range(3):
        for i in range(16):
            start = 2.0 ** octave * (1.0 + i / 16.0)
            width = 2.0 ** octave / 16.0
            first = 2.0 ** RESIDUAL_SCALE / (2.0 * math.pi * start)
            last = 2.0 ** RESIDUAL_SCALE / (2.0 * math.pi * (start + width))
            middle = 2.0 ** RESIDUAL_SCALE / (2.0 * math.pi * (start + width / 2.0))
            # line through the chord, lowered by half the sag at the midpoint
            slope = last - first
            offset = (middle - (first + last) / 2.0) / 2.0
            table[(octave << 4) | i] = (round(first + offset), round(slope))
    return table


def atan_constants(frac_bits):
    """atan(2**-i), i = 0 .. 8, in units of 2 pi / 2**(frac_bits + 13)."""
    scale = 2.0 ** (frac_bits + 13) / (2.0 * math.pi)
    return [round(math.atan(2.0 ** -i) * scale) for i in range(CORDIC_STEPS)]


_CACHE = {}


def tables(frac_bits):
    if frac_bits not in _CACHE:
        _CACHE[frac_bits] = {name: SegmentTable(name, frac_bits) for name in SHAPES}
    return _CACHE[frac_bits]


# -----------------------------------------------------------------------------
# Verilog
# -----------------------------------------------------------------------------

RULE = "// " + "=" * 77
SECTION = "// " + "-" * 77


def _field(value, bits):
    return value & ((1 << bits) - 1)


def _choice(pairs, default):
    text = "".join(f"({condition}) ? {value} : " for condition, value in pairs)
    return text + str(default)


def terms_verilog():
    out = [RULE, "// dsu_de_terms_tables.vh", "// Generated by model/gen_tables.py, do not edit", RULE, ""]
    names = list(SHAPES)
    word_bits = max(sum(tables(f)[name].widths) for name in names for f in FRAC_RANGE)
    by_table = [(f'TABLE == "{name}"', name) for name in names]

    def per_frac(name, value):
        return "(" + _choice([(f"DE_FRAC_BITS == {f}", value(tables(f)[name])) for f in FRAC_RANGE], 2) + ")"

    out.append("// Table shape, selected by the parameters TABLE and DE_FRAC_BITS")
    out.append("")
    out.append("localparam TERM_INDEX_BITS = " + _choice([(c, SHAPES[n][0]) for c, n in by_table], 1) + ";")
    fields = (("C0_BITS", lambda t: t.widths[0]), ("C1_BITS", lambda t: t.widths[1]),
              ("C2_BITS", lambda t: t.widths[2]), ("D_BITS", lambda t: t.d_bits),
              ("SQUARE_BITS", lambda t: t.square_bits))
    for label, value in fields:
        out.append(f"localparam TERM_{label} = "
                   + _choice([(c, per_frac(n, value)) for c, n in by_table], 2) + ";")
    out.append(f"localparam TERM_WORD_BITS = {word_bits};")
    out.append("")
    for name in names:
        index_bits = SHAPES[name][0]
        out += [SECTION, f"// {name}", SECTION, ""]
        for f in FRAC_RANGE:
            table = tables(f)[name]
            w0, w1, w2 = table.widths
            total = w0 + w1 + w2
            out.append(f"function [{total - 1}:0] table_{name}_{f};")
            out.append(f"  input [{index_bits - 1}:0] segment;")
            out.append("  begin")
            out.append("    case (segment)")
            for index in sorted(table.coefficients):
                c0, c1, c2 = table.coefficients[index]
                word = (_field(c0, w0) << (w1 + w2)) | (_field(c1, w1) << w2)
                if w2:
                    word |= _field(c2, w2)
                out.append(f"      {index_bits}'d{index}: table_{name}_{f} = {total}'h{word:0{(total + 3) // 4}x};")
            out.append(f"      default: table_{name}_{f} = {total}'h0;")
            out.append("    endcase")
            out.append("  end")
            out.append("endfunction")
            out.append("")
    out += [SECTION, "// Selected table", SECTION, ""]
    out.append(f"function [{word_bits - 1}:0] table_word;")
    out.append("  input [8:0] segment;")
    out.append("  begin")
    first = True
    for name in names:
        index_bits = SHAPES[name][0]
        for f in FRAC_RANGE:
            keyword = "if" if first else "else if"
            first = False
            out.append(f'    {keyword} (TABLE == "{name}" && DE_FRAC_BITS == {f})')
            out.append(f"      table_word = table_{name}_{f}(segment[{index_bits - 1}:0]);")
    out.append("    else")
    out.append(f"      table_word = {word_bits}'h0;")
    out.append("  end")
    out.append("endfunction")
    return "\n".join(out) + "\n"


def cordic_verilog():
    out = [RULE, "// dsu_cordic_tables.vh", "// Generated by model/gen_tables.py, do not edit", RULE, ""]
    residual = residual_table()
    total = RESIDUAL_BASE_BITS + RESIDUAL_SLOPE_BITS
    out.append(f"localparam RESIDUAL_BASE_BITS = {RESIDUAL_BASE_BITS};")
    out.append(f"localparam RESIDUAL_SLOPE_BITS = {RESIDUAL_SLOPE_BITS};")
    out.append("")
    out += [SECTION, "// Reciprocal of x for the residual angle", SECTION, ""]
    out.append(f"function [{total - 1}:0] table_residual;")
    out.append("  input [5:0] segment;")
    out.append("  begin")
    out.append("    case (segment)")
    for index in sorted(residual):
        base, slope = residual[index]
        word = (base << RESIDUAL_SLOPE_BITS) | _field(slope, RESIDUAL_SLOPE_BITS)
        out.append(f"      6'd{index}: table_residual = {total}'h{word:0{(total + 3) // 4}x};")
    out.append(f"      default: table_residual = {total}'h0;")
    out.append("    endcase")
    out.append("  end")
    out.append("endfunction")
    out.append("")
    out += [SECTION, "// Rotation angles atan(2**-step)", SECTION, ""]
    out.append("function [24:0] table_angle;")
    out.append("  input [3:0] step;")
    out.append("  begin")
    out.append("    case (step)")
    for step in range(CORDIC_STEPS):
        values = [atan_constants(f)[step] for f in FRAC_RANGE]
        choice = _choice([(f"DE_FRAC_BITS == {f}", f"25'd{v}") for f, v in zip(FRAC_RANGE, values)], "25'd0")
        out.append(f"      4'd{step}: table_angle = {choice};")
    out.append("      default: table_angle = 25'd0;")
    out.append("    endcase")
    out.append("  end")
    out.append("endfunction")
    return "\n".join(out) + "\n"


def report():
    for f in FRAC_RANGE:
        for name, table in tables(f).items():
            print(f"F={f:<2d} {name:6s} entries {len(table.coefficients):4d} widths {table.widths} "
                  f"d {table.d_bits:2d} square {table.square_bits:2d} "
                  f"error {table.max_error():5.2f} units of 2^-{table.unit_bits}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--report":
        report()
        return 0
    check = len(sys.argv) > 1 and sys.argv[1] == "--check"
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    stale = 0
    for name, text in (("dsu_de_terms_tables.vh", terms_verilog()),
                       ("dsu_cordic_tables.vh", cordic_verilog())):
        path = os.path.join(root, "rtl", name)
        if check:
            with open(path) as handle:
                if handle.read() != text:
                    print(f"{path} differs from the generator")
                    stale += 1
        else:
            with open(path, "w") as handle:
                handle.write(text)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
