import argparse
import re
import sys

import klayout.db as db

# drawing layers in the kit's layer map
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
DIODE_RECOGNITION = (99, 31)

TOP = "antenna_case"


def read_case(path):
    keys = {}
    for line in open(path):
        match = re.match(r"#\s*(\w+):\s*(.*\S)", line)
        if match:
            keys[match.group(1)] = match.group(2)
    return keys


def size(keys, name):
    if name not in keys:
        return None
    width, height = (float(word) for word in keys[name].split())
    return width, height


def draw(keys):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)

    def rectangle(layer, left, bottom, right, top_edge):
        top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))

    # nmos of 1 x 1 um with its gate contact on the poly above the active area
    rectangle(ACTIV, 0.0, 0.0, 3.0, 1.0)
    rectangle(GATPOLY, 1.0, -0.3, 2.0, 2.0)
    rectangle(CONT, 1.42, 1.67, 1.58, 1.83)

    # antenna plates, the Metal1 one over the gate contact
    plate = size(keys, "metal1")
    if plate is None:
        raise SystemExit("the case gives no Metal1 plate")
    rectangle(METAL1, 1.3, 1.6, 1.3 + plate[0], 1.6 + plate[1])
    upper = size(keys, "metal2")
    joined = keys.get("diode", "none")
    if joined not in ("none", "metal1", "metal2"):
        raise SystemExit(f"unknown diode connection {joined}")
    if upper is not None or joined == "metal2":
        rectangle(VIA1, 1.8, 2.1, 1.99, 2.29)
    if upper is not None:
        rectangle(METAL2, 1.7, 2.0, 1.7 + upper[0], 2.0 + upper[1])

    # n+ diode of 1 um2 west of the gate, joined on the layer that the case names
    if joined != "none":
        rectangle(ACTIV, -4.0, 0.0, -3.0, 1.0)
        rectangle(DIODE_RECOGNITION, -4.0, 0.0, -3.0, 1.0)
        rectangle(CONT, -3.58, 0.42, -3.42, 0.58)
    if joined == "metal1":
        rectangle(METAL1, -3.7, 0.3, -3.3, 1.9)
        rectangle(METAL1, -3.7, 1.6, 1.5, 1.9)
    if joined == "metal2":
        rectangle(METAL1, -3.7, 0.3, -3.3, 0.7)
        rectangle(VIA1, -3.595, 0.405, -3.405, 0.595)
        rectangle(METAL2, -3.7, 0.3, -3.3, 2.35)
        rectangle(METAL2, -3.7, 2.05, 2.1, 2.35)

    return layout, plate[0] * plate[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    keys = read_case(arguments.case)
    layout, metal1_area = draw(keys)
    layout.write(arguments.out)
    print(f"{arguments.out}: cell {TOP}, gate 1 um2, Metal1 plate {metal1_area:g} um2, "
          f"Metal2 plate {keys.get('metal2', 'none')}, diode {keys.get('diode', 'none')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
