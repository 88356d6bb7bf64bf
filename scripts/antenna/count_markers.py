import argparse
import sys

# binds the polygons of the markers
import klayout.db  # noqa: F401
import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
         + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])

# cumulative ratio that the deck attaches to the markers of each metal's rule
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def carried_ratio(database, item, name):
    for value in item.each_value():
        if value.tag_id and value.is_float() and database.tag_name(value.tag_id) == name:
            return value.float()
    return None


def marker_place(item):
    for value in item.each_value():
        if value.is_polygon():
            box = value.polygon().bbox()
            return f"({box.left:.3f}, {box.bottom:.3f})"
    return "(no shape)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerated-ratio", type=float,
                        help="Ant.b markers whose cumulative ratio is at most this stand")
    arguments = parser.parse_args()
    label = arguments.label

    database = rdb.ReportDatabase()
    try:
        database.load(arguments.report)
    except RuntimeError as error:
        print(f"{arguments.report}: {error}")
        print(f"result FAIL {label}: the report could not be read")
        return 2
    if database.top_cell_name != arguments.top:
        print(f"result FAIL {label}: the report is of cell {database.top_cell_name!r}, not {arguments.top}")
        return 2

    categories = {category.name(): category for category in database.each_category()}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        print(f"result FAIL {label}: the report lacks {len(missing)} of the {len(RULES)} rules ({', '.join(missing[:6])})")
        return 2

    # markers by rule family, and the Ant.b markers that the tolerance lets stand
    families = {}
    faults = []
    for name, category in categories.items():
        family = name.split("_")[0]
        row = families.setdefault(family, {"rules": 0, "markers": 0, "tolerated": 0, "worst": None})
        row["rules"] += 1
        layer = name.split("_", 1)[1] if "_" in name else ""
        for item in database.each_item_per_category(category.rdb_id()):
            row["markers"] += 1
            ratio = carried_ratio(database, item, CUMULATIVE[layer]) if layer in CUMULATIVE else None
            if ratio is not None:
                row["worst"] = ratio if row["worst"] is None else max(row["worst"], ratio)
            if (family == "Ant.b" and arguments.tolerated_ratio is not None and ratio is not None
                    and ratio <= arguments.tolerated_ratio):
                row["tolerated"] += 1
                continue
            shown = "no ratio carried" if ratio is None else f"ratio {ratio:.1f}"
            faults.append((name, shown, marker_place(item)))

    print(f"{'rule':8} {'rules':>6} {'markers':>8} {'tolerated':>10} {'worst ratio':>12}")
    for family in sorted(families):
        row = families[family]
        worst = "-" if row["worst"] is None else f"{row['worst']:.1f}"
        print(f"{family:8} {row['rules']:6} {row['markers']:8} {row['tolerated']:10} {worst:>12}")
    for name, shown, place in faults[:20]:
        print(f"    {name}: {shown} at {place}")
    if len(faults) > 20:
        print(f"    and {len(faults) - 20} more")

    tolerated = sum(row["tolerated"] for row in families.values())
    if faults:
        counts = {}
        for name, _, _ in faults:
            counts[name] = counts.get(name, 0) + 1
        listed = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        print(f"result FAIL {label}: {len(faults)} markers ({listed})")
        return 1
    if tolerated:
        print(f"result PASS {label}: no marker over the limits of {len(categories)} rules, "
              f"{tolerated} Ant.b markers at a ratio of {arguments.tolerated_ratio:g} or less")
    else:
        print(f"result PASS {label}: no marker in {len(categories)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
