# ----------------------------------------------------------------------------
# setup_kit.py
# Run-time kit views, cell lists and kit checks
# ----------------------------------------------------------------------------

import argparse
import io
import json
import os
import re
import sys

# ----------------------------------------------------------------------------
# Kit facts
# ----------------------------------------------------------------------------

LIBRARY = "sky130_fd_sc_hd"

PROBE_PATTERN     = re.compile(r"__probec?_p_")
LOW_POWER_PATTERN = re.compile(r"__lpflow_")
DELAY_PATTERN     = re.compile(r"__(dlygate|dlymetal|clkdlybuf)")
CLOCK_BUFFER      = re.compile(r"__clkbuf_\d+$")
CLOCK_INVERTER    = re.compile(r"__clkinv(lp)?_\d+$")

# Hold repair needs a few slow buffers of small area.
HOLD_CELLS = [
    "sky130_fd_sc_hd__dlygate4sd1_1",
    "sky130_fd_sc_hd__dlygate4sd2_1",
    "sky130_fd_sc_hd__dlygate4sd3_1",
]

# The SRAM views carry no antenna data, so every input gets a gate area.
ANTENNA_GATE_AREA = "0.06"

# No kit cell drives the SRAM address and mask pins within this limit, the
# top of the views' characterized range. The flow's copies hold every SRAM
# input to the views' default limit instead, and timing beyond 0.04 ns is
# extrapolated from the tables.
SRAM_PIN_SLEW_LIMIT = "0.04"
SRAM_PIN_FLOW_LIMIT = "0.5"

RC_RULES = "rules.openrcx.sky130A.{}.calibre"
RC_TECH_LEF = LIBRARY + "__{}.tlef"
RC_OF_ROLE = {"slow": "max", "typical": "nom", "fast": "min"}

# Signal wire estimate
# Routed signal length by layer on the second pass (RTL e0afd72, routed base
# variant). Capacitance is scaled so that the 500 worst setup paths meet
# extraction with the max rules. On the repaired block of the run of
# 4915552 the RC correlation check put 279, 204, 29, 31, 39 and 125 of them
# outside its bounds at factors of 1.09, 1.13, 1.15, 1.16, 1.17 and 1.21,
# and 251, 90, 73 and 70 on the unrepaired block at 1.13 to 1.17
# (runs/closure9.rst, section 9). Resistance takes the mix unscaled.
SIGNAL_LAYER_SHARE = {"met1": 0.284, "met2": 0.370, "met3": 0.240, "met4": 0.105}
SIGNAL_CAPACITANCE_FACTOR = 1.16

# Global-route estimate
# Layer capacitance is fitted to extraction with the max rules on the 500
# worst setup paths of the repaired block of the run of 7751ef4, where the
# table read 17% high on the median path. The global route puts 1.84 times
# the routed met1 length on met1, and met3 and met4 come out above the
# table. On the base route and the repair trial of that run the paths
# outside the RC correlation bounds fell from 436 to 149 and from 434 to 97
# (runs/rc_estimate.rst). Only ss was fitted, and the same factors serve
# every corner. The placement and clock estimates keep the table.
GLOBAL_ROUTE_CAPACITANCE_FACTOR = {"met1": 0.556, "met2": 0.960, "met3": 1.156, "met4": 1.325}

PROCESS_OF_ROLE = {"slow": "ss", "typical": "tt", "fast": "ff"}

RULE = "# " + "-" * 76 + "\n"


def fail(check, message):
    print(f"{check} FAIL {message}")


def note(check, message):
    print(f"{check} note {message}")


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------

def lef_statements(path):
    """Yield each LEF statement as its words, with ";" last where it ends in one."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'"[^"]*"', '""', text)
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        pieces = line.split(";")
        for index, piece in enumerate(pieces):
            words = piece.split()
            if not words:
                continue
            yield words + [";"] if index < len(pieces) - 1 else words


def opens(words, keyword):
    """True for a block opener such as 'LAYER met1' without a semicolon."""
    return words[0] == keyword and len(words) == 2 and words[-1] != ";"


def read_tech_lef(path):
    tech = {"layers": {}, "sites": {}, "units": None, "grid": None}
    section = None
    name = None
    for words in lef_statements(path):
        head = words[0]
        if section is None:
            if opens(words, "LAYER"):
                section, name = "layer", words[1]
                tech["layers"][name] = {"type": None, "pitch": None}
            elif opens(words, "SITE"):
                section, name = "site", words[1]
                tech["sites"][name] = {"size": None, "class": None}
            elif words == ["UNITS"]:
                section, name = "units", "UNITS"
            elif head == "MANUFACTURINGGRID":
                tech["grid"] = float(words[1])
            elif head in ("VIA", "VIARULE", "NONDEFAULTRULE") and words[-1] != ";":
                section, name = "skip", words[1]
            elif words in (["PROPERTYDEFINITIONS"], ["SPACING"]):
                section, name = "skip", head
            continue
        if words == ["END", name]:
            section, name = None, None
            continue
        if section == "layer" and head == "TYPE":
            tech["layers"][name]["type"] = words[1]
        elif section == "layer" and head == "PITCH":
            tech["layers"][name]["pitch"] = float(words[1])
        elif section == "site" and head == "SIZE":
            tech["sites"][name]["size"] = (float(words[1]), float(words[3]))
        elif section == "site" and head == "CLASS":
            tech["sites"][name]["class"] = words[1]
        elif section == "units" and head == "DATABASE":
            tech["units"] = int(float(words[2]))
    return tech


def read_cell_lef(path):
    """Return the units and, per macro, its class, size, sites, layers and pins."""
    macros = {}
    units = None
    macro = None
    pin = None
    in_units = False
    for words in lef_statements(path):
        head = words[0]
        if words == ["UNITS"] and macro is None:
            in_units = True
            continue
        if in_units:
            if head == "DATABASE":
                units = int(float(words[2]))
            elif words == ["END", "UNITS"]:
                in_units = False
            continue
        if opens(words, "MACRO") and macro is None:
            macro = {"name": words[1], "class": None, "size": None, "sites": set(),
                     "layers": set(), "pins": {}}
            macros[words[1]] = macro
            continue
        if macro is None:
            continue
        if head == "END" and len(words) == 2:
            if pin is not None and words[1] == pin["name"]:
                pin = None
            elif words[1] == macro["name"]:
                macro = None
            continue
        if head == "CLASS" and pin is None:
            macro["class"] = " ".join(word for word in words[1:] if word != ";")
        elif head == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "SITE":
            macro["sites"].add(words[1])
        elif opens(words, "PIN"):
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set()}
            macro["pins"][words[1]] = pin
        elif head == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif head == "USE" and pin is not None:
            pin["use"] = words[1]
        elif head == "LAYER" and len(words) > 1:
            macro["layers"].add(words[1])
            if pin is not None:
                pin["layers"].add(words[1])
    return units, macros


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

def liberty_header(path):
    """Return the library-level attributes ahead of the first cell."""
    header = {"name": None, "nom": {}, "conditions": {}, "default_conditions": None,
              "voltage_map": {}}
    condition = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if re.match(r"cell\s*\(", text):
                break
            match = re.match(r'library\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                header["name"] = match.group(1)
                continue
            match = re.match(r'operating_conditions\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                condition = match.group(1)
                header["conditions"][condition] = {}
                continue
            if condition is not None:
                if text.startswith("}"):
                    condition = None
                    continue
                match = re.match(r"(process|voltage|temperature)\s*:\s*([-\d.eE+]+)", text)
                if match:
                    header["conditions"][condition][match.group(1)] = float(match.group(2))
                continue
            match = re.match(r"nom_(process|voltage|temperature)\s*:\s*([-\d.eE+]+)", text)
            if match:
                header["nom"][match.group(1)] = float(match.group(2))
                continue
            match = re.match(r'default_operating_conditions\s*:\s*"?([^";]+)"?', text)
            if match:
                header["default_conditions"] = match.group(1).strip()
                continue
            match = re.match(r'voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-\d.eE+]+)\s*\)', text)
            if match:
                header["voltage_map"][match.group(1)] = float(match.group(2))
    return header


def liberty_cells(path):
    """Return cell names, with the latch cells and the bus pins of each."""
    cells = {}
    cell = None
    depth = 0
    cell_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match and cell is None:
                cell = {"latch": False, "pins": set()}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                if re.match(r"latch\s*\(", text):
                    cell["latch"] = True
                match = re.match(r'(pin|bus|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match and depth == cell_depth + 1:
                    cell["pins"].add((match.group(1), match.group(2)))
            depth += text.count("{") - text.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def liberty_bus_widths(path):
    """Return the pin names of each cell with buses expanded to bits."""
    widths = {}
    types = {}
    cell = None
    bus = None
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        body = match.group(2)
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if width:
            low = int(end.group(1)) if end else 0
            high = int(start.group(1)) if start else int(width.group(1)) - 1
            types[match.group(1)] = (min(low, high), max(low, high))
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            widths[cell] = set()
            continue
        match = re.match(r"bus\s*\(\s*(\w+)\s*\)", line)
        if match and cell:
            bus = match.group(1)
            continue
        match = re.match(r"bus_type\s*:\s*(\w+)", line)
        if match and cell and bus:
            low, high = types.get(match.group(1), (0, 0))
            widths[cell].update(f"{bus}[{bit}]" for bit in range(low, high + 1))
            bus = None
            continue
        match = re.match(r"(pin|pg_pin)\s*\(\s*(\w+)\s*\)", line)
        if match and cell and bus is None:
            widths[cell].add(match.group(2))
    return widths


def parse_corner(name):
    """Read process, temperature and voltage from a corner name."""
    match = re.search(r"(ss|tt|ff|sf|fs)_(n?\d+)C_(\d+)v(\d+)", name, re.IGNORECASE)
    if match:
        temperature = match.group(2).replace("n", "-")
        return {"process": match.group(1).lower(), "temperature": float(temperature),
                "voltage": float(f"{match.group(3)}.{match.group(4)}")}
    match = re.search(r"(SS|TT|FF|SF|FS)_(\d+)p(\d+)V_(n?\d+)C", name, re.IGNORECASE)
    if match:
        temperature = match.group(4).replace("n", "-")
        return {"process": match.group(1).lower(), "temperature": float(temperature),
                "voltage": float(f"{match.group(2)}.{match.group(3)}")}
    return None


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

def read_rc_rules(path):
    """Return the distance tables of the rules file, keyed by their title."""
    tables = {}
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("Metal ") and index + 1 < len(lines) and lines[index + 1].startswith("DIST"):
            width = float(lines[index + 1].split()[-1])
            rows = []
            index += 2
            while not lines[index].startswith("END"):
                rows.append([float(value) for value in lines[index].split()])
                index += 1
            tables[line] = {"width": width, "rows": rows}
        index += 1
    return tables


def interpolate(rows, spacing):
    if spacing <= rows[0][0]:
        return rows[0]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            weight = (spacing - low[0]) / (high[0] - low[0])
            return [a + weight * (b - a) for a, b in zip(low, high)]
    return rows[-1]


def layer_rc(tables, level, pitch):
    """Resistance and capacitance per micron of a minimum-width wire.

    The wire lies over the layer below. Its neighbours stand on the next
    track half of the time and one track further the rest, which is a layer
    with half of its tracks in use."""
    resistance = tables[f"Metal {level} RESOVER 0"]["rows"][0][3]
    table = tables[f"Metal {level} OVER {level - 1}"]
    width = table["width"]
    total = 0.0
    for spacing in (pitch - width, 2 * pitch - width):
        _, coupling, ground, _ = interpolate(table["rows"], spacing)
        total += 0.5 * (ground + 2 * coupling)
    return resistance, total


def via_resistances(path):
    """Per-cut resistance of each cut layer, in ohms."""
    result = {}
    layer = None
    kind = None
    for words in lef_statements(path):
        if opens(words, "LAYER"):
            layer, kind = words[1], None
        elif words[0] == "TYPE" and layer:
            kind = words[1]
        elif words[0] == "RESISTANCE" and layer and kind == "CUT":
            result[layer] = float(words[1])
        elif words == ["END", layer]:
            layer = None
    return result


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The flow's stages go by file dates, so a view is written again only when
# its content changes. A fresh set-up then leaves every finished stage valid.
class KeptFile(io.StringIO):
    def __init__(self, path):
        super().__init__()
        self.path = path

    def __exit__(self, *failure):
        if failure[0] is None:
            text = self.getvalue()
            if os.path.islink(self.path):
                os.remove(self.path)
            try:
                with open(self.path) as handle:
                    unchanged = handle.read() == text
            except OSError:
                unchanged = False
            if not unchanged:
                with open(self.path, "w") as handle:
                    handle.write(text)
        return super().__exit__(*failure)


def copy_sram_lef(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    output = []
    direction = None
    for line in lines:
        output.append(line)
        match = re.match(r"(\s*)DIRECTION\s+(\w+)", line)
        if match:
            direction = match.group(2)
            if direction == "INPUT":
                output.append(f"{match.group(1)}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n")
    with KeptFile(target) as handle:
        handle.writelines(output)


def copy_sram_liberty(source, target):
    limit = re.compile(r"^\s*max_transition\s*:\s*" + re.escape(SRAM_PIN_SLEW_LIMIT) + r"\s*;")
    input_group = re.compile(r"^(\s*)direction\s*:\s*input\s*;")
    removed = 0
    with open(source) as handle, KeptFile(target) as output:
        for line in handle:
            if limit.match(line):
                removed += 1
                continue
            output.write(line)
            match = input_group.match(line)
            if match:
                output.write(f"{match.group(1)}max_transition : {SRAM_PIN_FLOW_LIMIT} ;\n")
    return removed


def build(arguments):
    pdk = os.path.join(arguments.pdk_root, "sky130A")
    platform = os.path.join(arguments.flow_home, "platforms", "sky130hd")
    kit = arguments.kit
    for folder in ("lef", "lib", "rc"):
        os.makedirs(os.path.join(kit, folder), exist_ok=True)

    # Corners
    corners = {}
    for item in arguments.corner:
        role, name = item.split(":")
        corners[role] = name
    cell_libs = {role: os.path.join(pdk, "libs.ref", LIBRARY, "lib", f"{LIBRARY}__{name}.lib")
                 for role, name in corners.items()}

    # Cell lists
    cells = sorted(liberty_cells(cell_libs["slow"]))
    dont_use = [cell for cell in cells
                if PROBE_PATTERN.search(cell) or LOW_POWER_PATTERN.search(cell)
                or (DELAY_PATTERN.search(cell) and cell not in HOLD_CELLS)]
    clock_buffers = [cell for cell in cells if CLOCK_BUFFER.search(cell)]
    clock_inverters = [cell for cell in cells if CLOCK_INVERTER.search(cell)]
    missing = [cell for cell in HOLD_CELLS if cell not in cells]
    if missing:
        sys.exit(f"setup FAIL hold cells not in the library: {' '.join(missing)}")
    lists = {"dont_use": dont_use, "clock_buffers": clock_buffers,
             "clock_inverters": clock_inverters, "hold": HOLD_CELLS}
    for name, values in lists.items():
        with KeptFile(os.path.join(kit, f"{name}.txt")) as handle:
            handle.write("".join(value + "\n" for value in values))

    # SRAM views
    sram = os.path.join(pdk, "libs.ref", "sky130_sram_macros")
    sram_lefs = []
    sram_libs = []
    for entry in sorted(os.listdir(os.path.join(sram, "lef"))):
        macro = entry[:-4]
        if not macro.startswith("sky130_sram_"):
            continue
        target = os.path.join(kit, "lef", entry)
        copy_sram_lef(os.path.join(sram, "lef", entry), target)
        sram_lefs.append(target)
        for view in sorted(os.listdir(os.path.join(sram, "lib"))):
            corner = view[len(macro) + 1:-4] if view.startswith(macro + "_") else None
            if not corner or not re.fullmatch(r"TT_1p8V_25C", corner):
                continue
            target = os.path.join(kit, "lib", view)
            removed = copy_sram_liberty(os.path.join(sram, "lib", view), target)
            if removed == 0:
                sys.exit(f"setup FAIL no {SRAM_PIN_SLEW_LIMIT} ns pin limit found in {view}")
            sram_libs.append({"path": target, "macro": macro, "corner": corner})

    # Layer RC
    tech_lef = os.path.join(platform, "lef", f"{LIBRARY}.tlef")
    tech = read_tech_lef(tech_lef)
    routing = [name for name, layer in tech["layers"].items() if layer["type"] == "ROUTING"]
    pitches = tech_pitches(tech_lef)
    cuts = [name for name, layer in tech["layers"].items() if layer["type"] == "CUT"]
    rc_files = {}
    for role, rc in RC_OF_ROLE.items():
        rules = os.path.join(pdk, "libs.tech", "openlane", RC_RULES.format(rc))
        tables = read_rc_rules(rules)
        vias = via_resistances(os.path.join(pdk, "libs.ref", LIBRARY, "techlef", RC_TECH_LEF.format(rc)))
        lines = []
        values = {}
        for level, layer in enumerate(routing, start=1):
            resistance, capacitance = layer_rc(tables, level, pitches[layer])
            values[layer] = (resistance, capacitance)
            lines.append(f"set_layer_rc -corner $corner -layer {layer:<5} "
                         f"-resistance {resistance:.4e} -capacitance {capacitance:.4e}")
        for cut in cuts:
            if cut in vias:
                lines.append(f"set_layer_rc -corner $corner -via   {cut:<5} "
                             f"-resistance {vias[cut] / 1000:.4e}")
        rc_files[role] = (rc, os.path.basename(rules), lines, signal_wire_rc(values), values)
    rc_path = os.path.join(kit, "rc", "layer_rc.tcl")
    write_rc_tcl(rc_path, rc_files)

    # Platform copy
    # The flow sources the platform's setRC.tcl at detailed placement,
    # so the copy carries the kit's layer RC in its place.
    copy = os.path.join(kit, "platform")
    os.makedirs(copy, exist_ok=True)
    for entry in sorted(os.listdir(platform)):
        target = os.path.join(copy, entry)
        if entry == "setRC.tcl":
            with open(rc_path) as source, KeptFile(target) as handle:
                handle.write(source.read())
            continue
        link = os.path.join(platform, entry)
        if os.path.islink(target) and os.readlink(target) == link:
            continue
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(link, target)

    # Make fragment
    fragment = os.path.join(kit, "kit.mk")
    with KeptFile(fragment) as handle:
        handle.write(RULE + "# kit.mk\n# Run-time kit views, written by setup_kit.py\n" + RULE + "\n")
        handle.write(f"export KIT_TECH_LEF        = {os.path.join(copy, 'lef', LIBRARY + '.tlef')}\n")
        handle.write(f"export KIT_CELL_LEF        = {os.path.join(copy, 'lef', LIBRARY + '_merged.lef')}\n")
        handle.write(f"export KIT_PLATFORM        = {copy}\n")
        for role in ("slow", "typical", "fast"):
            handle.write(f"export KIT_LIB_{role.upper():<12} = {cell_libs[role]}\n")
        handle.write(f"export KIT_SRAM_LEFS       = {' '.join(sram_lefs)}\n")
        handle.write(f"export KIT_SRAM_LIBS       = {' '.join(item['path'] for item in sram_libs)}\n")
        handle.write(f"export KIT_LAYER_RC        = {rc_path}\n")
        handle.write(f"export KIT_DONT_USE        = {' '.join(dont_use)}\n")
        handle.write(f"export KIT_CLOCK_BUFFERS   = {' '.join(clock_buffers)}\n")
        handle.write(f"export KIT_CLOCK_INVERTERS = {' '.join(clock_inverters)}\n")
        handle.write(f"export KIT_HOLD_CELLS      = {' '.join(HOLD_CELLS)}\n")

    # View list for the checks
    views = {
        "tech_lef": os.path.join(copy, "lef", LIBRARY + ".tlef"),
        "cell_lefs": [os.path.join(copy, "lef", LIBRARY + "_merged.lef")] + sram_lefs,
        "liberty": [{"path": path, "role": role, "corner": corners[role], "kind": "cells"}
                    for role, path in cell_libs.items()]
                   + [{"path": item["path"], "role": "typical", "corner": item["corner"],
                       "kind": "macro"} for item in sram_libs],
        "dont_use": dont_use,
    }
    with KeptFile(os.path.join(kit, "views.json")) as handle:
        json.dump(views, handle, indent=2)
        handle.write("\n")
    print(f"setup done {len(cells)} cells, {len(dont_use)} dont-use, "
          f"{len(clock_buffers) + len(clock_inverters)} clock cells, {len(HOLD_CELLS)} hold cells, "
          f"{len(sram_lefs)} SRAM views")



def signal_wire_rc(values):
    """Resistance and capacitance per micron of Steiner length on signal nets."""
    total = sum(SIGNAL_LAYER_SHARE.values())
    resistance = sum(share * values[layer][0] for layer, share in SIGNAL_LAYER_SHARE.items()) / total
    capacitance = sum(share * values[layer][1] for layer, share in SIGNAL_LAYER_SHARE.items()) / total
    return resistance, capacitance * SIGNAL_CAPACITANCE_FACTOR


def tech_pitches(path):
    return {name: layer["pitch"] for name, layer in read_tech_lef(path)["layers"].items()}


def write_rc_tcl(path, rc_files):
    with KeptFile(path) as handle:
        handle.write(RULE + "# layer_rc.tcl\n# Layer RC by corner, written by setup_kit.py\n" + RULE)
        handle.write("\n# Corners without a role of their own take the nominal rules.\n")
        handle.write("foreach corner [sta::scenes] {\n")
        handle.write("  switch -- $corner {\n")
        for role in ("slow", "fast", "typical"):
            rc, rules, lines = rc_files[role][:3]
            pattern = "default" if role == "typical" else role
            handle.write(f"    {pattern} {{\n")
            handle.write(f"      # {rules}\n")
            for line in lines:
                handle.write(f"      {line}\n")
            handle.write("    }\n")
        handle.write("  }\n}\n")
        # Without -corner, set_wire_rc averages the technology LEF's values
        # and ignores the corner RC above.
        handle.write("\n# Wire estimate\n")
        handle.write("# Signal wire takes the routed layer mix of the second pass (RTL e0afd72,\n")
        handle.write(f"# routed base variant), with capacitance times {SIGNAL_CAPACITANCE_FACTOR:.2f} "
                     "for coupling and detour.\n")
        handle.write("foreach corner [sta::scenes] {\n")
        handle.write("  switch -- $corner {\n")
        for role in ("slow", "fast", "typical"):
            resistance, capacitance = rc_files[role][3]
            pattern = "default" if role == "typical" else role
            handle.write(f"    {pattern} {{\n")
            handle.write(f"      set_wire_rc -corner $corner -signal -resistance {resistance:.4e} "
                         f"-capacitance {capacitance:.4e}\n")
            handle.write("    }\n")
        handle.write("  }\n")
        handle.write("  set_wire_rc -corner $corner -clock  -layers {met3 met4}\n")
        handle.write("}\n")
        handle.write("\n# Global-route estimate\n")
        handle.write("# Layer capacitance fitted to extraction on the run of 7751ef4. It is set\n")
        handle.write("# after the wire estimate, which therefore keeps the table values above.\n")
        handle.write("# set_layer_rc takes a missing -resistance as zero, so both are given.\n")
        handle.write("foreach corner [sta::scenes] {\n")
        handle.write("  switch -- $corner {\n")
        for role in ("slow", "fast", "typical"):
            values = rc_files[role][4]
            pattern = "default" if role == "typical" else role
            handle.write(f"    {pattern} {{\n")
            for layer, factor in GLOBAL_ROUTE_CAPACITANCE_FACTOR.items():
                resistance, capacitance = values[layer]
                handle.write(f"      set_layer_rc -corner $corner -layer {layer:<5} "
                             f"-resistance {resistance:.4e} -capacitance {capacitance * factor:.4e}\n")
            handle.write("    }\n")
        handle.write("  }\n}\n")


# ----------------------------------------------------------------------------
# Check: layers and sites
# ----------------------------------------------------------------------------

# Technology and cell LEFs must define the same layers and sites, after
# "数据准备与库文件解析：LEF、DEF、Liberty、TLU+ 文件格式详解", section 3.1.

def check_lef(arguments):
    check = "lef-views"
    views = load_views(arguments.kit)
    tech = read_tech_lef(views["tech_lef"])
    failures = 0
    if not tech["layers"] or not tech["sites"]:
        fail(check, f"{views['tech_lef']}: no layers or sites read")
        return 1
    lef_cells = {}
    for path in views["cell_lefs"]:
        units, macros = read_cell_lef(path)
        if not macros:
            fail(check, f"{path}: no macro read")
            failures += 1
            continue
        if units is not None and tech["units"] is not None and tech["units"] % units:
            fail(check, f"{path}: database units {units} do not divide the technology's {tech['units']}")
            failures += 1
        for name, macro in macros.items():
            lef_cells[name] = macro
            for layer in sorted(macro["layers"] - set(tech["layers"])):
                fail(check, f"{path}: macro {name} uses layer {layer}, not in the technology LEF")
                failures += 1
            for site in sorted(macro["sites"] - set(tech["sites"])):
                fail(check, f"{path}: macro {name} uses site {site}, not in the technology LEF")
                failures += 1
            kind = (macro["class"] or "").split()[0] if macro["class"] else ""
            if kind == "CORE" and not macro["sites"]:
                fail(check, f"{path}: core cell {name} names no site")
                failures += 1
            for site in sorted(macro["sites"] & set(tech["sites"])):
                failures += check_on_site(check, path, name, macro["size"], tech["sites"][site]["size"],
                                          tech["grid"])
            for pin in macro["pins"].values():
                if kind == "BLOCK" and pin["use"] not in ("POWER", "GROUND") and pin["direction"] is None:
                    fail(check, f"{path}: macro {name} pin {pin['name']} has no direction")
                    failures += 1

    # Timing views against the physical views
    dont_use = set(views["dont_use"])
    for entry in views["liberty"]:
        cells = liberty_cells(entry["path"])
        for cell in sorted(set(cells) - set(lef_cells) - dont_use):
            fail(check, f"{entry['path']}: cell {cell} has no LEF macro")
            failures += 1
        if entry["kind"] == "macro":
            pins = liberty_bus_widths(entry["path"])
            for cell, names in pins.items():
                if cell not in lef_cells:
                    continue
                lef_pins = set(lef_cells[cell]["pins"])
                liberty_pins = {name.lower() for name in names}
                lef_lower = {name.lower() for name in lef_pins}
                for name in sorted(lef_lower ^ liberty_pins):
                    side = "LEF" if name in lef_lower else "Liberty"
                    fail(check, f"{cell}: pin {name} is only in the {side} view")
                    failures += 1
    if failures:
        fail(check, f"{failures} faults")
        return 1
    print(f"{check} PASS {len(views['cell_lefs'])} LEF files, {len(lef_cells)} macros, "
          f"{len(tech['layers'])} layers, {len(tech['sites'])} sites")
    return 0


def check_on_site(check, path, name, size, site, grid):
    if size is None or site is None:
        fail(check, f"{path}: macro {name} or its site has no size")
        return 1
    faults = 0
    for value, step, axis in ((size[0], site[0], "width"), (size[1], site[1], "height")):
        ratio = value / step
        if abs(ratio - round(ratio)) > 1e-6 or round(ratio) < 1:
            fail(check, f"{path}: macro {name} {axis} {value} is not a multiple of its site's {step}")
            faults += 1
    return faults


# ----------------------------------------------------------------------------
# Check: timing views against their corners
# ----------------------------------------------------------------------------

# The process, voltage and temperature in each Liberty header must be those
# of its corner, after "数据准备与库文件解析：LEF、DEF、Liberty、TLU+ 文件格式详解",
# section 3.3.

def check_liberty(arguments):
    check = "liberty-corners"
    views = load_views(arguments.kit)
    failures = 0
    for entry in views["liberty"]:
        path = entry["path"]
        stated = parse_corner(entry["corner"])
        named = parse_corner(os.path.basename(path))
        header = liberty_header(path)
        problems = []
        if stated is None:
            problems.append(f"corner name {entry['corner']} cannot be read")
        elif named != stated:
            problems.append(f"file name does not carry corner {entry['corner']}")
        if header["name"] is None:
            problems.append("no library statement")
        elif stated and parse_corner(header["name"]) != stated:
            problems.append(f"library {header['name']} is not corner {entry['corner']}")
        if stated:
            if entry["kind"] == "cells" and stated["process"] != PROCESS_OF_ROLE[entry["role"]]:
                problems.append(f"process {stated['process']} serves the {entry['role']} corner")
            for key in ("voltage", "temperature"):
                value = header["nom"].get(key)
                if value is None:
                    problems.append(f"no nom_{key}")
                elif abs(value - stated[key]) > 1e-3:
                    problems.append(f"nom_{key} {value:g} against {stated[key]:g}")
            conditions = header["conditions"]
            if not conditions:
                problems.append("no operating_conditions")
            chosen = header["default_conditions"]
            if chosen and chosen not in conditions:
                problems.append(f"default operating conditions {chosen} are not defined")
            for name, values in conditions.items():
                if chosen and name != chosen:
                    continue
                corner_of_name = parse_corner(name)
                if corner_of_name and corner_of_name != stated:
                    problems.append(f"operating conditions {name} are another corner")
                for key in ("voltage", "temperature"):
                    if key not in values:
                        problems.append(f"operating conditions {name} have no {key}")
                    elif abs(values[key] - stated[key]) > 1e-3:
                        problems.append(f"operating conditions {name} {key} {values[key]:g} "
                                        f"against {stated[key]:g}")
            supplies = [value for value in header["voltage_map"].values() if value != 0]
            if not supplies:
                problems.append("no supply in voltage_map")
            for value in supplies:
                if abs(value - stated["voltage"]) > 1e-3:
                    problems.append(f"voltage_map {value:g} against {stated['voltage']:g}")
                    break
        for problem in problems:
            fail(check, f"{path}: {problem}")
        failures += len(problems)
        if entry["kind"] == "macro" and not problems:
            note(check, f"{os.path.basename(path)} is a typical view, used at every corner")
    if failures:
        fail(check, f"{failures} faults")
        return 1
    print(f"{check} PASS {len(views['liberty'])} Liberty files")
    return 0


# ----------------------------------------------------------------------------
# Check: mapped netlist
# ----------------------------------------------------------------------------

# A mapped netlist holds no $-prefixed Yosys cell and no latch, after
# "Yosys ABC 工艺映射流程：abc -liberty 如何把网表落到标准单元", sections 二 and 四.
# Latch cells are those with a latch group in Liberty, so clock gates pass.

def check_netlist(arguments):
    check = "netlist"
    views = load_views(arguments.kit)
    latches = set()
    known = set()
    for entry in views["liberty"]:
        if entry["role"] != "slow" and entry["kind"] == "cells":
            continue
        for name, cell in liberty_cells(entry["path"]).items():
            known.add(name)
            if cell["latch"]:
                latches.add(name)
    modules = set()
    instances = []
    with open(arguments.netlist) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)", text):
        modules.add(match.group(1).lstrip("\\"))
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                "parameter", "localparam", "supply0", "supply1", "tri", "defparam"}
    for match in re.finditer(r"^\s*(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$.\[\]]+)\s*\(",
                             text, flags=re.MULTILINE | re.DOTALL):
        kind = match.group(1)
        if kind in keywords:
            continue
        instances.append((kind.lstrip("\\"), match.group(2)))
    if not instances:
        fail(check, f"{arguments.netlist}: no instance read")
        return 1
    failures = 0
    generic = [(kind, name) for kind, name in instances if kind.startswith("$") and kind not in modules]
    latch = [(kind, name) for kind, name in instances if kind in latches]
    unknown = sorted({kind for kind, _ in instances
                      if kind not in known and kind not in modules and not kind.startswith("$")})
    for kind, name in generic[:20]:
        fail(check, f"unmapped generic cell {kind} ({name})")
    for kind, name in latch[:20]:
        fail(check, f"latch {kind} ({name})")
    for kind in unknown[:20]:
        fail(check, f"cell {kind} is in no timing view")
    failures = len(generic) + len(latch) + len(unknown)
    if failures:
        fail(check, f"{len(generic)} generic cells, {len(latch)} latches, {len(unknown)} unknown cells")
        return 1
    print(f"{check} PASS {len(instances)} instance statements in {len(modules)} modules, "
          f"no generic cell, no latch")
    return 0


def load_views(kit):
    path = os.path.join(kit, "views.json")
    if not os.path.exists(path):
        sys.exit(f"views FAIL {path} is missing, run make setup")
    with open(path) as handle:
        return json.load(handle)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run-time kit views and kit checks")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("build")
    command.add_argument("kit")
    command.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    command.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    command.add_argument("--corner", action="append", required=True, help="ROLE:NAME")
    for name in ("check-lef", "check-liberty"):
        command = commands.add_parser(name)
        command.add_argument("kit")
    command = commands.add_parser("check-netlist")
    command.add_argument("kit")
    command.add_argument("netlist")
    arguments = parser.parse_args()
    if arguments.command == "build":
        build(arguments)
        return 0
    if arguments.command == "check-lef":
        return check_lef(arguments)
    if arguments.command == "check-liberty":
        return check_liberty(arguments)
    return check_netlist(arguments)


if __name__ == "__main__":
    sys.exit(main())
