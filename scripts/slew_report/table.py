import argparse
import math
import sys

CORNERS = ("slow", "typ", "fast")


class Unparsed(Exception):
    pass


def number(text, line_number, path):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Unparsed(f"{path}:{line_number}: '{text}' is not a finite number")
    return value


def read_dump(path):
    pins = {}
    nets = {}
    ended = False
    with open(path) as dump:
        for line_number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise Unparsed(f"{path}:{line_number}: a line after the end")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "pin" and len(fields) == 7 and fields[2] in ("0", "1"):
                slews = [number(field, line_number, path) for field in fields[4:]]
                name = fields[1]
                if name in pins:
                    # a bidirectional pin has a vertex for each direction
                    old = pins[name]
                    slews = [max(a, b) for a, b in zip(old["slews"], slews)]
                    fields[2] = "1" if old["driver"] or fields[2] == "1" else "0"
                pins[name] = {"driver": fields[2] == "1", "net": fields[3], "slews": slews}
            elif fields[0] == "net" and len(fields) == 9:
                fanout = number(fields[4], line_number, path)
                figures = [number(field, line_number, path) for field in fields[5:]]
                nets[fields[1]] = {"driver": fields[2], "cell": fields[3], "fanout": int(fanout),
                                   "wire": figures[0], "hpwl": figures[1], "x": figures[2], "y": figures[3]}
            else:
                raise Unparsed(f"{path}:{line_number}: unparsed line: {line.strip()[:120]}")
    if not ended:
        raise Unparsed(f"{path}: the session did not finish its dump")
    if not pins:
        raise Unparsed(f"{path}: no data pin")
    return pins, nets


def count_rows(level, mode, pins, thresholds):
    rows = []
    for index, corner in enumerate(CORNERS):
        counts = [sum(1 for pin in pins.values() if pin["slews"][index] > limit) for limit in thresholds]
        drivers = sum(1 for pin in pins.values() if pin["driver"] and pin["slews"][index] > thresholds[-1])
        worst = max(pins, key=lambda name: pins[name]["slews"][index])
        rows.append([level, mode, corner, *counts, drivers, worst, pins[worst]["slews"][index]])
    return rows


def net_rows(pins, nets, floor):
    worst = {}
    driver_slew = {}
    for name, pin in pins.items():
        slew = pin["slews"][0]
        if pin["net"] != "-":
            worst[pin["net"]] = max(worst.get(pin["net"], 0.0), slew)
            if pin["driver"]:
                driver_slew[pin["net"]] = slew
    rows = []
    for name, slew in worst.items():
        if slew <= floor:
            continue
        if name not in nets:
            raise Unparsed(f"net {name} is over {floor} ns but has no driver line")
        rows.append((slew, driver_slew.get(name, 0.0), name, nets[name]))
    rows.sort(key=lambda row: -row[0])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--thresholds", type=float, nargs=3, required=True)
    parser.add_argument("--dump", nargs=3, action="append", metavar=("LEVEL", "MODE", "FILE"), required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--nets", help="folder of the net lists at the slow corner")
    arguments = parser.parse_args()
    thresholds = sorted(arguments.thresholds)

    rows = []
    try:
        for level, mode, path in arguments.dump:
            pins, nets = read_dump(path)
            rows += count_rows(level, mode, pins, thresholds)
            if arguments.nets:
                with open(f"{arguments.nets}/{level}.{mode}.nets", "w") as listing:
                    listing.write("worst_ns\tdriver_ns\tnet\tdriver\tcell\tfanout\twire_um\thpwl_um\tx_um\ty_um\n")
                    for slew, driven, name, net in net_rows(pins, nets, thresholds[0]):
                        listing.write(f"{slew:.3f}\t{driven:.3f}\t{name}\t{net['driver']}\t{net['cell']}\t{net['fanout']}\t"
                                      f"{net['wire']:.1f}\t{net['hpwl']:.1f}\t{net['x']:.1f}\t{net['y']:.1f}\n")
    except (OSError, Unparsed) as error:
        print(f"no result: {error}")
        return 2

    header = ["level", "mode", "corner", *[f">{limit:g}ns" for limit in thresholds],
              f"drivers>{thresholds[-1]:g}", "worst_pin", "worst_ns"]
    widths = [13, 5, 4, 8, 8, 8, 11]
    with open(arguments.table, "w") as table:
        table.write(" ".join(f"{word:<{width}}" for word, width in zip(header, widths)) + " " + " ".join(header[7:]) + "\n")
        for row in rows:
            cells = [str(cell) for cell in row[:7]]
            table.write(" ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)) + f" {row[7]} {row[8]:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
