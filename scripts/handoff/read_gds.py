# ----------------------------------------------------------------------------
# read_gds.py
# Hand-off GDS read back in KLayout
# ----------------------------------------------------------------------------

# klayout -b -r read_gds.py -rd gds=FILE -rd width=UM -rd height=UM

import sys

import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["dsu"]:
    print(f"read_gds: top cells {tops}, not dsu alone")
    sys.exit(1)

top = layout.top_cell()
box = top.dbbox()
faults = []
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001:
    faults.append(f"origin at ({box.left:.3f}, {box.bottom:.3f})")
if abs(box.width() - float(width)) > 0.001 or abs(box.height() - float(height)) > 0.001:
    faults.append(f"extent {box.width():.3f} x {box.height():.3f} um, database {width} x {height} um")

macros = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_sram_"):
        macros[name] = macros.get(name, 0) + 1
if sum(macros.values()) != 8:
    faults.append(f"{sum(macros.values())} SRAM instances, not 8")
empty = [name for name in macros if layout.cell(name).bbox().empty()]
if empty:
    faults.append(f"SRAM layouts missing: {' '.join(empty)}")

if faults:
    print("read_gds: " + "; ".join(faults))
    sys.exit(1)
print(f"readback facts: top dsu, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
      f"{sum(macros.values())} SRAM instances with their layouts")
