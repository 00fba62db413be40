#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py
# Record path and wrapper unit tests, lint and runs
# ----------------------------------------------------------------------------

"""Record path unit tests: python3 tests/unit/recpath/run.py from the project root.

Lints the five units with Verilator, builds both testbenches with Icarus and
the kit's clock gate model, and runs every test at several seeds, four at a
time. clear_states.cpp searches every state of the clear handshake at the
hold counts of rtl/dsu_rec_fifo.v, and once more at 3 and 2, where it must
find the fault that a short hold allows. Each record path test runs twice, once with rtl/dsu_sync.v and once
with sync_jitter.sv, a testbench model of the synchronizer whose first stage
takes a late edge either way. model_timing replays a schedule of writes,
rec_tready levels and resets through the record FIFO of model/labeler.py
and through timing_tb.sv, and requires record_ready, every write, every
records_lost pulse and the edge of every record's last beat to agree in
every cycle. A run passes only when it prints TEST PASS and no ERROR. A missing tool or file, a failed build or a run without its last
line is a failure.

With --synth, the FIFO and the transmitter are also synthesized with the
flow's recipe (synth.tcl) and timed at ss 1.60 V 100 C after buffering
(sta.tcl), and their cells, area, flops and worst slack are printed.

    python3 tests/unit/recpath/run.py [--seeds N] [--synth] [test ...]
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

import model_timing

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.join(ROOT, "tests", "unit", "recpath")
BUILD = os.path.join(ROOT, "build", "recpath", "unit")
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
CELL_MODELS = [os.path.join(CELLS, "primitives.v"), os.path.join(CELLS, "sky130_fd_sc_hd.v")]
WRAPPERS = ["rtl/dsu_sync.v", "rtl/dsu_reset_sync.v", "rtl/dsu_clock_gate.v"]
UNITS = WRAPPERS + ["rtl/dsu_rec_fifo.v", "rtl/dsu_rec_tx.v"]
TESTS = ["stream", "full", "backpressure", "px_reset", "rec_reset", "both_resets", "first_cycle", "reset_pairs",
         "timing", "model_timing"]
TIMING_CYCLES = 20000
WORKERS = 4
RUN_SECONDS = 900
SHORT_HOLD = (3, 2)

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------


def lint():
    """Verilator lint of every unit; a warning in a project file fails."""
    sources = [os.path.join(ROOT, path) for path in UNITS]
    failures = []
    for top in ("dsu_rec_fifo", "dsu_rec_tx", "dsu_reset_sync", "dsu_sync"):
        command = ["verilator", "--lint-only", "-Wall", "-Wno-fatal", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                   "--top-module", top] + CELL_MODELS + sources
        result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True)
        own = [line for line in result.stderr.splitlines()
               if re.match(r"%(Warning|Error)", line) and "/rtl/" in line]
        if result.returncode != 0 or own:
            failures.append("%s: %s" % (top, own[0] if own else "exit %d" % result.returncode))
    return failures


def build(top, sources, binary):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", top, "-o", binary] + sources
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors:
        return errors[0] if errors else "iverilog exit %d" % result.returncode
    return None


def hold_counts():
    """HOLD_PX and HOLD_REC as the RTL sets them."""
    with open(os.path.join(ROOT, "rtl", "dsu_rec_fifo.v")) as source:
        text = source.read()
    counts = []
    for name in ("HOLD_PX", "HOLD_REC"):
        match = re.search(r"localparam\s+\[\d+:0\]\s+%s\s*=\s*\d+'d(\d+)\s*;" % name, text)
        if not match:
            return None
        counts.append(int(match.group(1)))
    return counts


def states(binary, counts, log):
    """Exhaustive search of the clear at the given hold counts."""
    start = time.time()
    try:
        result = subprocess.run([binary] + [str(count) for count in counts], cwd=BUILD, capture_output=True,
                                text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out after %d s\n" % RUN_SECONDS, -1
    with open(log, "w") as handle:
        handle.write(output)
    lines = output.strip().splitlines()
    return code, lines[0] if lines else "no output", time.time() - start


def synthesize(unit):
    """Cells, area, flops and worst slack of one unit, or an error."""
    folder = os.path.join(ROOT, "build", "recpath", "synth")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, ROOT=ROOT, BUILD=folder, UNIT=unit, TMPDIR="/tmp")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["yosys", "-q", "-c", os.path.join(HERE, "synth.tcl")], env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0:
        return "synthesis failed: %s" % (result.stderr or result.stdout)[-200:]
    with open(os.path.join(folder, "stat_%s.txt" % unit)) as handle:
        stat = handle.read()
    cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", stat, re.M)
    area = re.search(r"Chip area for module '\\%s': ([\d.]+)" % unit, stat)
    flops = sum(int(count) for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(sky130_fd_sc_hd__e?df\w+)", stat, re.M))
    gates = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+\S+\s+sky130_fd_sc_hd__sdlclkp", stat, re.M))
    result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", os.path.join(HERE, "sta.tcl")],
                            env=environment, capture_output=True, text=True, timeout=RUN_SECONDS)
    slack = re.search(r"worst slack max (-?[\d.]+)", result.stdout)
    if not (cells and area and slack):
        return "report not found"
    return "%s cells, %.0f um2, %d flops, %d clock gates, worst slack %s ns" % (
        cells.group(1), float(area.group(1)), flops, gates, slack.group(1))


def run(binary, plusargs, log):
    start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", binary] + plusargs, cwd=BUILD, capture_output=True,
                                text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "time-out after %d s\n" % RUN_SECONDS
    with open(log, "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.startswith("TEST ")]
    passed = bool(lines) and lines[-1].startswith("TEST PASS") and "ERROR" not in output
    figures = [line[len("FIGURE "):] for line in output.splitlines() if line.startswith("FIGURE ")]
    detail = lines[-1] if lines else output.strip().splitlines()[-1] if output.strip() else "no output"
    return passed, detail, figures, time.time() - start


def timing_replay(binary, seed, log):
    """The labeler model's record FIFO against the RTL on one schedule."""
    start = time.time()
    words = model_timing.make_schedule(seed, TIMING_CYCLES)
    schedule = os.path.join(BUILD, "timing_schedule_%d.hex" % seed)
    model_timing.write_schedule(words, schedule)
    try:
        result = subprocess.run(["vvp", "-n", binary, "+cycles=%d" % len(words), "+schedule=%s" % schedule],
                                cwd=BUILD, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "time-out after %d s\n" % RUN_SECONDS
    problems, counts = model_timing.compare(words, output)
    with open(log, "w") as handle:
        handle.write(output)
        handle.write("".join("MISMATCH %s\n" % problem for problem in problems))
    lines = [line for line in output.splitlines() if line.startswith("TEST ")]
    passed = (bool(lines) and lines[-1].startswith("TEST PASS") and "ERROR" not in output and not problems)
    if problems:
        detail = "model differs: %s" % problems[0]
    else:
        detail = lines[-1] if lines else "no output"
    figures = ["schedule_cycles %d records %d resets %d cycles_not_ready %d" %
               (counts["cycles"], counts["records"], counts["resets"], counts["not_ready"])]
    return passed, detail, figures, time.time() - start


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--seeds", type=int, default=3, help="seeds per test (default 3)")
    parser.add_argument("--synth", action="store_true", help="also synthesize and time the FIFO and transmitter")
    parser.add_argument("tests", nargs="*", help="tests to run (default all)")
    args = parser.parse_args()
    tests = args.tests or TESTS
    unknown = [name for name in tests if name not in TESTS]
    if unknown:
        print("unknown test: %s" % ", ".join(unknown))
        return 1

    os.makedirs(BUILD, exist_ok=True)
    failed = []

    missing = [tool for tool in ("iverilog", "vvp", "verilator", "g++") if shutil.which(tool) is None]
    missing += [path for path in CELL_MODELS + [os.path.join(ROOT, path) for path in UNITS] if not os.path.exists(path)]
    if missing:
        print("FAIL  setup: missing %s" % ", ".join(missing))
        return 1

    problems = lint()
    print("%-4s  lint: %s" % ("pass" if not problems else "FAIL", "; ".join(problems) or "Verilator -Wall clean"))
    if problems:
        failed.append("lint")

    wrappers_binary = os.path.join(BUILD, "wrappers.vvp")
    binaries = {"": os.path.join(BUILD, "recpath.vvp"), " jitter": os.path.join(BUILD, "recpath_jitter.vvp")}
    units = [os.path.join(ROOT, path) for path in UNITS]
    jitter_units = [os.path.join(HERE, "sync_jitter.sv") if path.endswith("dsu_sync.v") else path for path in units]
    bench = [os.path.join(HERE, "recpath_tb.sv")]
    error = build("wrappers_tb", CELL_MODELS + [os.path.join(ROOT, path) for path in WRAPPERS]
                  + [os.path.join(HERE, "wrappers_tb.sv")], wrappers_binary)
    error = error or build("recpath_tb", CELL_MODELS + units + bench, binaries[""])
    error = error or build("recpath_tb", CELL_MODELS + jitter_units + bench, binaries[" jitter"])
    timing_binary = os.path.join(BUILD, "timing.vvp")
    error = error or build("timing_tb", CELL_MODELS + units + [os.path.join(HERE, "timing_tb.sv")], timing_binary)
    if error:
        print("FAIL  build: %s" % error)
        return 1

    counts = hold_counts()
    states_binary = os.path.join(BUILD, "clear_states")
    result = subprocess.run(["g++", "-O2", "-std=c++17", "-o", states_binary, os.path.join(HERE, "clear_states.cpp")],
                            capture_output=True, text=True)
    if counts is None or result.returncode != 0:
        print("FAIL  clear states: %s" % ("hold counts not found in the RTL" if counts is None else result.stderr[:200]))
        return 1

    jobs = [("wrappers", wrappers_binary, [], os.path.join(BUILD, "wrappers.log"))]
    for name in tests:
        if name == "model_timing":
            for seed in range(1, args.seeds + 1):
                label = "model_timing seed %d" % seed
                jobs.append((label, timing_binary, seed, os.path.join(BUILD, label.replace(" ", "_") + ".log")))
            continue
        for variant, binary in binaries.items():
            for seed in range(1, args.seeds + 1):
                label = "%s%s seed %d" % (name, variant, seed)
                jobs.append((label, binary, ["+test=%s" % name, "+seed=%d" % seed],
                             os.path.join(BUILD, label.replace(" ", "_") + ".log")))

    with concurrent.futures.ThreadPoolExecutor(max_workers=WORKERS) as pool:
        searches = [(counts, True, pool.submit(states, states_binary, counts, os.path.join(BUILD, "states.log"))),
                    (list(SHORT_HOLD), False, pool.submit(states, states_binary, SHORT_HOLD,
                                                          os.path.join(BUILD, "states_short.log")))]
        futures = [(job[0], pool.submit(timing_replay if job[0].startswith("model_timing") else run,
                                        job[1], job[2], job[3])) for job in jobs]
        for name, future in futures:
            passed, detail, figures, seconds = future.result()
            print("%-4s  %-28s %6.1f s  %s" % ("pass" if passed else "FAIL", name, seconds, detail), flush=True)
            for figure in figures:
                print("      %s" % figure)
            if not passed:
                failed.append(name)
        for counts_run, expect_pass, future in searches:
            code, detail, seconds = future.result()
            passed = (code == 0) if expect_pass else (code == 1 and detail.startswith("FAIL"))
            name = "clear states %d %d" % tuple(counts_run)
            print("%-4s  %-28s %6.1f s  %s%s" % ("pass" if passed else "FAIL", name, seconds, detail,
                                                "" if expect_pass else " (expected)"), flush=True)
            if not passed:
                failed.append(name)

    if args.synth:
        for unit in ("dsu_rec_fifo", "dsu_rec_tx"):
            for tool in ("yosys", "openroad"):
                if shutil.which(tool) is None:
                    print("FAIL  %s: %s not found" % (unit, tool))
                    failed.append(unit)
                    break
            else:
                detail = synthesize(unit)
                passed = "worst slack" in detail and not detail.split("worst slack ")[1].startswith("-")
                print("%-4s  %-28s %s" % ("pass" if passed else "FAIL", unit, detail))
                if not passed:
                    failed.append(unit)

    print("%d runs, %d failed%s" % (len(jobs) + 3, len(failed), (": " + ", ".join(failed)) if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
