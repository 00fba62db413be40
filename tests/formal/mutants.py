#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutants.py
# Induction proofs that surviving mutants change no output
# ----------------------------------------------------------------------------

"""Each proof builds a Yosys miter of one RTL module against a copy with the
mutation applied, and shows by induction that an invariant J over both
copies' registers holds in every state and keeps every output equal.

J says that every register is equal in both copies, except those listed
for the mutant, each of which may differ only while its condition holds.
Conditions read the design's copy. A mutant may also list facts, which J
requires of the design's copy, and an input rule A with the lemma or
property that gives it. These checks decide:

    step     J and A now give J after one clock edge
    outputs  J and A give equal outputs, all but those listed as free
    reset    J still holds when every reset register takes its reset value
    witness  J allows a state in which the copies differ
    control  a weaker J, or no A, must fail the step or the outputs

A step may be split into cases that fix a few registers. The cases must
cover every value of those registers, and a register that a case shares
between the copies must be equal under J in that case, which is checked
first.

J holds at power-up, when both copies start from the same state. The reset
input is tied inactive in the step, and the reset check covers a reset at
any time: both copies then differ only where J allows, and a step in reset
is a step from such a state. A mutant is proved when every check gives its
expected verdict and nothing is listed as open. The exit code is 1 otherwise.

Each mutant is named by the register whose logic it changes, and carries
the mutant tool's description of it. With --draw the number of each one is
looked up by that description in the tool's mutants.csv, so a new draw that
renumbers them needs no change here. A mutant is chosen by name or number.

    python3 tests/formal/mutants.py [--work DIR] [--rtl DIR] [--draw CSV]
                                    [head_index count_lost stage2_writes fetching | 29 92 100 105]
"""

import argparse
import copy
import csv
import itertools
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# ----------------------------------------------------------------------------
# Mutations, as the mutant tool reports them
# ----------------------------------------------------------------------------

# head_index: start_labeled stuck at 0 in the logic of head_index only, so a start of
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

# ----------------------------------------------------------------------------
# Line buffer model
# ----------------------------------------------------------------------------

# The fetching mutant changes the line buffer's read port, so its read data is no
# longer one input of both copies. Each copy gets the macro's behaviour in
# its own module: the word of the address read at the last edge, or a free
# value of its own after an edge without a read, as the kit model's unknown.
LINE_PORT = "  input  wire [31:0] line_port1_read_data,\n"
LINE_PORTS = "  input  wire [31:0] line_idle_gold,\n  input  wire [31:0] line_idle_gate,\n"
LINE_MODEL = """
  reg  [31:0] line_model [0:511];
  reg         line_model_valid;
  reg  [31:0] line_model_data;
  wire [31:0] line_port1_read_data = line_model_valid ? line_model_data : line_idle_{side};

  always @(posedge clk) begin
    if (line_port0_enable & line_port0_write) begin
      line_model[line_port0_address] <= line_port0_write_data;
    end
    if (line_port1_enable) begin
      line_model_data <= line_model[line_port1_address];
    end
    line_model_valid <= line_port1_enable;
  end
"""

# ----------------------------------------------------------------------------
# Invariants
# ----------------------------------------------------------------------------

# A term is (register, condition) or (register, condition, mask): the
# register may differ while the condition holds, and with a mask only in the
# masked bits. {name} in a condition is the design's copy of a register.

KIND_ROW_OR_SHEET = "({{{0}_kind}} == 3'd3 || {{{0}_kind}} == 3'd4)"

# Queue entry fields that carry head_index: the pass index, the second
# merge label and the final pass index. An entry may hold a stale index
# there while none of its items reads them.
QUEUE_FIELDS = (0xFF << 1) | (0xFF << 19) | (0xFF << 112)


def queue_term(entry):
    name = "{queue_entry[%d]}" % entry
    return ("queue_entry[%d]" % entry,
            "!%s[0] && !%s[9] && !%s[111] && !(%s[27] && %s[37:36] == 2'd2)" % ((name,) * 5),
            QUEUE_FIELDS)


def stage_open(stage):
    return "!{%s_valid} || %s" % (stage, KIND_ROW_OR_SHEET.format(stage))


def stage_fact(stage):
    return ("!{%s_valid} || !%s || (!{%s_first_used} && !{%s_first_run})"
            % (stage, KIND_ROW_OR_SHEET.format(stage), stage, stage))


MERGE_OPEN = stage_open("merge")

# head_index: the stale head index is never read. It stands only while no head is
# valid and no merge source is open, so the walk's items carry it only in the
# fields above. A row end or a sheet end that picks those fields takes it
# through the select, lookup and merge stages, where it reaches nothing but
# the compare label and the match trees until the item leaves.
J28 = ([("head_index", "!{head0_valid} && !{head1_valid} && {source_kind} == 2'd0")]
       + [queue_term(entry) for entry in range(4)]
       + [(name, stage_open("chosen"))
          for name in ["chosen_odd_first", "chosen_even_index", "chosen_odd_index", "chosen_index"]]
       + [(name, stage_open("lookup"))
          for name in ["lookup_first_label", "lookup_first_valid", "lookup_second_label",
                       "lookup_second_valid", "lookup_item_index"]]
       + [(name, MERGE_OPEN)
          for name in ["merge_first_label", "merge_second_valid", "merge_second_label", "merge_index"]]
       + [(name, "!{merge_relabel}") for name in ["merge_winner", "merge_loser"]]
       + [(name, "!{relabel_before}") for name in ["winner_before", "loser_before"]]
       + [("merge_compare", "!{merge_valid} || {merge_kind} == 3'd3 || ({merge_kind} == 3'd4 && {flush_setup})"),
          ("operation_others", "!{operation_pass}"),
          ("operation_in_current", "!{operation_flush}"),
          ("operation_in_previous", "!{operation_flush}")])
J28_FACTS = [stage_fact("chosen"), stage_fact("lookup"),
             "!{merge_relabel} || ({merge_valid} && {merge_kind} == 3'd1)"]

# fetching: outside a sheet the prefetch may differ freely, since a labeled start
# clears it in both copies. Inside a sheet the copies fetch alike, and only
# data that no valid flag covers may differ: queue data, captured read data
# and the bounds of an invalid head.
PREFETCH_CONTROL = ["fetch_index", "read_pending", "read_ready", "buffer_valid"]
J104 = ([(name, "!{labeling}") for name in PREFETCH_CONTROL]
        + [("buffer_%s[%d]" % (field, entry), "!{labeling} || !{buffer_valid}[%d]" % entry)
           for field in ("start", "last") for entry in range(3)]
        + [("line_read_data", "!{labeling} || !{read_ready}"),
           ("line_model_valid", "!{labeling} || !{read_pending}"),
           ("line_model_data", "!{labeling} || !{read_pending}")]
        + [("head%d_%s" % (head, field), "!{head%d_valid}" % head)
           for head in (0, 1) for field in ("low", "high", "pass")])
J104_FACTS = ["!{labeling} || !{read_pending} || {line_model_valid}"]

# stage2_writes: the mutated match only sets hit_write when a fold or a send in the
# compute stage meets the same label one stage behind. The input rule A says
# that a request naming the label of the fold or send just before it is the
# commit of a new label, which reads nothing. The fact carries A one stage on.
# Without a valid request behind, the changed record reaches only the write
# and history data, which nothing reads while their valid flags are low.
FOLD_OR_SEND = "({{{0}_kind}} == 2'd0 || {{{0}_kind}} == 2'd3)"
LABEL_ORDER = ("!({stage1_valid} && %s && {in:request_valid} && {in:request_label} == {stage1_label})"
               " || ({in:request_kind} == 2'd1 && {in:request_new})" % FOLD_OR_SEND.format("stage1"))
J100 = [("hit_write", "!{stage2_valid} || ({stage2_kind} == 2'd1 && {stage2_new})"),
        ("write_data", "!{write_valid}"),
        ("history1_data", "!{history1_valid}"),
        ("history2_data", "!{hit_history2}")]
J100_FACTS = ["!({stage2_valid} && %s && {stage1_valid} && {stage1_label} == {stage2_label})"
              " || ({stage1_kind} == 2'd1 && {stage1_new})" % FOLD_OR_SEND.format("stage2"),
              "!{hit_write} || {write_valid}",
              "!{hit_history1} || {history1_valid}"]

# The step of head_index is split by the state of the merge stage. Where an item
# other than a row or sheet end stands there, its registers are equal and
# are shared, and with them the logic of all 512 map entries.
MERGE_SHARE = ["merge_first_label", "merge_second_valid", "merge_second_label", "merge_index", "merge_compare"]
CASES28 = ([{"fix": {"merge_valid": 0}, "share": []}]
           + [{"fix": {"merge_valid": 1, "merge_kind": kind}, "share": [] if kind in (3, 4) else MERGE_SHARE}
              for kind in (0, 2, 3, 4, 5, 6, 7)]
           + [{"fix": {"merge_valid": 1, "merge_kind": 1, "merge_relabel": 0}, "share": MERGE_SHARE},
              {"fix": {"merge_valid": 1, "merge_kind": 1, "merge_relabel": 1},
               "share": MERGE_SHARE + ["merge_winner", "merge_loser"]}])

MUTANTS = {
    "head_index": {
        "draw": 29,
        "reported": ("rtl/dsu_labeler.v", "u_labeler.start_labeled stuck at 0 as the condition of "
                     "'end else if (start_labeled) begin', in the logic of u_labeler.head_index"),
        "module": "dsu_labeler",
        "file": "rtl/dsu_labeler.v",
        "change": (HEAD_INDEX_OLD, HEAD_INDEX_NEW),
        "differ": J28,
        "facts": J28_FACTS,
        "cases": CASES28,
        "controls": [
            ("control: stale index with a head valid", "differ", "head_index", "!{head0_valid}"),
            ("control: queue fields of a pass item", "differ", "queue_entry[1]", "1'b1"),
        ],
    },
    # records_lost_count is zero outside its pulse (lemma fifo_lost below),
    # so J is plain equality under that input rule.
    "count_lost": {
        "draw": 92,
        "reported": ("rtl/dsu_labeler.v", "u_rec_fifo.lost_valid stuck at 1 as the condition of "
                     "'count_lost <= lost_sum[8] ? 8'hFF : lost_sum[7:0];', in the logic of u_labeler.count_lost"),
        "module": "dsu_labeler",
        "file": "rtl/dsu_labeler.v",
        "change": (LOST_OLD, LOST_NEW),
        "differ": [],
        "assume": "{in:records_lost_valid} || {in:records_lost_count} == 4'd0",
        "lemma": "fifo_lost",
        "controls": [("control: any lost count", "assume", None, None)],
    },
    "stage2_writes": {
        "draw": 100,
        "reported": ("rtl/dsu_blob_store.v", "'(stage2_kind == KIND_COMMIT) | (stage2_kind == KIND_RETIRE)' stuck at 1 "
                     "in 'stage2_valid & ((stage2_kind == KIND_COMMIT) | (stage2_kind == KIND_RETIRE))', "
                     "in the logic of u_blob_store.stage2_writes"),
        "module": "dsu_blob_store",
        "file": "rtl/dsu_blob_store.v",
        "change": (WRITES_OLD, WRITES_NEW),
        "differ": J100,
        "facts": J100_FACTS,
        "assume": LABEL_ORDER,
        "lemma": "label_order",
        "controls": [("control: no label order", "assume", None, None)],
        "open": "lemma A rests on the walk's pass rule and the room of the item queue and waiting records",
    },
    "fetching": {
        "draw": 105,
        "reported": ("rtl/dsu_labeler.v", "'labeling & ~row_switch' stuck at 1 in "
                     "'labeling & ~row_switch & ~start_labeled', in the logic of u_labeler.fetching"),
        "module": "dsu_labeler",
        "file": "rtl/dsu_labeler.v",
        "change": (FETCH_OLD, FETCH_NEW),
        "line_model": True,
        "differ": J104,
        "facts": J104_FACTS,
        "controls": [("control: read data free in a sheet", "differ", "line_read_data", "1'b1")],
    },
}

# Outputs that a mutant may change. fetching changes only the line buffer's
# read port, which feeds the model inside each copy. stage2_writes changes
# the record macros' write data only while port 0 is disabled, since J
# keeps write_data equal whenever write_valid is set.
FREE_OUTPUTS = {"fetching": ["line_port1_enable", "line_port1_address"],
                "stage2_writes": ["blob_port0_write_data"]}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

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


def add_line_model(source, side):
    if source.count(LINE_PORT) != 1:
        raise RuntimeError("line buffer read port not found")
    source = source.replace(LINE_PORT, LINE_PORTS)
    return source.replace(");\n", ");\n" + LINE_MODEL.format(side=side), 1)


def copies(number, spec, rtl):
    source = open(os.path.join(rtl, os.path.basename(spec["file"]))).read()
    old, new = spec["change"]
    if source.count(old) != 1:
        raise RuntimeError("mutant %s: the mutated text is not found once in %s" % (number, spec["file"]))
    gold = source
    gate = source.replace(old, new)
    if spec.get("line_model"):
        gold = add_line_model(gold, "gold")
        gate = add_line_model(gate, "gate")
    return gold, gate


def prepare(number, spec, rtl, work):
    gold_source, gate_source = copies(number, spec, rtl)
    gold = os.path.join(work, "gold.v")
    gate = os.path.join(work, "gate.v")
    with open(gold, "w") as handle:
        handle.write(tie_reset(gold_source))
    with open(gate, "w") as handle:
        handle.write(tie_reset(gate_source))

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
    return netlist, reset_values(number, module, gold_source, work)


# Reset value of every register with an asynchronous reset, from the
# design's copy with its reset input kept
def reset_values(number, module, source, work):
    path = os.path.join(work, "reset.v")
    with open(path, "w") as handle:
        handle.write(source)
    script = "\n".join([
        "read_verilog -sv %s" % path,
        "hierarchy -top %s" % module,
        "proc; memory_map; opt_clean",
        "write_json %s" % os.path.join(work, "reset.json"),
        "",
    ])
    code, output = yosys(script, work, "reset")
    if code != 0:
        raise RuntimeError("mutant %s: reset netlist failed\n%s" % (number, output[-2000:]))
    body = json.load(open(os.path.join(work, "reset.json")))["modules"][module]
    value = {}
    for cell in body["cells"].values():
        if cell["type"] in ("$adff", "$adffe"):
            bits = cell["parameters"]["ARST_VALUE"][::-1]
            for bit, level in zip(cell["connections"]["Q"], bits):
                value[bit] = level
    registers = {}
    for name, net in body["netnames"].items():
        if not net["hide_name"] and all(bit in value for bit in net["bits"]):
            registers[name] = "".join(value[bit] for bit in net["bits"])[::-1]
    return registers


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
        if other is None or len(other["bits"]) != len(net["bits"]):
            continue
        # Register bits that every edge loads with a constant are constants
        # here, as after the first edge.
        bits = list(zip(net["bits"], other["bits"]))
        if not all(gold in driver and gate in driver or gold == gate and isinstance(gold, str) for gold, gate in bits):
            continue
        if any(gold in driver for gold, _ in bits):
            registers[name[5:]] = (net["bits"], other["bits"])
    return registers, driver


KEEP = "00000000000000000000000000000001"

# ----------------------------------------------------------------------------
# Invariant check
# ----------------------------------------------------------------------------

REFERENCE = re.compile(r"\{(in:)?([^{}]+)\}")


def port_name(side, name):
    return side + "_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def expression(text):
    return REFERENCE.sub(lambda match: port_name("in" if match.group(1) else "gold", match.group(2)), text)


def referenced(texts):
    names = set()
    inputs = set()
    for text in texts:
        for match in REFERENCE.finditer(text):
            (inputs if match.group(1) else names).add(match.group(2))
    return names, inputs


# J as a module on the register values of both copies, and A as a module on
# the inputs and the design's registers
def check_modules(differ, facts, assume, widths, input_widths):
    names, _ = referenced([term[1] for term in differ] + facts)
    names |= {term[0] for term in differ}
    ports = []
    for name in sorted(names):
        ports.append("  input wire [%d:0] %s" % (widths[name] - 1, port_name("gold", name)))
    for term in differ:
        ports.append("  input wire [%d:0] %s" % (widths[term[0]] - 1, port_name("gate", term[0])))
    parts = []
    for term in differ:
        gold = port_name("gold", term[0])
        gate = port_name("gate", term[0])
        condition = expression(term[1])
        if len(term) > 2:
            mask = "%d'h%x" % (widths[term[0]], term[2])
            parts.append("(((%s ^ %s) & ~%s) == 0 && (%s == %s || (%s)))"
                         % (gold, gate, mask, gold, gate, condition))
        else:
            parts.append("(%s == %s || (%s))" % (gold, gate, condition))
    parts += ["(%s)" % expression(fact) for fact in facts]
    changes = ["%s != %s" % (port_name("gold", term[0]), port_name("gate", term[0])) for term in differ]
    text = "module invariant_check (\n%s\n);\n  assign holds = %s;\n  assign differs = %s;\nendmodule\n" % (
        ",\n".join(ports + ["  output wire holds", "  output wire differs"]),
        " &&\n    ".join(parts or ["1'b1"]), " ||\n    ".join(changes or ["1'b0"]))

    names, inputs = referenced([assume] if assume else [])
    ports = ["  input wire [%d:0] %s" % (widths[name] - 1, port_name("gold", name)) for name in sorted(names)]
    ports += ["  input wire [%d:0] %s" % (input_widths[name] - 1, port_name("in", name)) for name in sorted(inputs)]
    text += "\nmodule input_check (\n%s\n);\n  assign holds = %s;\nendmodule\n" % (
        ",\n".join(ports + ["  output wire holds"]), expression(assume) if assume else "1'b1")
    return text


# One step of both copies as logic. Every register that J keeps equal is one
# variable for both copies, so identical logic merges. J is checked on the
# registers now (j_now), after the edge (j_next) and with every reset
# register at its reset value (j_reset); A on the inputs now (a_now).
def step_netlist(netlist, differ, facts, assume, resets, work, tag, case=None):
    netlist = copy.deepcopy(netlist)
    module = netlist["modules"]["miter"]
    registers, driver = register_bits(module)

    missing = [term[0] for term in differ if term[0] not in registers]
    if missing:
        raise RuntimeError("no register %s" % ", ".join(missing))

    # Bits that J lets differ, and with them every name that shares them
    free_cells = set()
    listed_cells = set()
    for term in differ:
        gold_bits, gate_bits = registers[term[0]]
        listed_cells |= {driver[bit] for bit in gold_bits if bit in driver}
        if case is None or term[0] not in case["share"]:
            free_cells |= {driver[bit] for bit in gold_bits if bit in driver}
    substitute = {}
    for name, (gold_bits, gate_bits) in registers.items():
        for gold_bit, gate_bit in zip(gold_bits, gate_bits):
            if gold_bit in driver and driver[gold_bit] not in free_cells:
                substitute[gate_bit] = gold_bit

    # Every register bit of both copies has a name
    named = {bit for gold_bits, gate_bits in registers.values() for bit in gold_bits + gate_bits}
    if set(driver) - named:
        raise RuntimeError("a register bit has no name")

    next_bit = {bit: module["cells"][driver[bit][0]]["connections"]["D"][driver[bit][1]] for bit in driver}

    # Registers that a case fixes become constants in both copies
    fixed_bits = set()
    for name, value in (case or {}).get("fix", {}).items():
        gold_bits, gate_bits = registers[name]
        for index, (gold_bit, gate_bit) in enumerate(zip(gold_bits, gate_bits)):
            level = str((value >> index) & 1)
            substitute[gold_bit] = level
            substitute[gate_bit] = level
            fixed_bits.add(gold_bit)

    # Both copies' next values of the registers that J keeps equal. Those
    # that J lists are checked by their terms, also where a case shares them.
    shared = []
    for name, (gold_bits, gate_bits) in sorted(registers.items()):
        if all(bit in substitute or bit not in driver for bit in gate_bits) \
                and not any(bit in driver and driver[bit] in listed_cells for bit in gold_bits):
            shared.append(name)
            for side, bits in (("gold", gold_bits), ("gate", gate_bits)):
                module["netnames"]["next_%s.%s" % (side, name)] = {
                    "hide_name": 0, "attributes": {"keep": KEEP}, "bits": [next_bit.get(bit, bit) for bit in bits]}
    covered = {bit for name in shared for bit in registers[name][1]}
    case_bits = {bit for term in differ for bit in registers[term[0]][1]}
    if (set(substitute) - fixed_bits - case_bits) - covered:
        raise RuntimeError("a shared register bit has no name of its own")

    # The step is logic from the registers' present values to their next
    # ones, so no register cell is left for the optimizer to reason about
    # over time.
    for name in [name for name, cell in module["cells"].items() if cell["type"] == "$dff"]:
        del module["cells"][name]
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [substitute.get(bit, bit) for bit in bits]
    for net in module["netnames"].values():
        net["bits"] = [substitute.get(bit, bit) for bit in net["bits"]]
    for port in module["ports"].values():
        port["bits"] = [substitute.get(bit, bit) for bit in port["bits"]]
    next_bit = {bit: substitute.get(value, value) for bit, value in next_bit.items()}

    widths = {name: len(bits[0]) for name, bits in registers.items()}
    inputs = {name[3:]: port["bits"] for name, port in module["ports"].items()
              if port["direction"] == "input" and name.startswith("in_")}
    input_widths = {name: len(bits) for name, bits in inputs.items()}
    text = check_modules(differ, facts, assume, widths, input_widths)
    with open(os.path.join(work, "check%s.v" % tag), "w") as handle:
        handle.write(text)

    top = max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    names, _ = referenced([term[1] for term in differ] + facts)
    names |= {term[0] for term in differ}

    def reset_bits(name, side):
        bits = registers[name][0 if side == "gold" else 1]
        if name in resets:
            return list(resets[name][::-1])
        return [substitute.get(bit, bit) for bit in bits]

    def instance(label, mapping):
        nonlocal top
        top += 1
        connections = {}
        for name in names:
            connections[port_name("gold", name)] = mapping(name, "gold")
        for term in differ:
            connections[port_name("gate", term[0])] = mapping(term[0], "gate")
        connections["holds"] = [top]
        connections["differs"] = [top + 1]
        module["netnames"][label + "_differs"] = {"hide_name": 0, "attributes": {"keep": KEEP}, "bits": [top + 1]}
        top += 1
        module["cells"]["check_" + label] = {"hide_name": 0, "type": "invariant_check", "parameters": {},
                                             "attributes": {}, "connections": connections}
        module["netnames"][label] = {"hide_name": 0, "attributes": {"keep": KEEP}, "bits": [top - 1]}

    now = lambda name, side: [substitute.get(bit, bit) for bit in registers[name][0 if side == "gold" else 1]]
    after = lambda name, side: [next_bit.get(bit, bit) for bit in registers[name][0 if side == "gold" else 1]]
    instance("j_now", now)
    instance("j_next", after)
    instance("j_reset", reset_bits)

    assumed_names, assumed_inputs = referenced([assume] if assume else [])
    top += 1
    connections = {port_name("gold", name): now(name, "gold") for name in assumed_names}
    connections.update({port_name("in", name): inputs[name] for name in assumed_inputs})
    connections["holds"] = [top]
    module["cells"]["check_a_now"] = {"hide_name": 0, "type": "input_check", "parameters": {},
                                      "attributes": {}, "connections": connections}
    module["netnames"]["a_now"] = {"hide_name": 0, "attributes": {"keep": KEEP}, "bits": [top]}

    path = os.path.join(work, "step%s.json" % tag)
    with open(path, "w") as handle:
        json.dump(netlist, handle)
    return path, os.path.join(work, "check%s.v" % tag), shared


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def escape(name):
    return "\\" + name


def solve(work, tag, path, check, words):
    script = ("read_json %s\nread_verilog -sv %s\nhierarchy -top miter\nflatten\nopt -keepdc\nopt_clean\n"
              "sat -seq 1 -timeout 900 %s\n" % (path, check, " ".join(words)))
    yosys(script, work, tag)
    log = open(os.path.join(work, tag + ".log")).read()
    if "SAT solving finished - model found:" in log:
        return "MODEL"
    if "SAT solving finished - no model found." in log:
        return "NO MODEL"
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return "SUCCESS"
    if "SAT proof finished - model found: FAIL!" in log:
        return "FAIL"
    return "NO VERDICT"


def case_settings(case):
    words = []
    for name, value in case["fix"].items():
        words += ["-set", escape("gold." + name), str(value)]
    return words


# A split step holds when every case holds, the cases cover every value of
# the registers they fix, and J with a case's values keeps equal what the
# case shares.
def split_step(number, spec, netlist, resets, work, tag, differ, facts, assume, path, check):
    cases = spec["cases"]
    names = sorted({name for case in cases for name in case["fix"]})
    registers, _ = register_bits(netlist["modules"]["miter"])
    widths = [len(registers[name][0]) for name in names]
    for values in itertools.product(*[range(1 << width) for width in widths]):
        point = dict(zip(names, values))
        if not any(all(point[name] == value for name, value in case["fix"].items()) for case in cases):
            raise RuntimeError("mutant %s: the cases miss %s" % (number, point))

    given = ["-set", "j_now", "1", "-set", "a_now", "1"]
    verdicts = []
    for index, case in enumerate(cases):
        if case["share"]:
            words = given + case_settings(case)
            for name in case["share"]:
                words += ["-prove", escape("gold." + name), escape("gate." + name)]
            verdicts.append(solve(work, "%s_share%d" % (tag, index), path, check, words))
            if verdicts[-1] != "SUCCESS":
                break
        case_path, case_check, shared = step_netlist(netlist, differ, facts, assume, resets, work,
                                                     "%s_case%d" % (tag, index), case)
        words = given + ["-prove", "j_next", "1"]
        for name in shared:
            words += ["-prove", escape("next_gold." + name), escape("next_gate." + name)]
        verdicts.append(solve(work, "%s_case%d_step" % (tag, index), case_path, case_check, words))
        if verdicts[-1] != "SUCCESS":
            break
    for verdict in ("FAIL", "NO VERDICT"):
        if verdict in verdicts:
            return verdict
    return "SUCCESS"


def run_checks(number, spec, netlist, resets, work, tag, differ, facts, assume, items):
    path, check, shared = step_netlist(netlist, differ, facts, assume, resets, work, tag)
    given = ["-set", "j_now", "1", "-set", "a_now", "1"]
    verdicts = []
    for item in items:
        if item == "step" and "cases" in spec:
            verdicts.append((item, split_step(number, spec, netlist, resets, work, tag, differ, facts, assume,
                                              path, check)))
            continue
        if item == "step":
            words = given + ["-prove", "j_next", "1"]
            for name in shared:
                words += ["-prove", escape("next_gold." + name), escape("next_gate." + name)]
        elif item == "witness":
            words = given + ["-set", "j_now_differs", "1"]
        elif item == "reset":
            words = ["-set", "j_now", "1", "-prove", "j_reset", "1"]
        else:
            module = netlist["modules"]["miter"]
            free = FREE_OUTPUTS.get(number, [])
            outputs = sorted(net[5:] for net in module["netnames"] if net.startswith("gold_"))
            words = list(given)
            for output in outputs:
                if output not in free:
                    words += ["-prove", escape("gold_" + output), escape("gate_" + output)]
        verdicts.append((item, solve(work, "%s_%s" % (tag, item), path, check, words)))
    return verdicts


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
    with open(os.path.join(work, "cell.v"), "w") as handle:
        handle.write(CELL)
    yosys(LEMMA_SCRIPT.format(rtl=rtl, work=work), work, "lemma")
    log = open(os.path.join(work, "lemma.log")).read()
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return "SUCCESS"
    return "FAIL" if "model found: FAIL!" in log else "NO VERDICT"


# Lemma of mutant 100: input rule A on the labeler and blob store joined as
# in dsu, from the invariant in label_order/label_order.sv. The step is split
# into groups of terms, each taking every term from the cycle before, so
# together they give the whole step. The solver calls are made by sby with
# yices, each with its own time limit.
ORDER = os.path.join(ROOT, "tests", "formal", "label_order")
ORDER_TERMS = ["rule_a", "j_chain_once", "j_retired", "j_free", "j_candidate", "j_fold0", "j_fold1",
               "j_waiting", "j_outcome", "j_send1", "j_send2", "j_record", "j_busy", "j_summary",
               "j_operation", "j_relabel", "j_compare", "j_first_run", "j_flush_order", "j_stall",
               "j_queue", "j_labeling", "j_setup", "j_sheet"]
ORDER_GROUPS = {"label": ["j_chain_once", "j_retired", "j_free"],
                "fold": ["j_candidate", "j_fold0", "j_fold1", "j_flush_order"]}
ORDER_GROUPS["pipeline"] = [name for name in ORDER_TERMS[1:]
                            if name not in ORDER_GROUPS["label"] + ORDER_GROUPS["fold"]]


def order_mask(group):
    return sum(1 << ORDER_TERMS.index(name) for name in ORDER_GROUPS[group])


ORDER_CHECKS = [
    ("lemma A: label searches", "label_search.sv", "label_search", "bmc", "", 300, "SUCCESS"),
    ("lemma A: J step, pipeline terms", "label_order.sv", "label_order", "prove",
     "-G CHECKS=%d" % order_mask("pipeline"), 600, "SUCCESS"),
    ("lemma A: J step, fold and flush terms", "label_order.sv", "label_order", "prove",
     "-G CHECKS=%d" % order_mask("fold"), 600, "SUCCESS"),
    ("lemma A: J step, label terms", "label_order.sv", "label_order", "prove",
     "-G CHECKS=%d" % order_mask("label"), 900, "SUCCESS"),
    ("lemma A: A from J", "label_order.sv", "label_order", "bmc", "-G SAME=1", 300, "SUCCESS"),
    ("lemma A control: fold without candidate", "label_order.sv", "label_order", "prove",
     "-G CONTROL=1", 600, "FAIL"),
]

ORDER_SBY = """[options]
mode {mode}
depth 1
timeout {limit}

[engines]
smtbmc yices

[script]
read_slang dsu_labeler.v dsu_blob_store.v {top_file} --top {top} {settings}
prep -top {top}

[files]
{rtl}/dsu_labeler.v
{rtl}/dsu_blob_store.v
{order}/{top_file}
"""


def order_check(rtl, work, index, check):
    _, top_file, top, mode, settings, limit, _ = check
    folder = os.path.join(work, "order%d" % index)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(folder, "order.sby"), "w") as handle:
        handle.write(ORDER_SBY.format(mode=mode, limit=limit, top_file=top_file, top=top, settings=settings,
                                      rtl=os.path.abspath(rtl), order=ORDER))
    result = subprocess.run(["sby", "-f", "order.sby"], cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, "order.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    done = re.findall(r"DONE \((\w+)", result.stdout)
    # An induction step with a counterexample ends UNKNOWN once the base
    # case has passed.
    step_failed = "returned FAIL for induction" in result.stdout
    if done and done[-1] == "PASS":
        return "SUCCESS"
    if done and (done[-1] == "FAIL" or (done[-1] == "UNKNOWN" and step_failed)):
        return "FAIL"
    return "NO VERDICT"


def order_lemma(rtl, work, label):
    proved = True
    for index, check in enumerate(ORDER_CHECKS):
        proved &= report(label, check[0], order_check(rtl, work, index, check), check[6])
    return proved


def weakened(spec, control):
    differ = list(spec["differ"])
    assume = spec.get("assume")
    _, part, name, condition = control
    if part == "assume":
        assume = None
    else:
        mask = [term[2:] for term in differ if term[0] == name and len(term) > 2]
        differ = [term for term in differ if term[0] != name] + [(name, condition) + (mask[0] if mask else ())]
    return differ, assume


def report(label, text, verdict, expected="SUCCESS"):
    print("mutant %-18s %-46s %s%s" % (label, text, verdict,
                                         "" if expected == "SUCCESS" else " (expected %s)" % expected))
    sys.stdout.flush()
    return verdict == expected


# Number of each mutant in a draw, found by the tool's description with the
# line number left out, since an edit above the line moves it
def draw_numbers(path):
    numbers = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            match = re.match(r"([^:]+):\d+: (.*)$", row["change"])
            if not match:
                continue
            for name, spec in MUTANTS.items():
                if (match.group(1), match.group(2)) == spec["reported"]:
                    numbers.setdefault(name, []).append(int(row["number"]))
    for name in MUTANTS:
        if len(numbers.get(name, [])) != 1:
            raise RuntimeError("mutant %s is found %d times in %s" % (name, len(numbers.get(name, [])), path))
    return {name: found[0] for name, found in numbers.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "formal"), help="work folder")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--draw", help="mutants.csv of a mutant run, for the numbers of that draw")
    parser.add_argument("mutants", nargs="*", help="mutant names or numbers (default all)")
    arguments = parser.parse_args()

    numbers = draw_numbers(arguments.draw) if arguments.draw else {name: spec["draw"] for name, spec in MUTANTS.items()}
    by_number = {str(number): name for name, number in numbers.items()}
    names = []
    for choice in arguments.mutants or list(MUTANTS):
        if choice not in MUTANTS and choice not in by_number:
            parser.error("no mutant %s" % choice)
        names.append(choice if choice in MUTANTS else by_number[choice])

    failed = 0
    for name in names:
        spec = MUTANTS[name]
        label = "%d %s" % (numbers[name], name)
        work = os.path.join(arguments.work, name)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        netlist, resets = prepare(name, spec, arguments.rtl, work)
        facts = spec.get("facts", [])
        proved = True

        if spec.get("lemma") == "fifo_lost":
            proved &= report(label, "lemma: lost count zero outside pulse", fifo_lemma(arguments.rtl, work))
        if spec.get("lemma") == "label_order":
            proved &= order_lemma(arguments.rtl, work, label)

        items = ["step", "outputs", "reset"] + (["witness"] if spec["differ"] else [])
        verdicts = run_checks(name, spec, netlist, resets, work, "j", spec["differ"], facts,
                              spec.get("assume"), items)
        for item, verdict in verdicts:
            proved &= report(label, "J: " + item, verdict, "MODEL" if item == "witness" else "SUCCESS")

        for index, control in enumerate(spec.get("controls", [])):
            differ, assume = weakened(spec, control)
            verdicts = run_checks(name, spec, netlist, resets, work, "control%d" % index, differ, facts,
                                  assume, ["step", "outputs"])
            verdict = "FAIL" if any(verdict == "FAIL" for _, verdict in verdicts) else \
                      "NO VERDICT" if any(verdict == "NO VERDICT" for _, verdict in verdicts) else "SUCCESS"
            proved &= report(label, control[0], verdict, "FAIL")

        if "open" in spec:
            proved = False
            print("mutant %-18s open: %s" % (label, spec["open"]))
        failed += not proved
        print("mutant %-18s %s" % (label, "PROVED" if proved else "NOT PROVED"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
