#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutants.py
# Induction proofs that surviving mutants change no output
# ----------------------------------------------------------------------------

"""Each proof builds a Yosys miter of one RTL module against a copy with the
mutation applied, and shows by induction that an invariant J over both
copies' registers holds in every state and keeps every output equal. J
holds at power-up, when both copies start from the same state. Each case
takes one clock step from a state that a part of J describes and proves
the part of J that follows (or the outputs in that state), and the cases of
a mutant together cover every state that J allows. Every register steps in
every cycle, which is exact for a module on one clock.

    python3 tests/formal/mutants.py [--work DIR] [--rtl DIR] [28 92 100 104]

A mutant is proved when every case gives its expected verdict (SUCCESS,
or FAIL for a control case that leaves out a needed part of J) and no part
of J is listed as open. The exit code is 1 otherwise.
"""

import argparse
import copy
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# ----------------------------------------------------------------------------
# Mutations, as the mutant tool reports them
# ----------------------------------------------------------------------------

# 28: start_labeled stuck at 0 in the logic of head_index only, so a start of
# sheet gives head_index what the later branches would.
HEAD_INDEX_OLD = """    end else if (start_labeled) begin
      previous_count <= 9'd0;
      current_count <= 9'd0;
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
      head_index <= 8'd0;
"""
HEAD_INDEX_NEW = """    end else if (start_labeled) begin
      previous_count <= 9'd0;
      current_count <= 9'd0;
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
      head_index <= row_switch ? 8'd0 : passing ? head_index + 8'd1 : head_index;
"""

LOST_OLD = """      if (records_lost_valid) begin
        count_lost <= lost_sum[8] ? 8'hFF : lost_sum[7:0];"""
LOST_NEW = """      if (1'b1) begin
        count_lost <= lost_sum[8] ? 8'hFF : lost_sum[7:0];"""

WRITES_OLD = "wire        stage2_writes = stage2_valid & ((stage2_kind == KIND_COMMIT) | (stage2_kind == KIND_RETIRE));"
WRITES_NEW = "wire        stage2_writes = stage2_valid;"

FETCH_OLD = "wire        fetching     = labeling & ~row_switch & ~start_labeled & (fetch_index < previous_count)"
FETCH_NEW = "wire        fetching     = ~start_labeled & (fetch_index < previous_count)"

# Register groups that J lets differ
HEAD = ["head_index"]
PREFETCH = ["fetch_index", "read_pending", "read_ready", "buffer_valid", "line_read_data", "fetched_from_buffer",
            "buffer_start[0]", "buffer_start[1]", "buffer_start[2]",
            "buffer_last[0]", "buffer_last[1]", "buffer_last[2]"]

PREFETCH_DATA = ["line_read_data", "buffer_start[0]", "buffer_start[1]", "buffer_start[2]",
                 "buffer_last[0]", "buffer_last[1]", "buffer_last[2]"]

# ----------------------------------------------------------------------------
# Cases: (name, settings at step 1 and 2, what is proved, at which step)
# ----------------------------------------------------------------------------

# A setting or proof item is ("equal", excluded registers), a signal name and
# value, or ("outputs",). Signal names are those of the gold copy.
MUTANTS = {
    "28": {
        "module": "dsu_labeler",
        "file": "rtl/dsu_labeler.v",
        "change": (HEAD_INDEX_OLD, HEAD_INDEX_NEW),
        "cases": [
            ("all equal: outputs", [(1, ("equal", []))], [("outputs",)], 1),
            ("all equal, no labeled start", [(1, ("equal", [])), (1, ("start_labeled", 0))],
             [("equal", [])], 2),
            ("all equal, labeled start", [(1, ("equal", [])), (1, ("start_labeled", 1))],
             [("equal", HEAD), ("head0_valid", 0), ("head1_valid", 0)], 2),
            ("heads invalid: outputs", [(1, ("equal", HEAD)), (1, ("head0_valid", 0)), (1, ("head1_valid", 0))],
             [("outputs",)], 1),
            ("heads invalid, row end",
             [(1, ("equal", HEAD)), (1, ("head0_valid", 0)), (1, ("head1_valid", 0)), (1, ("row_switch", 1))],
             [("equal", [])], 2),
            ("heads invalid, no row end",
             [(1, ("equal", HEAD)), (1, ("head0_valid", 0)), (1, ("head1_valid", 0)), (1, ("row_switch", 0))],
             [("equal", HEAD), ("head0_valid", 0), ("head1_valid", 0)], 2),
            ("control: a head valid", [(1, ("equal", HEAD)), (1, ("head0_valid", 1))],
             [("equal", HEAD)], 2, "FAIL"),
        ],
        "open": "the item queue takes the stale index into entries whose item bits are clear, "
                "so J must also let those fields differ through the queue and lookup stages",
    },
    # records_lost_count is zero outside its pulse (lemma fifo_lost below),
    # so J is plain equality under that input rule.
    "92": {
        "module": "dsu_labeler",
        "file": "rtl/dsu_labeler.v",
        "change": (LOST_OLD, LOST_NEW),
        "cases": [
            ("all equal: outputs", [(1, ("equal", []))], [("outputs",)], 1),
            ("all equal, lost pulse", [(1, ("equal", [])), (1, ("records_lost_valid", 1))],
             [("equal", [])], 2),
            ("all equal, no pulse", [(1, ("equal", [])), (1, ("records_lost_valid", 0)),
                                     (1, ("records_lost_count", 0))],
             [("equal", [])], 2),
            ("control: any lost count", [(1, ("equal", [])), (1, ("records_lost_valid", 0))],
             [("equal", [])], 2, "FAIL"),
        ],
    },
    "100": {
        "module": "dsu_blob_store",
        "file": "rtl/dsu_blob_store.v",
        "change": (WRITES_OLD, WRITES_NEW),
        "cases": [
            ("all equal: outputs", [(1, ("equal", []))], [("outputs",)], 1),
            ("all equal but hit_write", [(1, ("equal", ["hit_write"]))], [("equal", ["hit_write"])], 2),
        ],
        "open": "a differing hit_write is harmless only by the labeler's label order, which J over "
                "the blob store alone cannot state",
    },
    "104": {
        "module": "dsu_labeler",
        "file": "rtl/dsu_labeler.v",
        "change": (FETCH_OLD, FETCH_NEW),
        "cases": [
            ("all equal: outputs but the read port", [(1, ("equal", []))], [("outputs",)], 1),
            ("outside a sheet", [(1, ("equal", PREFETCH)), (1, ("labeling", 0))],
             [("equal", PREFETCH)], 2),
            ("labeled start", [(1, ("equal", PREFETCH)), (1, ("labeling", 0)), (1, ("start_labeled", 1))],
             [("equal", PREFETCH_DATA)], 2),
        ],
        "open": "J inside a sheet, where buffer data and line_read_data may differ while not valid, "
                "and the line buffer's read data after an extra read, are not encoded",
    },
}

# Outputs that a mutant may change because J says so. 104 changes only the
# line buffer's read port, which the proof keeps outside the check.
FREE_OUTPUTS = {"104": ["line_port1_enable", "line_port1_address"]}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The reset input is tied inactive in both copies. A reset step loads the
# same values into the reset registers of both copies, and the mutated
# registers of all four mutants are among them, so J holds after it.
RESET_PORT = "  input  wire        rst_n,\n"
RESET_TIED = "  input  wire        rst_n_port,\n"


def yosys(script, work, log):
    path = os.path.join(work, log + ".ys")
    with open(path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, log + ".log"), "-s", path],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def tie_reset(source):
    if source.count(RESET_PORT) != 1:
        raise RuntimeError("reset port not found")
    source = source.replace(RESET_PORT, RESET_TIED)
    return source.replace(");\n", ");\n\n  wire rst_n = 1'b1;\n", 1)


def prepare(number, spec, rtl, work):
    source = open(os.path.join(rtl, os.path.basename(spec["file"]))).read()
    old, new = spec["change"]
    if source.count(old) != 1:
        raise RuntimeError("mutant %s: the mutated text is not found once in %s" % (number, spec["file"]))
    gold = os.path.join(work, "gold.v")
    gate = os.path.join(work, "gate.v")
    with open(gold, "w") as handle:
        handle.write(tie_reset(source))
    with open(gate, "w") as handle:
        handle.write(tie_reset(source.replace(old, new)))

    module = spec["module"]
    script = "\n".join([
        "read_verilog -sv %s" % gold,
        "rename %s gold" % module,
        "read_verilog -sv %s" % gate,
        "rename %s gate" % module,
        "hierarchy -check",
        "proc; memory_map; opt; dffunmap; opt_clean",
        "miter -equiv -flatten -make_outputs gold gate miter",
        "hierarchy -top miter",
        "opt_clean",
        "write_json %s" % os.path.join(work, "miter.json"),
        "",
    ])
    code, output = yosys(script, work, "build")
    if code != 0:
        raise RuntimeError("mutant %s: miter build failed\n%s" % (number, output[-2000:]))

    netlist = json.load(open(os.path.join(work, "miter.json")))
    cells = netlist["modules"]["miter"]["cells"]
    if any(cell["type"] not in ("$dff",) and "dff" in cell["type"] for cell in cells.values()):
        raise RuntimeError("mutant %s: a register other than a plain $dff is left" % number)
    return netlist


# Every register bit of the miter, as its $dff cell and bit
def register_bits(module):
    driver = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "$dff":
            for index, bit in enumerate(cell["connections"]["Q"]):
                driver[bit] = (name, index)
    registers = {}
    for name, net in module["netnames"].items():
        if net["hide_name"] or not name.startswith("gold."):
            continue
        other = module["netnames"].get("gate." + name[5:])
        if other is None or not all(bit in driver for bit in net["bits"] + other["bits"]):
            continue
        registers[name[5:]] = (net["bits"], other["bits"])
    return registers, driver


KEEP = "00000000000000000000000000000001"


# One step of both copies as logic: every register's next value is named
# next_gold.R and next_gate.R, and each register that J keeps equal is one
# variable for both copies, so identical logic merges.
def step_netlist(netlist, shared, work, index):
    netlist = copy.deepcopy(netlist)
    module = netlist["modules"]["miter"]
    registers, driver = register_bits(module)

    for name, (gold_bits, gate_bits) in registers.items():
        for side, bits in (("next_gold.", gold_bits), ("next_gate.", gate_bits)):
            module["netnames"][side + name] = {
                "hide_name": 0, "attributes": {"keep": KEEP},
                "bits": [module["cells"][driver[bit][0]]["connections"]["D"][driver[bit][1]] for bit in bits]}

    for name, net in module["netnames"].items():
        if name.startswith("gold."):
            net["attributes"]["keep"] = KEEP

    substitute = {}
    dropped = set()
    for name in shared:
        gold_bits, gate_bits = registers[name]
        for gold_bit, gate_bit in zip(gold_bits, gate_bits):
            substitute[gate_bit] = gold_bit
            dropped.add(driver[gate_bit][0])
    for name in dropped:
        del module["cells"][name]
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [substitute.get(bit, bit) for bit in bits]
    for net in module["netnames"].values():
        net["bits"] = [substitute.get(bit, bit) for bit in net["bits"]]
    for port in module["ports"].values():
        port["bits"] = [substitute.get(bit, bit) for bit in port["bits"]]

    path = os.path.join(work, "step%d.json" % index)
    with open(path, "w") as handle:
        json.dump(netlist, handle)
    return path, sorted(registers)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def escape(name):
    return "\\" + name


def run_case(number, case, netlist, work, index):
    name, settings, proofs, step = case[:4]
    free = FREE_OUTPUTS.get(number, [])
    module = netlist["modules"]["miter"]
    registers, _ = register_bits(module)
    excluded = []
    for _, item in settings:
        if item[0] == "equal":
            excluded = item[1]
    missing = [name for name in excluded if name not in registers]
    if missing:
        raise RuntimeError("mutant %s: no register %s" % (number, ", ".join(missing)))
    shared = [name for name in registers if name not in excluded]
    path, names = step_netlist(netlist, shared, work, index)

    words = ["sat", "-seq", "1", "-timeout", "600"]
    for _, item in settings:
        if item[0] != "equal":
            words += ["-set", escape("gold." + item[0]), str(item[1])]
    for item in proofs:
        if item[0] == "outputs":
            outputs = sorted(net[5:] for net in module["netnames"] if net.startswith("gold_"))
            for output in outputs:
                if output not in free:
                    words += ["-prove", escape("gold_" + output), escape("gate_" + output)]
        elif item[0] == "equal":
            for register in names:
                if register not in item[1]:
                    words += ["-prove", escape("next_gold." + register), escape("next_gate." + register)]
        else:
            words += ["-prove", escape("next_gold." + item[0]), str(item[1])]
    script = "read_json %s\nhierarchy -top miter\nopt\nopt_clean\n%s\n" % (path, " ".join(words))
    yosys(script, work, "case%d" % index)
    log = open(os.path.join(work, "case%d.log" % index)).read()
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return "SUCCESS"
    if "SAT proof finished - model found: FAIL!" in log:
        return "FAIL"
    return "NO VERDICT"


# Lemma of mutant 92: records_lost_count is zero outside its pulse after any
# clk_px edge. Both registers load at every clk_px edge, and the labeler
# leaves reset two clk_px edges after its reset input rises, so the lemma
# holds in every cycle in which count_lost can change.
LEMMA_SCRIPT = """read_verilog -sv {rtl}/dsu_sync.v {rtl}/dsu_clock_gate.v {rtl}/dsu_rec_fifo.v
read_verilog -sv {work}/cell.v
hierarchy -top dsu_rec_fifo
proc; flatten; memory_map; opt; dffunmap; opt_clean
sat -seq 2 -prove-skip 1 -set-at 2 records_lost_valid 0 -prove records_lost_count 0 -timeout 600
"""
# The FIFO's entry clock gates pass the clock, since every register steps in
# every cycle of the proof.
CELL = ("module sky130_fd_sc_hd__sdlclkp_1(input CLK, input GATE, input SCE, output GCLK);\n"
        "  assign GCLK = CLK;\nendmodule\n")


def fifo_lemma(rtl, work):
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "cell.v"), "w") as handle:
        handle.write(CELL)
    yosys(LEMMA_SCRIPT.format(rtl=rtl, work=work), work, "lemma")
    log = open(os.path.join(work, "lemma.log")).read()
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return "SUCCESS"
    return "FAIL" if "model found: FAIL!" in log else "NO VERDICT"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "formal"), help="work folder")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("mutants", nargs="*", help="mutant numbers (default all)")
    arguments = parser.parse_args()

    failed = 0
    for number in arguments.mutants or list(MUTANTS):
        spec = MUTANTS[number]
        work = os.path.join(arguments.work, "mutant%s" % number)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        netlist = prepare(number, spec, arguments.rtl, work)
        proved = True
        if number == "92":
            verdict = fifo_lemma(arguments.rtl, work)
            proved &= verdict == "SUCCESS"
            print("mutant %-4s %-42s %s" % (number, "lemma: lost count zero outside pulse", verdict))
        for index, case in enumerate(spec["cases"]):
            verdict = run_case(number, case, netlist, work, index)
            expected = case[4] if len(case) > 4 else "SUCCESS"
            proved &= verdict == expected
            print("mutant %-4s %-42s %s%s" % (number, case[0], verdict,
                                               "" if expected == "SUCCESS" else " (expected %s)" % expected))
        if "open" in spec:
            proved = False
            print("mutant %-4s open: %s" % (number, spec["open"]))
        failed += not proved
        print("mutant %-4s %s" % (number, "PROVED" if proved else "NOT PROVED"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
