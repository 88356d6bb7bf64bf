import argparse
import sys

import klayout.db as db

# TopMetal2 drawing in the kit's layer map
TOPMETAL2 = (134, 0)

# the kit's rule TM2.bR, in um
WIDE = 5.0
RUN = 50.0
SPACE = 5.0


def top_cell(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{len(tops)} top cells")
    return tops[0]


def parallel_run(first, second):
    length = first.length()
    if length == 0:
        return 0.0
    along_x = first.dx() / length
    along_y = first.dy() / length

    def position(point):
        return point.x * along_x + point.y * along_y

    low = max(min(position(first.p1), position(first.p2)), min(position(second.p1), position(second.p2)))
    high = min(max(position(first.p1), position(first.p2)), max(position(second.p1), position(second.p2)))
    return max(0.0, high - low)


def measure(path):
    layout = db.Layout()
    layout.read(path)
    top = top_cell(layout)
    dbu = layout.dbu
    index = layout.find_layer(*TOPMETAL2)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    metal.merge()

    # lines wider than the threshold survive an opening by half of it
    half = int(round(WIDE / 2 / dbu))
    wide = metal.sized(-half).sized(half)

    # every space under the limit, kept where one side is an edge of a wide line, and
    # the parallel run measured along that wide part alone
    close = metal.space_check(int(round(SPACE / dbu)))
    wide_edges = wide.edges()
    faults = []
    for pair in close.each():
        run = 0.0
        for edge, other in ((pair.first, pair.second), (pair.second, pair.first)):
            for part in (db.Edges([edge]) & wide_edges).each():
                run = max(run, parallel_run(part, other) * dbu)
        if run > RUN:
            box = pair.bbox()
            faults.append((pair.distance() * dbu, run, box.left * dbu, box.bottom * dbu))

    print(f"{path}: top cell {top.name}, {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE:g} um, "
          f"{close.count()} edge pairs closer than {SPACE:g} um, {len(faults)} of them over {RUN:g} um of parallel run")
    for gap, run, x, y in sorted(faults)[:20]:
        print(f"    gap {gap:.3f} um over {run:.3f} um at ({x:.3f}, {y:.3f})")
    return len(faults)


# a case adds rectangles (x1 y1 x2 y2 in um) on TopMetal2 to a copy of a GDS
def derive(source, case, out):
    layout = db.Layout()
    layout.read(source)
    top = top_cell(layout)
    index = layout.layer(*TOPMETAL2)
    added = 0
    for line in open(case):
        words = line.split()
        if words and words[0] == "rect":
            top.shapes(index).insert(db.DBox(*(float(word) for word in words[1:5])))
            added += 1
    if added == 0:
        raise SystemExit(f"{case} adds no rectangle")
    layout.write(out)
    print(f"{out}: {added} rectangles added")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("gds", nargs="+")
    bad = commands.add_parser("derive")
    bad.add_argument("--gds", required=True)
    bad.add_argument("--case", required=True)
    bad.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "derive":
        derive(arguments.gds, arguments.case, arguments.out)
        return 0

    faults = 0
    unread = []
    for path in arguments.gds:
        try:
            faults += measure(path)
        except RuntimeError as error:
            print(f"{path}: {error}")
            unread.append(path)
    if unread:
        print(f"result FAIL TopMetal2 spacing: {', '.join(unread)} could not be read")
        return 1
    if faults:
        print(f"result FAIL TopMetal2 spacing: {faults} pairs of lines closer than {SPACE:g} um over {RUN:g} um")
        return 1
    print(f"result PASS TopMetal2 spacing: no lines closer than {SPACE:g} um over {RUN:g} um beside one wider than {WIDE:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
