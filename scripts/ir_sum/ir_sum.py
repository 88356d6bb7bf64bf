import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")

# the figure and the per-net text are rounded differently
ROUNDING = 0.001


class Missing(Exception):
    pass


# worst drop of each rail in one level's sign-off report, in percent of the supply
def level_drops(level, path):
    try:
        report = json.load(open(path))
    except OSError as error:
        raise Missing(f"{level}: no report {path} ({error.strerror})")
    except ValueError as error:
        raise Missing(f"{level}: {path} is no JSON ({error})")

    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        raise Missing(f"{level}: {path} has no ir check")
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise Missing(f"{level}: {path} lacks the figure ir_drop_pct")

    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        found = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if name.startswith("drop/") and found:
            drops[name[5:]] = float(found[1])

    # the figure is the worst of all nets, so a figure above every net's drop is
    # counted against both rails
    notes = []
    worst_net = max(drops.values(), default=None)
    for rail in RAILS:
        if rail not in drops:
            notes.append(f"no drop/{rail} item, the figure stands for it")
            drops[rail] = figure
    if worst_net is not None and figure > worst_net + ROUNDING:
        notes.append(f"figure {figure:.4f} % above every net's drop, counted for both rails")
        for rail in RAILS:
            drops[rail] = figure
    return drops, notes


# a case raises or removes the figure in a copy of one level's report, or removes the report
def derive(source, case, out):
    settings = dict(line.split(None, 1) for line in open(case) if line.strip() and not line.startswith("#"))
    figure = settings.get("figure", "").strip()
    if settings.get("report", "").strip() == "none":
        print(f"{out}: no report")
        return
    report = json.load(open(source))
    places = [report.get("figures", {}), report["checks"]["ir"]["figures"]]
    for place in places:
        if figure == "none":
            place.pop("ir_drop_pct", None)
        elif isinstance(place.get("ir_drop_pct"), dict):
            place["ir_drop_pct"]["value"] = float(figure)
        else:
            place["ir_drop_pct"] = float(figure)
    json.dump(report, open(out, "w"), indent=1)
    print(f"{out}: figure {figure}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--partition", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--limit", type=float, required=True)
    bad = commands.add_parser("derive")
    bad.add_argument("--report", required=True)
    bad.add_argument("--case", required=True)
    bad.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "derive":
        derive(arguments.report, arguments.case, arguments.out)
        return 0

    levels = {}
    problems = []
    for level, path in (("partition", arguments.partition), ("top", arguments.top)):
        try:
            levels[level] = level_drops(level, path)
        except Missing as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            print(problem)
        print("result FAIL IR drop over both levels: " + "; ".join(problems))
        return 1

    print(f"{'rail':6} {'partition %':>12} {'top %':>10} {'sum %':>10} {'limit %':>10}")
    over = []
    for rail in RAILS:
        partition = levels["partition"][0][rail]
        top = levels["top"][0][rail]
        total = partition + top
        print(f"{rail:6} {partition:12.4f} {top:10.4f} {total:10.4f} {arguments.limit:10.2f}")
        if total > arguments.limit:
            over.append(f"{rail} {total:.4f} %")
    for level, (_, notes) in levels.items():
        for note in notes:
            print(f"note: {level}: {note}")

    if over:
        print(f"result FAIL IR drop over both levels: {', '.join(over)} over {arguments.limit:g} %")
        return 1
    worst = max(levels["partition"][0][rail] + levels["top"][0][rail] for rail in RAILS)
    print(f"result PASS IR drop over both levels: worst rail {worst:.4f} % of {arguments.limit:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
