import re
import sys
from collections import Counter

import klayout.db as db

# the variables come from klayout -rd
gds_file = globals()["gds"]
def_file = globals()["def"]
lef_files = globals()["lef"].split()
partition_file = globals()["partition"]
stream_log = globals()["stream_log"]
partition_name = "shg_partition"
tolerance = 0.0015

problems = []

# errors of the merge script
# its via count leaves out every cell that a GDS library holds, and the partition's
# GDS holds via cells named as the top's, so the top's vias are counted again below
for line in open(stream_log):
    if line.startswith("error:") and not re.fullmatch(r"error: no \w+ outside the cells\s*", line):
        problems.append(f"merge {line[7:].strip()}")

# cell sizes from their LEFs, and which of them are blocks
sizes = {}
blocks = set()
for path in lef_files:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sizes[name] = (float(size[1]), float(size[2]))
        if re.search(r"CLASS\s+BLOCK", body):
            blocks.add(name)

# placed macros and pins of the DEF
text = open(def_file).read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
placed = []
for entry in components.split(";"):
    found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
    if found and found[2] in blocks:
        name, master, x, y, orient = found.groups()
        placed.append((name, master, int(x) / units, int(y) / units, orient))
pins = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", re.search(r"^PINS.*?^END PINS", text, re.M | re.S)[0], re.M))

layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    problems.append(f"{len(tops)} top cells: {', '.join(cell.name for cell in tops)}")
top = tops[0]
print(f"top cell {top.name}")

# each macro at its DEF place and orientation
# a DEF orientation turns the outline about its origin and then shifts it back to
# the placed corner, so the GDS instance carries that shift in its displacement
turns = {"N": (0, False), "S": (2, False), "FN": (2, True), "FS": (0, True),
         "W": (1, False), "E": (3, False), "FW": (1, True), "FE": (3, True)}
instances = Counter()
for inst in top.each_inst():
    trans = inst.dcplx_trans
    instances[(inst.cell.name, round(trans.disp.x, 3), round(trans.disp.y, 3), int(round(trans.angle)) // 90 % 4, trans.is_mirror())] += 1
for name, master, x, y, orient in placed:
    width, height = sizes[master]
    rotation, mirror = turns[orient]
    outline = db.DTrans(rotation, mirror, 0, 0) * db.DBox(0, 0, width, height)
    dx = round(x - outline.left, 3)
    dy = round(y - outline.bottom, 3)
    match = [key for key in instances if key[0] == master and key[3] == rotation and key[4] == mirror
             and abs(key[1] - dx) < tolerance and abs(key[2] - dy) < tolerance]
    if not match:
        problems.append(f"{name} ({master} {orient} at {x:.3f} {y:.3f}) has no GDS instance")
        continue
    instances[match[0]] -= 1
    if instances[match[0]] == 0:
        del instances[match[0]]
    print(f"macro {name} {master} {orient} at {x:.3f} {y:.3f}: GDS rotation {90 * rotation} mirror {int(mirror)}")
count = sum(1 for name, master, x, y, orient in placed if master == partition_name)
if count != 4:
    problems.append(f"{count} copies of {partition_name} in the DEF")

# the partition as its own GDS has it
source = db.Layout()
source.read(partition_file)
merged = layout.cell(partition_name)
original = source.cell(partition_name)
if merged is None or original is None:
    problems.append(f"{partition_name} is missing from the merged or its own GDS")
else:
    def shapes(cell):
        owner = cell.layout()
        return {(owner.get_info(index).layer, owner.get_info(index).datatype): cell.shapes(index).size()
                for index in owner.layer_indexes() if cell.shapes(index).size() > 0}

    # the merge renames a library cell that two GDS files both hold (NAME$1)
    def children(cell):
        return Counter((re.sub(r"\$\d+$", "", inst.cell.name), str(inst.trans)) for inst in cell.each_inst())

    if shapes(merged) != shapes(original):
        problems.append(f"{partition_name} has other shapes than in {partition_file}")
    if children(merged) != children(original):
        problems.append(f"{partition_name} has other cells or places than in {partition_file}")
    if merged.dbbox() != original.dbbox():
        problems.append(f"{partition_name} outline {merged.dbbox()} differs from {original.dbbox()}")
    print(f"{partition_name}: {sum(shapes(merged).values())} shapes, {merged.child_instances()} instances, as in its own GDS")

# vias of the top's own wiring, outside every cell of a LEF
library = [cell.cell_index() for cell in layout.each_cell() if cell.name in sizes]
for via, number in (("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66), ("TopVia1", 125)):
    index = layout.find_layer(number, 0)
    total = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells(library)
        total = sum(1 for _ in iterator.each())
    print(f"top vias {via} {total}")
    if total == 0:
        problems.append(f"no {via} in the top's own wiring")

# a label for every pin, on the kit's text datatype
labels = set()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 25:
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
missing = sorted(pins - labels)
print(f"pins {len(pins)}, labelled {len(pins & labels)}")
if missing:
    problems.append(f"{len(missing)} pins without a label: {', '.join(missing[:8])}")

for problem in problems:
    print(f"error: {problem}")
sys.exit(1 if problems else 0)
