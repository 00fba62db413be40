#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_tests.py
# Labeler unit tests against the cycle model
# ----------------------------------------------------------------------------

"""Builds the unit testbench with Verilator and the kit's SRAM models, runs
every case on the RTL and on model/labeler.py, and compares the records at
the record port cycle by cycle. A few short cases run again in Icarus, where
an unknown value after reset shows. The testbench replays the record_ready and
records_lost schedule of the model's record FIFO, so the comparison is
exact even where the FIFO fills. Cases that have no label shortage are
also checked against a plain connected-component reference.

    python3 tests/unit/labeler/run_tests.py [case ...]
"""

import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.labeler import Labeler, combine, decode_record, decode_summary, output_words  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit_labeler")
KIT_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                          "sky130_sram_macros", "verilog")
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
SOURCES = ["rtl/dsu_runs.v", "rtl/dsu_labeler.v", "rtl/dsu_blob_store.v",
           "rtl/dsu_sram_512x32.v", "rtl/dsu_sram_256x32.v"]
WIDTH = 4096

EVENT_NONE    = 0
EVENT_PIXEL   = 1
EVENT_START   = 2
EVENT_END     = 3
EVENT_DROPPED = 4
EVENT_RESET   = 5

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------


FOUR_STATE = ["dotted_under_run", "end_after_update", "reset_px_in_flush", "sheet_unlabeled"]


def kit_copies():
    """Run-time copies of the kit models: quiet ones for Verilator, and for
    Icarus ones without the access prints it cannot elaborate."""
    os.makedirs(BUILD, exist_ok=True)
    quiet_models = []
    icarus_models = []
    for name in MACROS:
        with open(os.path.join(KIT_MODELS, name + ".v")) as handle:
            text = handle.read()
        quiet = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        if quiet == text:
            raise RuntimeError("kit model %s has no VERBOSE parameter" % name)
        bare, count = re.subn(r"if \( *![^)]*VERBOSE *\)\s*\$display\([^;]*;", "", quiet)
        if count != 3:
            raise RuntimeError("kit model %s: %d access prints, 3 expected" % (name, count))
        for folder, body in ((quiet_models, quiet), (icarus_models, bare)):
            path = os.path.join(BUILD, name + ("" if folder is quiet_models else "_icarus") + ".v")
            with open(path, "w") as handle:
                handle.write(body)
            folder.append(path)
    return quiet_models, icarus_models


def build():
    models, icarus_models = kit_copies()

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-O2", "--top-module", "labeler_tb",
               "-Mdir", os.path.join(BUILD, "obj"), "-o", "labeler_tb",
               os.path.join(ROOT, "tests", "unit", "labeler", "labeler_tb.sv")]
    command += [os.path.join(ROOT, source) for source in SOURCES] + models
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise RuntimeError("verilator build failed")

    icarus = os.path.join(BUILD, "labeler_tb.vvp")
    command = ["iverilog", "-g2012", "-s", "labeler_tb", "-o", icarus,
               os.path.join(ROOT, "tests", "unit", "labeler", "labeler_tb.sv")]
    command += [os.path.join(ROOT, source) for source in SOURCES] + icarus_models
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise RuntimeError("icarus build failed")
    return os.path.join(BUILD, "obj", "labeler_tb"), icarus


# ----------------------------------------------------------------------------
# Stimulus through the model
# ----------------------------------------------------------------------------

class Case:
    """Event list of one case, fed to the model cycle by cycle."""

    def __init__(self, name):
        self.name = name
        self.lab = Labeler()
        self.lab.trace = []
        self.lab.pushes = []
        self.events = {}
        self.sheets = []

    def start(self, min_area=1, min_peak=0):
        self.events[self.lab.cycle] = EVENT_START | (min_area << 32) | (min_peak << 52)
        self.lab.sheet_start(min_area, min_peak)
        self.sheets.append({"rows": [], "min_area": min_area, "min_peak": min_peak})

    def pixel(self, severity):
        defect = 1 if severity else 0
        self.events[self.lab.cycle] = EVENT_PIXEL | (defect << 3) | ((severity & 0xFF) << 4)
        self.lab.pixel(defect, severity)

    def row(self, severities):
        for severity in severities:
            self.pixel(severity)
        if self.sheets:
            self.sheets[-1]["rows"].append(list(severities))

    def end(self):
        self.events[self.lab.cycle] = EVENT_END
        self.lab.sheet_end()

    def dropped(self):
        self.events[self.lab.cycle] = EVENT_DROPPED
        self.lab.word_dropped()

    def idle(self, count):
        self.lab.idle(count)

    def reset_px(self):
        self.lab.reset_px()
        self.events[self.lab.cycle] = EVENT_RESET
        self.lab.idle(1)

    def reset_rec(self):
        self.lab.reset_rec()

    def ready(self, level):
        self.lab.rec_ready(level)

    def finish(self):
        self.lab.drain()
        self.lab.idle(8)
        schedule = {}
        for cycle, ready, lost in self.lab.trace:
            schedule[cycle] = (ready, lost)
        words = []
        for cycle in range(self.lab.cycle):
            word = self.events.get(cycle, EVENT_NONE)
            ready, lost = schedule.get(cycle, (True, None))
            if ready:
                word |= 1 << 12
            if lost is not None:
                word |= (1 << 13) | ((lost & 0xF) << 14)
            words.append(word)
        return words


# ----------------------------------------------------------------------------
# Reference labeling
# ----------------------------------------------------------------------------

def reference(rows, min_area, min_peak):
    """Blob records of one sheet by plain union-find over stored runs."""
    runs = []
    for y, row in enumerate(rows):
        found = []
        x = 0
        while x < len(row):
            if row[x]:
                start = x
                while x < len(row) and row[x]:
                    x += 1
                found.append((start, x - 1))
            else:
                x += 1
        runs.append(found[:256])
    parent = {}

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for y, found in enumerate(runs):
        for index in range(len(found)):
            parent[(y, index)] = (y, index)
    for y in range(1, len(runs)):
        for index, (start, end) in enumerate(runs[y]):
            for above, (start_above, end_above) in enumerate(runs[y - 1]):
                if start_above <= end + 1 and start <= end_above + 1:
                    first, second = find((y, index)), find((y - 1, above))
                    if first != second:
                        parent[first] = second
    blobs = {}
    bottom = {}
    for y, found in enumerate(runs):
        for index, (start, end) in enumerate(found):
            root = find((y, index))
            values = rows[y][start:end + 1]
            record = (start, end, y, max(values), end - start + 1, sum(values))
            blobs[root] = combine(blobs.get(root), record)
            bottom[root] = y
    result = []
    for root, record in blobs.items():
        if record[4] >= min_area and record[3] >= min_peak:
            result.append(output_words(record, bottom[root]))
    return sorted(result)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def blank():
    return [0] * WIDTH


def spots(positions, severity=100):
    row = blank()
    for x in positions:
        row[x] = severity
    return row


def span(first, last, severity=100, row=None):
    row = row if row is not None else blank()
    for x in range(first, last + 1):
        row[x] = severity
    return row


def case_shapes():
    case = Case("shapes")
    generator = random.Random(11)
    case.start()
    for _ in range(6):
        row = blank()
        x = 0
        while x < WIDTH:
            if generator.random() < 0.04:
                length = generator.randint(1, 40)
                for position in range(x, min(WIDTH, x + length)):
                    row[position] = generator.randint(1, 255)
                x += length + generator.randint(1, 6)
            else:
                x += generator.randint(1, 30)
        case.row(row)
    case.end()
    return case, {"reference": True}


def case_long_run():
    case = Case("long_run_overlaps")
    case.start()
    case.row(spots(range(0, 512, 2)))
    row = span(0, 510)
    for x in range(512, WIDTH, 2):
        row[x] = 50
    case.row(row)
    case.row(spots(range(0, 512, 2)))
    case.row(blank())
    case.end()
    return case, {"reference": True, "no_label": 0}


def case_dotted():
    case = Case("dotted_under_run")
    case.start()
    case.row(span(100, 140))
    case.row(spots([100, 102, 104, 106, 108], 7))
    case.row(span(300, 340, 9))
    row = blank()
    span(300, 302, 5, row)
    span(338, 340, 6, row)
    row[320] = 4
    case.row(row)
    case.row(span(300, 340, 3))
    case.row(spots([600, 602, 604], 8))
    case.end()
    return case, {"reference": True}


def case_end_after_update():
    case = Case("end_after_update")
    case.start()
    case.row(span(10, 20))
    for x in range(8):
        case.pixel(0)
    case.pixel(33)
    case.pixel(33)
    case.end()
    case.idle(3)
    case.start()
    case.row(span(0, 4095, 200))
    case.end()
    return case, {}


def case_streak():
    case = Case("streak_with_specks")
    case.start()
    for y in range(40):
        row = blank()
        for streak in range(60):
            base = streak * 64
            span(base, base + 2, 120, row)
            if y % 4 == 0:
                row[base + 8] = 30
            if y % 4 == 1:
                span(base, base + 8, 40, row)
        case.row(row)
    case.end()
    return case, {"reference": True, "no_label": 0}


def case_pairs_merged():
    case = Case("pairs_merged")
    case.start()
    row = blank()
    for pair in range(128):
        row[pair * 16 + 2] = 10
        row[pair * 16 + 6] = 20
    case.row(row)
    row = blank()
    for pair in range(128):
        span(pair * 16 + 2, pair * 16 + 6, 30, row)
    case.row(row)
    row = blank()
    row[0] = 77
    case.row(row)
    case.end()
    return case, {"reference": True, "no_label": 0}


def case_row_pattern():
    case = Case("row_pattern_capacity")
    case.start()
    case.row(spots(range(0, 4096, 32)))
    case.row(spots(range(16, 4096, 32)))
    case.row(spots(range(2, 512, 4)))
    case.row(blank())
    case.end()
    return case, {"reference": True, "no_label": 0}


def case_full_row_of_blobs():
    case = Case("full_row_of_blobs")
    case.start()
    case.row(spots(range(0, 4096, 16)))
    case.row(spots(range(8, 4096, 32)))
    case.row(blank())
    case.end()
    return case, {}


def case_flush_then_spots():
    case = Case("flush_then_spots")
    case.start()
    case.row(spots(range(0, 4096, 16)))
    case.end()
    case.idle(400)
    case.start()
    case.row(spots(range(0, 4096, 16)))
    case.end()
    case.start()
    case.row(spots(range(0, 512, 2)))
    case.end()
    return case, {}


def case_flush_meets_sheet():
    case = Case("flush_meets_sheet")
    case.start()
    case.row(spots(range(0, 512, 2))[:520])
    case.end()
    case.start()
    case.row(spots(range(0, 512, 2))[:2400])
    case.end()
    case.ready(False)
    case.start()
    case.row(spots(range(0, 272, 2)))
    case.row(spots(range(1000, 1256, 2))[:1300])
    case.end()
    case.start()
    case.row(spots(range(1, 513, 2))[:600])
    case.end()
    case.idle(400)
    case.ready(True)
    case.idle(2000)
    case.start()
    case.row(spots(range(3, 40, 9)))
    case.end()
    return case, {}


def case_back_pressure():
    case = Case("back_pressure")
    case.start()
    case.row(spots(range(0, 4096, 64)))
    case.ready(False)
    case.row(blank())
    case.row(spots(range(10, 4096, 128), 60))
    case.end()
    case.idle(5000)
    case.ready(True)
    return case, {"reference": True}


def case_unlabeled():
    case = Case("sheet_unlabeled")
    case.start(min_area=1)
    case.row(spots(range(0, 4096, 100)))
    case.dropped()
    case.end()
    case.start(min_area=5)
    case.row(span(0, 100))
    case.dropped()
    case.end()
    case.idle(2000)
    case.start(min_area=2, min_peak=50)
    case.row(spots([5, 6, 100, 200, 201], 40))
    row = spots([5, 6, 100, 200, 201], 60)
    row[300] = 90
    case.row(row)
    case.end()
    return case, {}


def case_thresholds():
    case = Case("thresholds_per_sheet")
    case.start(min_area=3, min_peak=0)
    case.row(spots([10, 11, 40, 80, 81, 82], 20))
    case.end()
    case.idle(600)
    case.start(min_area=1, min_peak=100)
    case.row(spots([10, 11, 40, 80, 81, 82], 120))
    case.end()
    return case, {"reference": True}


def case_over_limit():
    case = Case("runs_over_limit")
    case.start()
    case.row(spots(range(0, 4096, 4)))
    case.row(spots(range(1, 4096, 4)))
    case.row(blank())
    case.end()
    return case, {"reference": True, "no_label": 0}


def case_no_label():
    case = Case("labels_exhausted")
    case.start()
    for y in range(3):
        case.row(spots(range(y % 2, 4096, 8)))
    case.end()
    return case, {}


def case_reset_px():
    case = Case("reset_px_mid_sheet")
    case.start()
    case.row(spots(range(0, 4096, 40)))
    row = spots(range(0, 4096, 40))
    for x in range(2000):
        case.pixel(row[x])
    case.reset_px()
    case.start()
    case.row(spots(range(3, 4096, 50)))
    case.end()
    return case, {}


def case_reset_rec():
    case = Case("reset_rec_mid_traffic")
    case.start()
    case.row(spots(range(0, 4096, 16)))
    case.row(blank())
    case.reset_rec()
    case.row(spots(range(0, 4096, 16)))
    case.end()
    return case, {}


def case_large_blob():
    case = Case("large_blob")
    case.start()
    for _ in range(260):
        case.row(span(0, 4095, 255))
    case.end()
    return case, {"reference": True}


def case_reset_in_flush():
    case = Case("reset_px_in_flush")
    case.start()
    case.row(spots(range(0, 4096, 16)))
    case.end()
    case.idle(60)
    case.reset_px()
    case.start()
    case.row(spots(range(5, 4096, 64)))
    case.end()
    return case, {}


def case_sum_encoding():
    case = Case("sum_encoding")
    case.start()
    row = blank()
    span(0, 256, 255, row)
    span(300, 556, 255, row)
    row[557] = 1
    span(600, 1113, 255, row)
    row[1114] = 1
    span(1200, 1713, 255, row)
    row[1714] = 2
    case.row(row)
    case.row(span(2000, 4095, 255))
    case.row(span(2000, 4095, 255))
    case.row(blank())
    case.end()
    return case, {"reference": True}


def case_mixed():
    case = Case("mixed_traffic")
    generator = random.Random(23)
    for sheet in range(4):
        case.start(min_area=generator.choice([1, 2, 5]), min_peak=generator.choice([0, 0, 100]))
        for y in range(3):
            density = generator.choice([0.02, 0.1, 0.3, 0.5])
            row = [generator.randint(1, 255) if generator.random() < density else 0 for _ in range(WIDTH)]
            if y == 1:
                case.ready(False)
            for x, severity in enumerate(row):
                if y == 1 and x == 2500:
                    case.ready(True)
                if sheet == 1 and y == 2 and x == 1000:
                    case.reset_rec()
                case.pixel(severity)
            if case.sheets:
                case.sheets[-1]["rows"].append(row)
        if sheet == 2:
            row = spots(range(0, 4096, 9), 30)
            for severity in row[:3000]:
                case.pixel(severity)
            case.reset_px()
            continue
        case.dropped()
        case.end()
        case.idle(generator.choice([5, 300, 2000]))
    return case, {}


def case_random():
    case = Case("random_dense")
    generator = random.Random(5)
    case.start()
    for _ in range(8):
        density = generator.choice([0.2, 0.4, 0.6])
        case.row([generator.randint(1, 255) if generator.random() < density else 0 for _ in range(WIDTH)])
    case.end()
    return case, {}


CASES = [case_shapes, case_long_run, case_dotted, case_end_after_update, case_streak,
         case_pairs_merged, case_row_pattern, case_full_row_of_blobs, case_flush_then_spots,
         case_flush_meets_sheet, case_back_pressure,
         case_unlabeled, case_thresholds, case_over_limit, case_no_label, case_reset_px,
         case_reset_rec, case_reset_in_flush, case_sum_encoding, case_mixed, case_random, case_large_blob]


# ----------------------------------------------------------------------------
# Run and compare
# ----------------------------------------------------------------------------

def simulate(command, name, words):
    path = os.path.join(BUILD, name + ".hex")
    with open(path, "w") as handle:
        for word in words:
            handle.write("%016x\n" % word)
    result = subprocess.run(command + ["+stimulus=" + path, "+cycles=%d" % len(words)],
                            capture_output=True, text=True, timeout=1200)
    records = []
    done = None
    unknown = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "RECORD":
            try:
                records.append((int(fields[1]), (int(fields[2], 16), int(fields[3], 16), int(fields[4], 16)),
                                int(fields[5])))
            except ValueError:
                unknown.append(line)
        elif fields[0] == "DONE":
            done = (int(fields[1]), int(fields[2]))
    return records, done, result, unknown


def compare(label, records, done, result, unknown, expected):
    problems = []
    if done is None:
        problems.append("%s: simulation did not finish: %s%s" % (label, result.stdout[-400:], result.stderr[-400:]))
    elif done[1] != 0:
        problems.append("%s: %d same-cycle read and write of one record word" % (label, done[1]))
    if unknown:
        problems.append("%s: unknown bits at the record port: %s" % (label, unknown[0]))
    if records != expected:
        for index in range(max(len(records), len(expected))):
            got = records[index] if index < len(records) else None
            want = expected[index] if index < len(expected) else None
            if got != want:
                problems.append("%s: record %d: rtl %s model %s" % (label, index, got, want))
                break
        problems.append("%s: rtl %d records, model %d" % (label, len(records), len(expected)))
    return problems


def check(binaries, factory):
    case, expect = factory()
    words = case.finish()
    expected = case.lab.pushes
    verilator, icarus = binaries
    problems = compare("verilator", *simulate([verilator], case.name, words), expected)
    if case.name in FOUR_STATE:
        problems += compare("icarus", *simulate(["vvp", "-n", icarus], case.name, words), expected)

    summaries = [decode_summary(beats) for _, beats, user in expected if user]
    if "no_label" in expect:
        for summary in summaries:
            if summary["runs_no_label"] != expect["no_label"]:
                problems.append("runs_no_label %d" % summary["runs_no_label"])
    if expect.get("reference"):
        blobs = []
        current = []
        for _, beats, user in expected:
            if user:
                blobs.append(current)
                current = []
            else:
                current.append(beats)
        for sheet, found in zip(case.sheets, blobs):
            want = reference(sheet["rows"], sheet["min_area"], sheet["min_peak"])
            if sorted(found) != want:
                problems.append("model records differ from the reference (%d against %d)"
                                % (len(found), len(want)))
    return case, problems, summaries


def check_queue_depth(width):
    """Model only: every three-row pattern of the given width, with the row
    length cut down to it, keeps the item queue within its four bundles
    (the model stops on an overflow). Row ends this close together are a
    harder load than any 4,096-pixel row."""

    class Narrow(Labeler):
        row_length = width

    patterns = [[(bits >> x) & 1 for x in range(width)] for bits in range(1 << width)]
    deepest = 0
    for first in patterns:
        for second in patterns:
            for third in patterns:
                lab = Narrow()
                lab.sheet_start(1, 0)
                for row in (first, second, third):
                    for defect in row:
                        lab.pixel(defect, 1)
                deepest = max(deepest, lab.max_queue)
    return deepest


def check_queue_full_rows():
    """Model only: dense random and regular rows of 4,096 pixels."""
    generator = random.Random(1)
    deepest = 0
    for trial in range(24):
        lab = Labeler()
        lab.sheet_start(1, 0)
        for y in range(3):
            if trial % 3 == 0:
                density = generator.choice([0.3, 0.5, 0.7])
                row = [1 if generator.random() < density else 0 for _ in range(WIDTH)]
            elif trial % 3 == 1:
                row = [1 if x % 2 == (y + trial) % 2 else 0 for x in range(WIDTH)]
            else:
                row = [1 if x % 3 == y % 3 else 0 for x in range(WIDTH)]
            for defect in row:
                lab.pixel(defect, 1)
        deepest = max(deepest, lab.max_queue)
    return deepest


def main():
    selected = sys.argv[1:]
    binaries = build()
    passed = 0
    failed = 0

    if not selected or "queue_depth" in selected:
        narrow = check_queue_depth(6)
        full = check_queue_full_rows()
        if narrow <= 4 and full <= 2:
            passed += 1
            print("PASS %-24s deepest item queue %d bundles at 6 pixels, %d at 4,096"
                  % ("queue_depth", narrow, full))
        else:
            failed += 1
            print("FAIL queue_depth\n     deepest item queue %d bundles at 6 pixels, %d at 4,096"
                  % (narrow, full))
    for factory in CASES:
        name = factory.__name__[len("case_"):]
        if selected and name not in selected:
            continue
        case, problems, summaries = check(binaries, factory)
        if problems:
            failed += 1
            print("FAIL %s" % case.name)
            for problem in problems:
                print("     %s" % problem)
        else:
            passed += 1
            counts = ", ".join("%s %d" % (key, value) for key, value in summaries[-1].items()
                               if value) if summaries else "no summary"
            print("PASS %-24s %6d cycles %4d records  %s" % (case.name, case.lab.cycle,
                                                          len(case.lab.pushes), counts))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
