import sys

import klayout.db as db

# the variables come from klayout -rd
def_file = globals()["def"]
lef_files = globals()["lef"].split()
gds_files = globals()["gds"].split()
map_file = globals()["map"]
out_file = globals()["out"]

CUT_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DRAWING, PIN, LABEL = 0, 2, 25

# cells from their own layouts
# every LEF path is given in full, because the reader otherwise looks for them beside
# the DEF and drops the vias with only a warning
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = gds_files
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every placed macro must come from the GDS files, not from its LEF outline
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
library = set()
for path in gds_files:
    cells = db.Layout()
    cells.read(path)
    library.update(cell.name for cell in cells.each_cell())

problems = []
used = {layout.cell(index).name for index in top.each_child_cell()}
for name in sorted(used & macros):
    cell = layout.cell(name)
    if name not in library:
        problems.append(f"cell {name} has no GDS")
    elif cell.is_empty() and cell.child_cells() == 0:
        problems.append(f"cell {name} is empty")
print(f"cells {len(used & macros)} masters")

# pins on the pin and drawing purposes, with their labels
# the layer map already writes both, and the copy covers a map that writes only the pin
for metal, number in METAL_LAYERS.items():
    pin = layout.find_layer(number, PIN)
    if pin is None:
        continue
    drawing = layout.layer(number, DRAWING)
    region = db.Region(top.shapes(pin))
    bare = region - db.Region(top.begin_shapes_rec(drawing))
    top.shapes(drawing).insert(bare)
    print(f"pins {metal} {region.count()}, {bare.count()} copied to drawing")
labels = sum(top.shapes(layout.find_layer(number, LABEL)).size()
             for number in METAL_LAYERS.values() if layout.find_layer(number, LABEL) is not None)
print(f"labels {labels}")
if labels == 0:
    problems.append("no pin labels")

# the database's vias, counted outside the library cells
library_cells = [layout.cell(name).cell_index() for name in library if layout.cell(name) is not None]
for via, (number, datatype) in CUT_LAYERS.items():
    index = layout.find_layer(number, datatype)
    total = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells(library_cells)
        total = sum(1 for _ in iterator.each())
    print(f"vias {via} {total}")
    if total == 0:
        problems.append(f"no {via} outside the cells")

# no time stamps, so that the same layout always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)

for problem in problems:
    print(f"error: {problem}")
sys.exit(1 if problems else 0)
