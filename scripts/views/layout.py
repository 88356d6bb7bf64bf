import sys

import klayout.db as db

design, gds, lef, summary = sys.argv[1:5]
lines = []

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
lines.append("gds_top_cells " + ",".join(tops))
if tops == [design]:
    box = layout.top_cell().dbbox()
    lines.append("gds_width_um %.3f" % box.width())
    lines.append("gds_height_um %.3f" % box.height())
    lines.append("gds_origin_um %.3f,%.3f" % (box.left, box.bottom))

abstract = db.Layout()
options = db.LoadLayoutOptions()
options.lefdef_config = db.LEFDEFReaderConfiguration()
abstract.read(lef, options)
cell = abstract.cell(design)
lines.append("lef_cell " + ("found" if cell is not None else "missing"))
if cell is not None:
    box = cell.dbbox()
    lines.append("lef_shapes_width_um %.3f" % box.width())
    lines.append("lef_shapes_height_um %.3f" % box.height())

with open(summary, "w") as file:
    file.write("\n".join(lines) + "\n")
