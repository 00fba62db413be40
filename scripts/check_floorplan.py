#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed DSU held to its floorplan and scan targets
# ----------------------------------------------------------------------------
"""Usage: check_floorplan.py PLACED_ODB

The synthesized database is read from the same results folder, and the flow
settings from flow/dsu/config.mk with the files that it includes. The script
runs itself again inside openroad, and exits 1 on any miss. Each check is
seen to fail on a database damaged by tests/faults/damage_placed.py."""

import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

try:
    import odb
except ImportError:
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash",
                           script, os.path.abspath(sys.argv[1])])

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TARGET_UTILIZATION = 0.46
TARGET_ASPECT = 2.0
STRIP = 40.0
STRIP_SLACK = 6.9
CHANNEL = 60.0
CAPTURE_REACH = 100.0
TOP_GRID = 6.9
TOP_LIFT = {"north": (0.3, 0.8), "south": (0.3, 0.8)}
TOP_SIGNAL_LAYER = "met4"

ROWS = {
    "north": ("R0", ["u_table_scan_0", "u_table_scan_1", "u_blob_rec_0", "u_blob_rec_1"]),
    "south": ("MX", ["u_table_ref_0", "u_table_ref_1", "u_line_buffer", "u_blob_rec_2"]),
}

PIN_SIDES = {
    "west": ["px_in_*"],
    "east": ["score_out_*", "rec_*"],
    "south": ["clk_px", "clk_rec", "rst_px_n", "rst_rec_n", "scan_en", "test_mode",
              "scan_in*", "scan_out*"],
}
PIN_LAYERS = {"met2", "met3"}


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_settings(path, settings):
    assignment = re.compile(r"^(?:override\s+)?(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    for line in open(path):
        line = line.split("#", 1)[0].rstrip()
        include = re.match(r"^-?include\s+(\S+)$", line)
        if include:
            target = os.path.join(ROOT, include.group(1))
            if "$" not in include.group(1) and os.path.exists(target):
                read_settings(target, settings)
            continue
        match = assignment.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

results = []


def verdict(check, problems, figure):
    results.append(not problems)
    print(f"{check:<12} {'pass' if not problems else 'MISS'}  {figure}")
    for problem in problems[:10]:
        print(f"             {problem}")
    if len(problems) > 10:
        print(f"             ... {len(problems) - 10} more")


def box_um(box):
    return tuple(value / DBU for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(box, area):
    x0, y0, x1, y1 = box_um(box)
    return x1 > area[0] + 1e-3 and x0 < area[2] - 1e-3 and y1 > area[1] + 1e-3 and y0 < area[3] - 1e-3


# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_pin(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() in ("CLK", "CLK_N"):
            return iterm
    return None


def clock_root(inst):
    iterm = clock_pin(inst)
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return ""
        cell = source.getInst()
        inputs = signal_inputs(cell)
        iterm = clock_pin(cell) or (inputs[0] if len(inputs) == 1 else None)
    return ""


def is_first_stage(flop, root):
    net = flop.findITerm("D").getNet()
    if net is None:
        return True
    source = driver(net)
    if source is None:
        return False
    cell = source.getInst()
    if is_scan_flop(cell):
        return clock_root(cell) != root
    return not signal_inputs(cell)


def fanout_through_buffers(net, pin_name, port_prefix):
    """Pins named pin_name and ports starting with port_prefix that net reaches through buffers."""
    flops, ports, seen, nets = [], [], set(), [net]
    while nets:
        current = nets.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and port_prefix and bterm.getName().startswith(port_prefix):
                ports.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            if iterm.getMTerm().getName() == pin_name and is_scan_flop(cell):
                flops.append(cell)
            elif not is_scan_flop(cell) and len(signal_inputs(cell)) == 1:
                nets.extend(output.getNet() for output in cell.getITerms()
                            if output.isOutputSignal() and output.getNet() is not None)
    return flops, ports


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

placed_path = os.path.abspath(sys.argv[1])
synth_path = os.path.join(os.path.dirname(placed_path), "1_synth.odb")
for path in (placed_path, synth_path):
    if not os.path.isfile(path):
        print(f"check_floorplan: {path} is missing")
        sys.stdout.flush()
        os._exit(1)
settings = read_settings(os.path.join(ROOT, "flow", "dsu", "config.mk"), {})

db = odb.dbDatabase.create()
odb.read_db(db, placed_path)
block = db.getChip().getBlock()
tech = db.getTech()
DBU = block.getDbUnitsPerMicron()

core_west, core_south, core_east, core_north = box_um(block.getCoreArea())
die = block.getDieArea()

# ----------------------------------------------------------------------------
# Utilization at floorplan
# ----------------------------------------------------------------------------

synth_db = odb.dbDatabase.create()
odb.read_db(synth_db, synth_path)
synth_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in synth_db.getChip().getBlock().getInsts()) / DBU ** 2

core_width = core_east - core_west
core_height = core_north - core_south
utilization = synth_area / (core_width * core_height)
aspect = core_width / core_height

problems = []
if abs(utilization - TARGET_UTILIZATION) > 0.01:
    problems.append(f"utilization {utilization:.3f}, target {TARGET_UTILIZATION}")
if abs(aspect - TARGET_ASPECT) > 0.02:
    problems.append(f"width over height {aspect:.3f}, target {TARGET_ASPECT}")
verdict("utilization", problems,
        f"{100 * utilization:.1f}% of a {core_width:.0f} x {core_height:.0f} um core, "
        f"from {synth_area:.0f} um2 synthesized")

# ----------------------------------------------------------------------------
# Macro rows and orientation
# ----------------------------------------------------------------------------

block_insts = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macros = {}
problems = []
for row, (orient, wrappers) in ROWS.items():
    previous_east = core_west
    for wrapper in wrappers:
        pattern = re.compile(re.escape(wrapper) + r"[./\\]+u_macro")
        found = [inst for inst in block_insts if pattern.fullmatch(inst.getName())]
        if len(found) != 1:
            problems.append(f"{wrapper} holds {len(found)} SRAM macros")
            continue
        inst = found[0]
        x0, y0, x1, y1 = box_um(inst.getBBox())
        macros[wrapper] = (inst, row, x0, y0, x1, y1)
        if inst.getOrient() != orient:
            problems.append(f"{wrapper} is {inst.getOrient()}, its row wants {orient}")
        if not inst.isFixed():
            problems.append(f"{wrapper} is not fixed")
        if x0 < previous_east:
            problems.append(f"{wrapper} is out of the row's west to east order")
        previous_east = x1
        lift = y1 % TOP_GRID
        if not TOP_LIFT[row][0] - 1e-6 <= lift <= TOP_LIFT[row][1] + 1e-6:
            problems.append(f"{wrapper} top edge {y1:.3f} um is {lift:.3f} um above the {TOP_GRID} um grid")
if len(block_insts) != len(macros):
    problems.append(f"{len(block_insts)} macros in the database, {len(macros)} in the rows")
verdict("orientation", problems, f"north row R0, south row MX, {len(macros)} macros")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

problems = []
channels = []
rows = [row.getBBox() for row in block.getRows()]
for row, (orient, wrappers) in ROWS.items():
    edges = [core_west]
    for wrapper in wrappers:
        if wrapper not in macros:
            continue
        inst, row, x0, y0, x1, y1 = macros[wrapper]
        channels.append((f"{wrapper} west", (x0 - CHANNEL, y0, x0, y1)))
        channels.append((f"{wrapper} east", (x1, y0, x1 + CHANNEL, y1)))
        edges += [x0, x1]
        if row == "north":
            depth, strip_area = core_north - y1, (x0, y1, x1, core_north)
        else:
            depth, strip_area = y0 - core_south, (x0, core_south, x1, y0)
        if not STRIP - 1e-6 <= depth <= STRIP + STRIP_SLACK:
            problems.append(f"{wrapper} strip is {depth:.2f} um")
        if not any(overlaps(box, strip_area) for box in rows):
            problems.append(f"{wrapper} strip has no rows")
    edges.append(core_east)
    for east, west in zip(edges[0::2], edges[1::2]):
        if west - east < CHANNEL - 1e-6:
            problems.append(f"channel of {west - east:.2f} um at x {east:.2f}")

intruders = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for name, area in channels:
        if overlaps(box, area):
            problems.append(f"{inst.getName()} lies in the {name} channel")
            intruders += 1
            break
verdict("keep-outs", problems,
        f"{len(channels)} side channels of {CHANNEL:.0f} um, strips of {STRIP:.0f} um, {intruders} cells inside")

# ----------------------------------------------------------------------------
# Read data capture
# ----------------------------------------------------------------------------

problems = []
captured = 0
for wrapper, (inst, row, x0, y0, x1, y1) in macros.items():
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        port = re.match(r"dout([01])", pin)
        net = iterm.getNet()
        if not port or net is None:
            continue
        pin_x, pin_y = box_um(iterm.getBBox())[:2]
        for load in net.getITerms():
            if load.getId() == iterm.getId():
                continue
            cell = load.getInst()
            if load.getMTerm().getName() != "D" or not is_scan_flop(cell):
                problems.append(f"{wrapper} {pin} drives {cell.getName()} pin {load.getMTerm().getName()}")
                continue
            cx0, cy0, cx1, cy1 = box_um(cell.getBBox())
            span = abs(cx0 - pin_x) + abs(cy0 - pin_y)
            if span > CAPTURE_REACH:
                problems.append(f"{wrapper} {pin} register is {span:.0f} um away")
            in_strip = cy0 >= y1 if row == "north" else cy1 <= y0
            if port.group(1) == "1" and not in_strip:
                problems.append(f"{wrapper} {pin} register {cell.getName()} is outside the strip")
            captured += 1
verdict("capture", problems, f"{captured} read data registers within {CAPTURE_REACH:.0f} um, dout1 in the strips")

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

problems = []
gap_west = macros["u_table_ref_1"][4] + CHANNEL if "u_table_ref_1" in macros else core_west
gap_east = macros["u_line_buffer"][2] - CHANNEL if "u_line_buffer" in macros else core_east
ports = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    want = [side for side, patterns in PIN_SIDES.items()
            if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)]
    pins = bterm.getBPins()
    if len(want) != 1 or len(pins) != 1 or not pins[0].getBoxes():
        problems.append(f"{name} has {len(pins)} pins and sides {want}")
        continue
    box = pins[0].getBoxes()[0]
    x = (box.xMin() + box.xMax()) / 2 / DBU
    if box.xMin() == die.xMin():
        side = "west"
    elif box.xMax() == die.xMax():
        side = "east"
    elif box.yMin() == die.yMin():
        side = "south"
    else:
        side = "north"
    if side != want[0]:
        problems.append(f"{name} is on the {side} edge, wants {want[0]}")
    elif side == "south" and not gap_west <= x <= gap_east:
        problems.append(f"{name} at x {x:.1f} is outside the south gap {gap_west:.1f} to {gap_east:.1f}")
    if box.getTechLayer().getName() not in PIN_LAYERS:
        problems.append(f"{name} is on {box.getTechLayer().getName()}")
    ports += 1
verdict("pins", problems, f"{ports} ports, south gap {gap_west:.0f} to {gap_east:.0f} um")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

problems = []
scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
for inst in block.getInsts():
    if not is_scan_flop(inst) and re.search(r"__e?df", inst.getMaster().getName()):
        problems.append(f"{inst.getName()} is not a scan flop")

enable_port = settings.get("SCAN_ENABLE_PORT", "scan_en")
in_port = settings.get("SCAN_IN_PORT", "scan_in")
out_port = settings.get("SCAN_OUT_PORT", "scan_out")
enable = block.findBTerm(enable_port)
enabled = fanout_through_buffers(enable.getNet(), "SCE", "")[0] if enable and enable.getNet() else []

chain_plan = settings.get("SCAN_CHAINS", "").split()
chain = 0
lengths = {}
stitched = set()
for root, count in zip(chain_plan[0::2], chain_plan[1::2]):
    for _ in range(int(count)):
        port = block.findBTerm(f"{in_port}[{chain}]")
        net = port.getNet() if port else None
        length, last, ended = 0, None, False
        while net is not None and length <= len(scan_flops):
            flops, outputs = fanout_through_buffers(net, "SCD", out_port)
            if len(flops) == 1 and not outputs:
                last = flops[0]
                if clock_root(last) != root:
                    problems.append(f"chain {chain} flop {last.getName()} is clocked by "
                                    f"'{clock_root(last)}', not {root}")
                stitched.add(last.getId())
                net = last.findITerm("Q").getNet()
                length += 1
            elif not flops and outputs == [f"{out_port}[{chain}]"]:
                ended = True
                break
            else:
                problems.append(f"chain {chain} forks or stops after {length} flops: "
                                f"{len(flops)} flops, ports {outputs}")
                break
        if not ended:
            problems.append(f"chain {chain} does not reach {out_port}[{chain}]")
        elif last is not None and is_first_stage(last, root):
            problems.append(f"chain {chain} ends on synchronizer stage {last.getName()}")
        lengths.setdefault(root, []).append(length)
        chain += 1

if not chain_plan:
    problems.append("SCAN_CHAINS is not set")
for root, counts in lengths.items():
    if max(counts) - min(counts) > 1:
        problems.append(f"chains on {root} are not balanced: {counts}")
if len(stitched) != len(scan_flops):
    problems.append(f"{len(stitched)} of {len(scan_flops)} scan flops are on a chain")
if len(enabled) != len(scan_flops):
    problems.append(f"{len(enabled)} of {len(scan_flops)} scan enables reach {enable_port}")
summary = ", ".join(f"{root} {counts}" for root, counts in lengths.items())
verdict("scan", problems, f"{chain} chains: {summary}")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------


def routing_level(name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else 99


problems = []
top_level = routing_level(TOP_SIGNAL_LAYER)
for setting in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
    if setting not in settings:
        problems.append(f"{setting} is not set")
    elif not 1 <= routing_level(settings[setting]) <= top_level:
        problems.append(f"{setting} is {settings[setting]}")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top_level:
                problems.append(f"port {bterm.getName()} is on {box.getTechLayer().getName()}")
wired = sum(1 for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)
verdict("layers", problems,
        f"signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
        f"{wired} nets wired")

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

problems = []
supply_pins = 0
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() != kind:
            problems.append(f"{inst.getName()} {iterm.getMTerm().getName()} is not on a {kind.lower()} net")
        supply_pins += 1
verdict("supplies", problems, f"{supply_pins} supply pins")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Exit at once, because the wrappers' destructors only print leak warnings
missed = results.count(False)
if missed:
    print(f"check_floorplan: {missed} of {len(results)} checks missed on {placed_path}")
else:
    print(f"check_floorplan: all {len(results)} checks pass on {placed_path}")
sys.stdout.flush()
os._exit(1 if missed else 0)
