#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# DEF orientations as (a, b, c, d): x' = a*x + b*y, y' = c*x + d*y
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}

EDGE_ORDER = ["west", "north", "east", "south"]


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in section.group(2).split(";")[:-1]:
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        # each PORT holds its layer shapes and its placement
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            px, py = int(place.group(1)), int(place.group(2))
            a, b, c, d = ORIENTATIONS[place.group(3)]
            for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port
            ):
                corners = [(int(x0), int(y0)), (int(x1), int(y1))]
                xs = [px + a * x + b * y for x, y in corners]
                ys = [py + c * x + d * y for x, y in corners]
                shapes.append((layer, min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: PINS says {section.group(1)} pins, {len(pins)} read")
    return die, pins


def edge_of(die, shape):
    layer, x0, y0, x1, y1 = shape
    dx0, dy0, dx1, dy1 = die
    found = []
    if abs(x0 - dx0) < 1e-6:
        found.append("west")
    if abs(x1 - dx1) < 1e-6:
        found.append("east")
    if abs(y0 - dy0) < 1e-6:
        found.append("south")
    if abs(y1 - dy1) < 1e-6:
        found.append("north")
    if len(found) != 1:
        return None
    return found[0]


def signal_rows(die, pins):
    bits = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, where one is expected")
        shape = pin["shapes"][0]
        edge = edge_of(die, shape)
        if edge is None:
            raise ValueError(f"pin {pin['name']} does not lie on exactly one edge of the die")
        layer, x0, y0, x1, y1 = shape
        if edge in ("west", "east"):
            position, width = (y0 + y1) / 2 - die[1], y1 - y0
        else:
            position, width = (x0 + x1) / 2 - die[0], x1 - x0
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        bits.append({"name": pin["name"], "base": base, "index": index, "edge": edge, "layer": layer,
                     "position": position, "width": width})

    # a bus is grouped where its bits follow one another by index and at one pitch
    bits.sort(key=lambda bit: (EDGE_ORDER.index(bit["edge"]), bit["position"]))
    rows = []
    for bit in bits:
        row = rows[-1] if rows else None
        if (row and bit["index"] is not None and row["base"] == bit["base"] and row["edge"] == bit["edge"]
                and row["layer"] == bit["layer"] and abs(row["width"] - bit["width"]) < 1e-6
                and abs(bit["index"] - row["last"]) == 1
                and (row["step"] is None or bit["index"] - row["last"] == row["step"])
                and (row["pitch"] is None or abs(bit["position"] - row["end"] - row["pitch"]) < 1e-6)):
            row["step"] = bit["index"] - row["last"]
            row["pitch"] = bit["position"] - row["end"]
            row["last"] = bit["index"]
            row["end"] = bit["position"]
            row["count"] += 1
            continue
        rows.append({"base": bit["base"], "first": bit["index"], "last": bit["index"], "step": None,
                     "edge": bit["edge"], "layer": bit["layer"], "start": bit["position"],
                     "end": bit["position"], "pitch": None, "width": bit["width"], "count": 1,
                     "name": bit["name"]})
    return rows


def supply_rows(die, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        groups = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            upright = (y1 - y0) > (x1 - x0)
            groups.setdefault((layer, upright), []).append((x0, y0, x1, y1))
        for (layer, upright), boxes in sorted(groups.items()):
            centres = sorted((x0 + x1) / 2 - die[0] if upright else (y0 + y1) / 2 - die[1] for x0, y0, x1, y1 in boxes)
            widths = Counter(round(x1 - x0 if upright else y1 - y0, 3) for x0, y0, x1, y1 in boxes)
            pitches = Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            rows.append({"net": pin["name"], "layer": layer, "direction": "vertical" if upright else "horizontal",
                         "count": len(boxes), "width": widths.most_common(1)[0][0],
                         "pitch": pitches.most_common(1)[0][0] if pitches else None,
                         "first": centres[0], "last": centres[-1], "regular": len(pitches) <= 1})
    return rows


def um(value):
    return f"{value:.2f}"


def table_text(design, source, target, die, pins):
    rows = signal_rows(die, pins)
    supplies = supply_rows(die, pins)
    width, height = die[2] - die[0], die[3] - die[1]
    lines = [
        f".. generated by scripts/pin_table/pin_table.py (make {target}) from {source}",
        "",
        f"Generated by ``scripts/pin_table/pin_table.py`` (``make {target}``) from ``{source}``. "
        f"The die of ``{design}`` is {um(width)} x {um(height)} um. Positions are the pin centres, "
        "measured from the south end of the west and east edges and from the west end of the north and south edges.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 24 10 12 34 10 10",
        "",
        "   * - Pin",
        "     - Edge",
        "     - Layer",
        "     - Position (um)",
        "     - Pitch (um)",
        "     - Width (um)",
    ]
    for row in rows:
        if row["count"] > 1:
            name = f"{row['base']}[{row['first']}:{row['last']}]"
            position = f"{um(row['start'])} to {um(row['end'])}"
            pitch = um(row["pitch"])
        else:
            name, position, pitch = row["name"], um(row["start"]), ""
        lines += [f"   * - {name}", f"     - {row['edge']}", f"     - {row['layer']}", f"     - {position}",
                  f"     - {pitch}", f"     - {um(row['width'])}"]
    counts = Counter(row["edge"] for row in rows for _ in range(row["count"]))
    lines += ["", "Signal pins by edge: " + ", ".join(
        f"{edge} {counts.get(edge, 0)}" for edge in EDGE_ORDER) + ".", ""]

    lines += [
        "The supply pins are straps. Offsets are the centre of the first and the last strap, "
        "from the west edge for vertical straps and from the south edge for horizontal ones.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 10 14 14 10 12 12 28",
        "",
        "   * - Net",
        "     - Layer",
        "     - Direction",
        "     - Straps",
        "     - Width (um)",
        "     - Pitch (um)",
        "     - First and last (um)",
    ]
    for row in supplies:
        pitch = um(row["pitch"]) if row["pitch"] is not None else ""
        if not row["regular"]:
            pitch += " (irregular)"
        lines += [f"   * - {row['net']}", f"     - {row['layer']}", f"     - {row['direction']}",
                  f"     - {row['count']}", f"     - {um(row['width'])}", f"     - {pitch}",
                  f"     - {um(row['first'])}, {um(row['last'])}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["rst", "summary"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--target", default="pin-tables")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        die, pins = read_def(args.def_path)
        if args.command == "summary":
            signal = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
            rows = signal_rows(die, pins)
            print(f"die_width_um {die[2] - die[0]:.3f}")
            print(f"die_height_um {die[3] - die[1]:.3f}")
            print(f"signal_pins {len(signal)}")
            print(f"supply_pins {len(pins) - len(signal)}")
            print(f"pin_rows {len(rows)}")
            return 0
        text = table_text(args.design, args.def_path, args.target, die, pins)
        with open(args.out, "w") as out:
            out.write(text)
    except (OSError, ValueError, KeyError) as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
