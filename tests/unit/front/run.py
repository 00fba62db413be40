#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py
# Builds and runs every front-end unit test
# ----------------------------------------------------------------------------

"""Front-end unit tests: python3 tests/unit/front/run.py from the project root.

Every check that cannot run (a missing tool or file, a failed build, a run
without its last line) is reported as failed. The clock gates take the
kit's functional model of the cell, read from the installed PDK.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from tests.unit.front import cases  # noqa: E402

HERE = os.path.join(ROOT, "tests", "unit", "front")
BUILD = os.path.join(ROOT, "build", "unit_front")
RTL = os.path.join(ROOT, "rtl")
KIT_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros", "verilog")
MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
CELL_MODELS = [os.path.join(CELLS, "primitives.v"), os.path.join(CELLS, "sky130_fd_sc_hd.v")]
CELL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
FRAC_BITS = (8, 10, 12)
THREADS = "4"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

FRONT_RTL = ["dsu_ingress.v", "dsu_config.v", "dsu_tetra.v", "dsu_tolerance.v", "dsu_score_out.v",
             "dsu_sram_512x32.v", "dsu_clock_gate.v"]


def kit_copies():
    """Run-time copies of the macro models with access printing off."""
    folder = os.path.join(BUILD, "kit")
    os.makedirs(folder, exist_ok=True)
    paths = {}
    for macro in MACROS:
        with open(os.path.join(KIT_MODELS, macro + ".v")) as source:
            text = source.read()
        if "parameter VERBOSE = 1" not in text:
            raise RuntimeError("%s: VERBOSE parameter not found" % macro)
        paths[macro] = os.path.join(folder, macro + ".v")
        with open(paths[macro], "w") as copy:
            copy.write(text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))
    return paths


def icarus_copy(path):
    """Copy of a macro model without its access prints, which Icarus cannot
    elaborate (a memory word indexed by a register inside $display)."""
    with open(path) as source:
        text = source.read()
    text, count = re.subn(r"if \( *![^)]*VERBOSE *\)\s*\$display\([^;]*;", "", text)
    if count != 3:
        raise RuntimeError("%s: expected 3 access prints, found %d" % (path, count))
    copy = path.replace(".v", "_icarus.v")
    with open(copy, "w") as output:
        output.write(text)
    return copy


def build_icarus(name, top, sources):
    binary = os.path.join(BUILD, name + ".vvp")
    log = os.path.join(BUILD, name + ".build.log")
    with open(log, "w") as output:
        result = subprocess.run(["iverilog", "-g2012"] + CELL_DEFINES + ["-s", top, "-o", binary] + sources,
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return None, "build failed, see %s" % log
    return binary, None


def build(name, top, sources, parameters=()):
    folder = os.path.join(BUILD, "obj_" + name)
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top, "-Mdir", folder] + CELL_DEFINES
    command += ["-G%s=%s" % item for item in parameters] + sources
    log = os.path.join(BUILD, name + ".build.log")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return None, "build failed, see %s" % log
    return os.path.join(folder, "V" + top), None


def simulate(binary, arguments, log, timeout):
    command = ["vvp", "-n", binary] if binary.endswith(".vvp") else [binary]
    try:
        with open(log, "w") as output:
            subprocess.run(command + arguments, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=BUILD)
    except subprocess.TimeoutExpired:
        return False, "timed out after %d s" % timeout
    with open(log) as output:
        lines = [line.strip() for line in output if line.strip()]
    passed = [line for line in lines if line == "BENCH PASS"]
    failed = [line for line in lines if "BENCH FAIL" in line or line.startswith("MISS")]
    summary = next((line for line in lines if ":" in line and "misses" in line), "no summary line")
    return bool(passed) and not failed, summary


def write_vectors(name, frac_bits):
    case = cases.front_case(frac_bits, seed=frac_bits)
    stimulus, expected = case.finish()
    paths = []
    for suffix, lines in (("stimulus", stimulus), ("expected", expected)):
        path = os.path.join(BUILD, "%s_%s.hex" % (name, suffix))
        with open(path, "w") as output:
            output.write("\n".join(lines) + "\n")
        paths.append(path)
    return paths, len(stimulus)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock-gate", help="clock gate model in place of rtl/dsu_clock_gate.v")
    parser.add_argument("--skip-sheet", action="store_true", help="leave out the 16.8 million cycle ingress run")
    args = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    results = []

    def record(name, passed, detail, seconds):
        results.append((name, passed, detail, seconds))
        print("%-22s %-4s %6.1f s  %s" % (name, "pass" if passed else "FAIL", seconds, detail), flush=True)

    # models
    start = time.time()
    suite = unittest.defaultTestLoader.loadTestsFromName("tests.unit.front.test_models")
    outcome = unittest.TextTestRunner(stream=open(os.path.join(BUILD, "models.log"), "w"), verbosity=2).run(suite)
    record("models", outcome.wasSuccessful(), "%d tests, %d failed" % (outcome.testsRun,
           len(outcome.failures) + len(outcome.errors)), time.time() - start)

    if shutil.which("verilator") is None:
        record("benches", False, "verilator not found", 0.0)
        return report(results)
    try:
        kit = kit_copies()
    except (OSError, RuntimeError) as error:
        record("benches", False, "kit models: %s" % error, 0.0)
        return report(results)

    rtl = {name: os.path.join(RTL, name) for name in FRONT_RTL + ["dsu_sram_256x32.v"]}
    cells = CELL_MODELS
    if args.clock_gate:
        rtl["dsu_clock_gate.v"] = os.path.abspath(args.clock_gate)
        cells = []
    missing = [path for path in list(rtl.values()) + cells if not os.path.exists(path)]
    if missing:
        record("benches", False, "missing: %s" % ", ".join(missing), 0.0)
        return report(results)
    front_sources = cells + [rtl[name] for name in FRONT_RTL] + [kit[MACROS[0]]]

    # front end against the model, at three fraction widths
    for frac_bits in FRAC_BITS:
        name = "front_frac%d" % frac_bits
        start = time.time()
        (stimulus, expected), cycles = write_vectors(name, frac_bits)
        binary, error = build(name, "tb_front", [os.path.join(HERE, "tb_front.sv")] + front_sources,
                              [("DE_FRAC_BITS", frac_bits)])
        if error:
            record(name, False, error, time.time() - start)
            continue
        passed, detail = simulate(binary, ["+stimulus=" + stimulus, "+expected=" + expected, "+cycles=%d" % cycles],
                                  os.path.join(BUILD, name + ".log"), 300)
        record(name, passed, detail, time.time() - start)

    # the same at 10 fraction bits in four-state simulation, where an
    # unknown output fails its compare
    name = "front_frac10_4state"
    start = time.time()
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        record(name, False, "iverilog not found", 0.0)
    else:
        (stimulus, expected), cycles = write_vectors(name, 10)
        try:
            sources = [os.path.join(HERE, "tb_front.sv")] + front_sources[:-1] + [icarus_copy(kit[MACROS[0]])]
            binary, error = build_icarus(name, "tb_front", sources)
        except (OSError, RuntimeError) as problem:
            binary, error = None, str(problem)
        if error:
            record(name, False, error, time.time() - start)
        else:
            passed, detail = simulate(binary, ["+stimulus=" + stimulus, "+expected=" + expected,
                                               "+cycles=%d" % cycles], os.path.join(BUILD, name + ".log"), 300)
            record(name, passed, detail, time.time() - start)

    # ingress over a full sheet
    if not args.skip_sheet:
        start = time.time()
        binary, error = build("ingress_sheet", "tb_ingress_sheet",
                              [os.path.join(HERE, "tb_ingress_sheet.sv"), rtl["dsu_ingress.v"]])
        if error:
            record("ingress_sheet", False, error, time.time() - start)
        else:
            passed, detail = simulate(binary, [], os.path.join(BUILD, "ingress_sheet.log"), 600)
            record("ingress_sheet", passed, detail, time.time() - start)
    else:
        record("ingress_sheet", False, "not run (--skip-sheet)", 0.0)

    # SRAM wrappers
    start = time.time()
    binary, error = build("sram", "tb_sram", [os.path.join(HERE, "tb_sram.sv"), rtl["dsu_sram_512x32.v"],
                                              rtl["dsu_sram_256x32.v"], kit[MACROS[0]], kit[MACROS[1]]])
    if error:
        record("sram", False, error, time.time() - start)
    else:
        passed, detail = simulate(binary, ["+verilator+seed+7"], os.path.join(BUILD, "sram.log"), 120)
        record("sram", passed, detail, time.time() - start)

    return report(results)


def report(results):
    failed = [name for name, passed, _, _ in results if not passed]
    print("FRONT UNIT TESTS %s (%d of %d passed)" % ("PASS" if not failed else "FAIL",
                                                      len(results) - len(failed), len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
