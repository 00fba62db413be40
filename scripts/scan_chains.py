#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths and polarity traced through a netlist
# ----------------------------------------------------------------------------
"""Usage: scan_chains.py NETLIST [--chains N] [--in scan_in] [--out scan_out]

Prints one line per chain (chain, length, inversion, clock, first and last
flop), then a verdict, and exits 1 on any miss."""

import argparse
import re
import sys

BUFFER_PINS = {"A", "X"}
INVERTER_PINS = {"A", "Y"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(" + IDENTIFIER + r"|[^()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def net_key(text):
    text = text.strip()
    return text if text.startswith("\\") else text.replace(" ", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        sys.exit(f"scan-chains FAIL {path} holds {len(modules)} modules; a flat netlist is needed")

    cells = {}
    aliases = []
    inputs = set()
    for statement in text.split(";"):
        first = statement.split(None, 1)[0] if statement.strip() else ""
        if first == "input":
            inputs.update(re.findall(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(?:,|$)", statement.split(None, 1)[1]))
            continue
        if first in KEYWORDS:
            match = ASSIGN.match(statement)
            if match:
                aliases.append((net_key(match.group(1)), net_key(match.group(2))))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net and not net.startswith("{") and "'" not in net:
                pins[pin] = net_key(net)
        cells[name.strip()] = (master, pins)
    return modules[0], cells, aliases, inputs


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def union_find(aliases):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)
    return find


def cell_kind(master, pins):
    names = set(pins) - SUPPLY_PINS
    if "SCD" in names and ("Q" in names or "Q_N" in names):
        return "scan"
    if names == BUFFER_PINS:
        return "buffer"
    if names == INVERTER_PINS:
        return "inverter"
    if "GCLK" in names:
        return "gate"
    if re.search(r"__e?df", master):
        return "flop"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--in", dest="in_port", default="scan_in")
    parser.add_argument("--out", dest="out_port", default="scan_out")
    args = parser.parse_args()

    top, cells, aliases, inputs = read_netlist(args.netlist)
    find = union_find(aliases)

    loads = {}
    drivers = {}
    kinds = {}
    for name, (master, pins) in cells.items():
        kind = cell_kind(master, pins)
        kinds[name] = kind
        for pin, net in pins.items():
            net = find(net)
            if pin in ("X", "Y", "Q", "Q_N", "GCLK"):
                drivers[net] = (name, pin)
            elif pin not in SUPPLY_PINS:
                loads.setdefault(net, []).append((name, pin))

    outputs = {find(f"{args.out_port}[{chain}]"): chain for chain in range(args.chains)}

    # Clock root of a flop, back through buffers, inverters and gates
    ports = {find(name): name for name in inputs}

    def clock_root(name):
        net = find(cells[name][1].get("CLK", ""))
        for _ in range(64):
            if net in ports:
                return ports[net]
            driver = drivers.get(net)
            if driver is None:
                return net
            master, pins = cells[driver[0]]
            kind = kinds[driver[0]]
            if kind == "gate":
                net = find(pins["CLK"])
            elif kind in ("buffer", "inverter"):
                net = find(pins["A"])
            else:
                return net
        return net

    # ------------------------------------------------------------------------
    # Chain walk
    # ------------------------------------------------------------------------

    problems = []
    rows = []
    on_chain = set()
    for chain in range(args.chains):
        start = find(f"{args.in_port}[{chain}]")
        sources, length = [(start, 0)], 0
        inverted = 0
        flops = []
        clocks = set()
        end = None
        while end is None:
            reached = []
            frontier = list(sources)
            seen = set()
            while frontier:
                current, polarity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in outputs:
                    reached.append(("port", outputs[current], polarity))
                for name, pin in loads.get(current, []):
                    kind = kinds[name]
                    if kind == "scan" and pin == "SCD":
                        reached.append(("flop", name, polarity))
                    elif kind == "buffer" and pin == "A":
                        frontier.append((find(cells[name][1].get("X", "")), polarity))
                    elif kind == "inverter" and pin == "A":
                        frontier.append((find(cells[name][1].get("Y", "")), polarity ^ 1))
            if len(reached) != 1:
                where = flops[-1] if flops else f"{args.in_port}[{chain}]"
                state = "breaks" if not reached else f"forks to {len(reached)} loads"
                problems.append(f"chain {chain} {state} after {length} flops, at {where}")
                break
            kind, target, polarity = reached[0]
            if kind == "port":
                end = target
                inverted = polarity
                break
            if target in on_chain:
                problems.append(f"chain {chain} reaches {target} a second time")
                break
            on_chain.add(target)
            flops.append(target)
            clocks.add(clock_root(target))
            length += 1
            pins = cells[target][1]
            sources = [(find(pins[pin]), polarity ^ flip) for pin, flip in (("Q", 0), ("Q_N", 1)) if pin in pins]

        if end is None:
            continue
        if end != chain:
            problems.append(f"chain {chain} from {args.in_port}[{chain}] ends at {args.out_port}[{end}]")
        if length == 0:
            problems.append(f"chain {chain} holds no flop")
            continue
        if len(clocks) != 1:
            problems.append(f"chain {chain} crosses clocks {' '.join(sorted(clocks))}")
        rows.append((chain, length, inverted, "/".join(sorted(clocks)), flops[0], flops[-1]))

    scan_flops = [name for name, kind in kinds.items() if kind == "scan"]
    plain_flops = [name for name, kind in kinds.items() if kind == "flop"]
    if len(on_chain) != len(scan_flops):
        problems.append(f"{len(scan_flops) - len(on_chain)} of {len(scan_flops)} scan flops are on no chain")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops are not scan flops, {plain_flops[0]} first")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    for chain, length, inverted, clock, first, last in rows:
        print(f"chain {chain} length {length} inverted {inverted} clock {clock} first {first} last {last}")
    for problem in problems:
        print(f"scan-chains FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"scan-chains PASS {len(rows)} chains in {top}, {len(on_chain)} scan flops")


if __name__ == "__main__":
    main()
