# ----------------------------------------------------------------------------
# route_cell_cuts.py
# Contact cuts of the kit cells, read from GDS
# ----------------------------------------------------------------------------

# Run by KLayout in batch mode with gds_files, cells and out given by -rd.
# Each line holds a cell name and one cut box in nanometres.

import pya

CUT_LAYER = (67, 44)

wanted = set(cells.split())
lines = []
for path in gds_files.split():
    layout = pya.Layout()
    layout.read(path)
    scale = round(layout.dbu * 1000.0, 6)
    layer = layout.find_layer(*CUT_LAYER)
    if layer is None:
        continue
    for cell in layout.each_cell():
        if cell.name not in wanted:
            continue
        region = pya.Region(cell.begin_shapes_rec(layer))
        region.merge()
        for polygon in region.each():
            box = polygon.bbox()
            lines.append("%s %d %d %d %d" % (cell.name,
                                             round(box.left * scale), round(box.bottom * scale),
                                             round(box.right * scale), round(box.top * scale)))

with open(out, "w") as handle:
    handle.write("\n".join(sorted(lines)) + "\n")
