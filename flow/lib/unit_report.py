# ----------------------------------------------------------------------------
# unit_report.py
# Cell and flip-flop counts by unit after synthesis
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

FLOP      = re.compile(r"__(s?df|s?edf)\w*_\d+$")
BUFFER    = re.compile(r"__(buf|clkbuf)_\d+$")
TIE       = re.compile(r"__conb_\d+$")
MACRO     = re.compile(r"^sky130_sram_")


def clean(name):
    return name.lstrip("\\")


def display(name):
    """Module name with the parameters Yosys appends, as decimal values."""
    if not name.startswith("$paramod"):
        return name
    head, *parts = name.split("\\")
    if not parts:
        return name
    if head.startswith("$paramod$"):
        return f"{parts[0]} [{head[len('$paramod$'):][:6]}]"
    values = []
    for part in parts[1:]:
        key, _, value = part.partition("=")
        match = re.fullmatch(r"s?\d*'([01]+)", value)
        values.append(f"{key}={int(match.group(1), 2)}" if match else part)
    return parts[0] + (" " + ",".join(values) if values else "")


def count_module(name, modules, memo):
    if name in memo:
        return memo[name]
    counts = {"cells": 0, "flops": 0, "buffers": 0, "ties": 0, "macros": 0, "area": 0.0}
    module = modules[name]
    for kind, number in module.get("num_cells_by_type", {}).items():
        kind = clean(kind)
        if kind in modules:
            child = count_module(kind, modules, memo)
            for key in counts:
                counts[key] += number * child[key]
            continue
        if MACRO.search(kind):
            counts["macros"] += number
            continue
        counts["cells"] += number
        if FLOP.search(kind):
            counts["flops"] += number
        if BUFFER.search(kind):
            counts["buffers"] += number
        if TIE.search(kind):
            counts["ties"] += number
    memo[name] = counts
    return counts


def main():
    parser = argparse.ArgumentParser(description="Cells by unit from a Yosys stat -json report")
    parser.add_argument("stat")
    parser.add_argument("top")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    with open(arguments.stat) as handle:
        text = handle.read()
    start = text.find("{")
    if start < 0:
        sys.exit(f"units FAIL {arguments.stat} holds no JSON")
    data = json.loads(text[start:])
    modules = {clean(name): value for name, value in data["modules"].items()}
    if arguments.top not in modules:
        sys.exit(f"units FAIL top module {arguments.top} not in {arguments.stat}")
    memo = {}
    total = count_module(arguments.top, modules, memo)

    # Units as instantiated in the top
    rows = []
    for kind, number in modules[arguments.top].get("num_cells_by_type", {}).items():
        kind = clean(kind)
        if kind in modules:
            counts = memo[kind]
            rows.append((kind, number, counts["cells"] * number, counts["flops"] * number))
    own = {"cells": total["cells"] - sum(row[2] for row in rows),
           "flops": total["flops"] - sum(row[3] for row in rows)}
    rows.sort(key=lambda row: -row[2])

    width = 56
    lines = [f"{'Unit':<{width}} {'Copies':>6} {'Cells':>8} {'Flops':>7}"]
    for kind, number, cells, flops in rows:
        lines.append(f"{display(kind)[:width]:<{width}} {number:>6} {cells:>8} {flops:>7}")
    lines.append(f"{'(top level)':<{width}} {'':>6} {own['cells']:>8} {own['flops']:>7}")
    lines.append(f"{'Total':<{width}} {'':>6} {total['cells']:>8} {total['flops']:>7}")
    # Every module, nested ones too
    copies = {arguments.top: 1}
    order = [arguments.top]
    index = 0
    while index < len(order):
        parent = order[index]
        index += 1
        for kind, number in modules[parent].get("num_cells_by_type", {}).items():
            kind = clean(kind)
            if kind in modules:
                if kind not in copies:
                    order.append(kind)
                    copies[kind] = 0
                copies[kind] += copies[parent] * number
    lines.append("")
    lines.append(f"{'Module':<{width}} {'Copies':>6} {'Each':>8} {'All':>8}")
    for kind in sorted(order[1:], key=lambda name: -memo[name]["cells"] * copies[name]):
        each = memo[kind]["cells"]
        lines.append(f"{display(kind)[:width]:<{width}} {copies[kind]:>6} {each:>8} {each * copies[kind]:>8}")

    logic = total["cells"] - total["buffers"] - total["ties"]
    lines.append("")
    lines.append(f"standard cells      {total['cells']}")
    lines.append(f"without buffers     {logic}")
    lines.append(f"flip-flops          {total['flops']}")
    lines.append(f"macros              {total['macros']}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
