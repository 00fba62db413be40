# ----------------------------------------------------------------------------
# dsu_model.py
# Top-level transaction model of the DSU
# ----------------------------------------------------------------------------

"""Transaction model of the DSU, bit for bit at the score and record ports.

    from model.dsu_model import Dsu
    dsu = Dsu(frac_bits=10)
    dsu.word(w)          # one valid stream word, in stream order
    dsu.idle(n)          # n cycles without px_in_valid
    dsu.reset_px()       # clk_px reset between two words
    dsu.reset_rec()      # clk_rec reset between two words
    dsu.scores           # [(word_index, score16)], one per accepted pixel
    dsu.records          # [(beat0, beat1, beat2, user)] from the labeler

Every word() and every idle cycle is one clk_px cycle, and every word runs
through the pipeline cycle by cycle. This matters because the active TOL
copy and the labeler's MIN_AREA and MIN_PEAK are taken from the shadow
registers when a start of sheet reaches their stage, and a write that
follows a short sheet can still reach the shadows before that. With the
word presented in cycle n:

    table read or configuration write       end of cycle n + 1 (stage 1)
    TOL lookup and active copy load         cycle n + 35
    tolerance test (stage 37 register)      cycle n + 37
    run builder event (stage 38 register)   cycle n + 38
    score on the score port                 cycle n + 38

A score therefore enters dsu.scores, and an event reaches the labeler, only
once enough later words or idle cycles have been fed; a testbench drains
the model with idle() before it compares.

reset_px() stands for rst_px_n asserted in the cycle after the last word
or idle cycle fed. Every word still inside the pipeline in that cycle is
lost: a configuration write fed just before, and the last 38 cycles'
scores and run builder events. The cycles during the reset and the
release are fed as idle().
"""

import argparse
import sys
from collections import deque

from model.stream import (GAIN_RESET, KIND_CONFIG, KIND_END, KIND_PIXEL, KIND_START, MIN_AREA_RESET,
                          MIN_PEAK_RESET, REGION_COUNT, TOLERANCE_RESET, config_target, decode)
from model.tetra import ColourTable
from model.tolerance import judge

# ----------------------------------------------------------------------------
# Pipeline stages
# ----------------------------------------------------------------------------

SHADOW_STAGE = 1
TOL_STAGE = 35
TEST_STAGE = 37
EVENT_STAGE = 38
LATENCY = 38

ROW_LENGTH = 4096
ROW_LIMIT = 4096

# ----------------------------------------------------------------------------
# Ingress
# ----------------------------------------------------------------------------


class Ingress:
    """Sheet state and word outcome (interface specification, section 3.2)."""

    def __init__(self):
        self.in_sheet = False
        self.pixels = 0

    @property
    def x(self):
        return self.pixels % ROW_LENGTH

    @property
    def y(self):
        return self.pixels // ROW_LENGTH

    def take(self, word):
        """(outcome, decoded word, config target); outcome is pixel, start,
        end, config or dropped."""
        fields = decode(word)
        if fields.kind == KIND_PIXEL:
            if self.in_sheet and self.pixels < ROW_LENGTH * ROW_LIMIT:
                self.pixels += 1
                return "pixel", fields, None
        elif fields.kind == KIND_START:
            if not self.in_sheet:
                self.in_sheet = True
                self.pixels = 0
                return "start", fields, None
        elif fields.kind == KIND_END:
            if self.in_sheet:
                self.in_sheet = False
                return "end", fields, None
        elif fields.kind == KIND_CONFIG:
            target = config_target(fields.address)
            if not self.in_sheet and target is not None:
                return "config", fields, target
        return "dropped", fields, None


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------


class Dsu:
    """DSU model. delta_e and labeler may be given for unit tests; by
    default they are model.de2000.delta_e and model.labeler.Labeler()."""

    def __init__(self, frac_bits=10, delta_e=None, labeler=None):
        if delta_e is None:
            from model.de2000 import delta_e
        if labeler is None:
            from model.labeler import Labeler
            labeler = Labeler()
        self.frac_bits = frac_bits
        self.delta_e = delta_e
        self.labeler = labeler
        self.scan_table = ColourTable()
        self.reference_table = ColourTable()
        self.scores = []
        self.word_count = 0
        self.cycle = 0
        self._labeler_idle = 0
        self._clear()

    @property
    def records(self):
        return self.labeler.records

    def _clear(self):
        self.ingress = Ingress()
        self.tol_shadow = [(TOLERANCE_RESET, GAIN_RESET)] * REGION_COUNT
        self.tol_active = list(self.tol_shadow)
        self.min_area = MIN_AREA_RESET
        self.min_peak = MIN_PEAK_RESET
        # stage k holds pipeline[k - 1]
        self.pipeline = deque([None] * LATENCY)

    # ------------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------------

    def word(self, w):
        index = self.word_count
        self.word_count += 1
        outcome, fields, target = self.ingress.take(w)
        self._cycle(_Item(outcome, index, fields, target))

    def idle(self, n):
        for _ in range(min(n, LATENCY)):
            self._cycle(None)
        rest = n - min(n, LATENCY)
        if rest:
            self.cycle += rest
            self._labeler_idle += rest
        self._flush_idle()

    def reset_px(self):
        self._flush_idle()
        self.labeler.reset_px()
        self._clear()

    def reset_rec(self):
        self._flush_idle()
        self.labeler.reset_rec()

    # ------------------------------------------------------------------------
    # One clk_px cycle
    # ------------------------------------------------------------------------

    def _stage(self, k):
        return self.pipeline[k - 1]

    def _cycle(self, presented):
        at_shadow = self._stage(SHADOW_STAGE)
        at_tol = self._stage(TOL_STAGE)
        at_test = self._stage(TEST_STAGE)
        at_event = self._stage(EVENT_STAGE)
        at_score = self._stage(LATENCY)

        # score port and stage 38 events, from the registers of this cycle
        if at_score is not None and at_score.kind == "pixel":
            self.scores.append((at_score.index, at_score.result[2]))

        if at_event is None or at_event.kind == "config":
            self._labeler_idle += 1
        else:
            self._flush_idle()
            if at_event.kind == "pixel":
                self.labeler.pixel(at_event.result[0], at_event.result[1])
            elif at_event.kind == "start":
                self.labeler.sheet_start(self.min_area, self.min_peak)
            elif at_event.kind == "end":
                self.labeler.sheet_end()
            else:
                self.labeler.word_dropped()

        # register updates at the end of the cycle
        if at_test is not None and at_test.kind == "pixel":
            tolerance, gain = at_test.tolerance
            at_test.result = judge(at_test.delta_e, self.frac_bits, tolerance, gain)

        if at_tol is not None:
            if at_tol.kind == "pixel":
                at_tol.tolerance = self.tol_active[at_tol.fields.region]
            elif at_tol.kind == "start":
                self.tol_active = list(self.tol_shadow)

        if at_shadow is not None:
            if at_shadow.kind == "pixel":
                fields = at_shadow.fields
                scan_lab = self.scan_table.interpolate(fields.scan)
                reference_lab = self.reference_table.interpolate(fields.reference)
                at_shadow.delta_e = self.delta_e(reference_lab, scan_lab, self.frac_bits)
            elif at_shadow.kind == "config":
                self._write(at_shadow.target, at_shadow.fields.data)

        self.pipeline.pop()
        self.pipeline.appendleft(presented)
        self.cycle += 1

    def _write(self, target, data):
        register, position = target
        if register == "scan":
            self.scan_table.write(position, data)
        elif register == "reference":
            self.reference_table.write(position, data)
        elif register == "tol":
            self.tol_shadow[position] = (data & 0xFFF, (data >> 16) & 0xFF)
        elif register == "min_area":
            self.min_area = data & 0xFFFFF
        else:
            self.min_peak = data & 0xFF

    def _flush_idle(self):
        if self._labeler_idle:
            self.labeler.idle(self._labeler_idle)
            self._labeler_idle = 0


class _Item:
    """One word in flight through the pipeline."""

    __slots__ = ("kind", "index", "fields", "target", "delta_e", "tolerance", "result")

    def __init__(self, kind, index, fields, target):
        self.kind = kind
        self.index = index
        self.fields = fields
        self.target = target
        self.delta_e = None
        self.tolerance = None
        self.result = None


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a file of stream words through the DSU model.")
    parser.add_argument("words", help="file of hex words, one a line, with optional 'idle N' lines")
    parser.add_argument("--frac-bits", type=int, default=10)
    parser.add_argument("--drain", type=int, default=4096, help="idle cycles fed after the last line")
    args = parser.parse_args(argv)

    dsu = Dsu(frac_bits=args.frac_bits)
    with open(args.words) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            fields = text.split()
            if fields[0] == "idle" and len(fields) == 2:
                dsu.idle(int(fields[1], 0))
            elif fields[0] == "reset_px" and len(fields) == 1:
                dsu.reset_px()
            elif fields[0] == "reset_rec" and len(fields) == 1:
                dsu.reset_rec()
            elif len(fields) == 1:
                dsu.word(int(fields[0], 16))
            else:
                parser.error("line %d not understood: %s" % (number, text))
    dsu.idle(args.drain)

    for index, score in dsu.scores:
        print("score %d %04x" % (index, score))
    for beat0, beat1, beat2, user in dsu.records:
        print("record %08x %08x %08x %d" % (beat0, beat1, beat2, user))
    return 0


if __name__ == "__main__":
    sys.exit(main())
