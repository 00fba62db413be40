#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage_placed.py
# Plants one floorplan fault in a placed database
# ----------------------------------------------------------------------------
"""Usage: damage_placed.py FAULT PLACED_ODB

FAULT is one of the checks of check_floorplan.py: utilization, orientation,
keep-outs, capture, pins, scan, layers or supplies. The database is changed
in place, so it is run on a copy of the build."""

import os
import re
import sys

FAULTS = ("utilization", "orientation", "keep-outs", "capture", "pins", "scan", "layers", "supplies")
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

try:
    import odb
except ImportError:
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        sys.exit(__doc__)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash",
                           os.path.abspath(__file__), sys.argv[1], os.path.abspath(sys.argv[2])])

fault, path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getName())
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
done = ""

# One more macro in the synthesized netlist
if fault == "utilization":
    synth_path = os.path.join(os.path.dirname(path), "1_synth.odb")
    synth = odb.dbDatabase.create()
    odb.read_db(synth, synth_path)
    synth_block = synth.getChip().getBlock()
    master = next(inst.getMaster() for inst in synth_block.getInsts() if inst.getMaster().isBlock())
    odb.dbInst.create(synth_block, master, "extra_macro")
    odb.write_db(synth, synth_path)
    done = f"added a {master.getName()} to {synth_path}"

# A south-row macro unmirrored
elif fault == "orientation":
    inst = next(inst for inst in macros if inst.getOrient() == "MX")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setPlacementStatus("LOCKED")
    done = f"turned {inst.getName()} to R0"

# A cell in a row-end channel
elif fault == "keep-outs":
    macro = min(macros, key=lambda inst: inst.getBBox().xMin())
    cell = cells[0]
    cell.setLocation(macro.getBBox().xMin() - 30 * dbu, macro.getBBox().yMin() + 100 * dbu)
    done = f"moved {cell.getName()} beside {macro.getName()}"

# A dout1 register far into the band
elif fault == "capture":
    macro = next(inst for inst in macros if inst.getOrient() == "R0")
    net = macro.findITerm("dout1[0]").getNet()
    flop = next(load.getInst() for load in net.getITerms() if load.getMTerm().getName() == "D")
    flop.setLocation(flop.getBBox().xMin(), macro.getBBox().yMin() - 300 * dbu)
    done = f"moved {flop.getName()} 300 um below {macro.getName()}"

# An input pin on the east edge
elif fault == "pins":
    bterm = block.findBTerm("px_in_data[0]")
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    width, height = box.getDX(), box.getDY()
    y = box.yMin()
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    east = block.getDieArea().xMax()
    odb.dbBox.create(pin, layer, east - width, y, east, y + height)
    pin.setPlacementStatus("FIRM")
    done = "moved px_in_data[0] to the east edge"

# A broken scan link
elif fault == "scan":
    flop = next(inst for inst in cells if inst.findITerm("SCD") is not None
                and inst.findITerm("SCD").getNet() is not None
                and not inst.findITerm("SCD").getNet().getBTerms())
    flop.findITerm("SCD").disconnect()
    done = f"cut the scan input of {flop.getName()}"

# Signals allowed on met5
elif fault == "layers":
    settings = os.path.join(ROOT, "flow", "dsu", "physical.mk")
    text = open(settings).read()
    text = re.sub(r"(MAX_ROUTING_LAYER\s*=\s*)\S+", r"\1met5", text)
    open(settings, "w").write(text)
    done = f"set MAX_ROUTING_LAYER to met5 in {settings}"

# A cell off its supply
elif fault == "supplies":
    cell = next(inst for inst in cells if inst.findITerm("VPWR") is not None)
    cell.findITerm("VPWR").disconnect()
    done = f"cut VPWR of {cell.getName()}"

odb.write_db(db, path)
print(f"damage_placed: {fault}: {done}")
sys.stdout.flush()
os._exit(0)
