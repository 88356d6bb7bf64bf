import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict, deque

KINDS = (
    "clock buffers",
    "clock gates",
    "flops clocked in most cycles",
    "gated flops",
    "SRAMs",
    "partitions",
    "other",
)
SHORT_KINDS = {
    "clock buffers": "clkbuf",
    "clock gates": "gates",
    "flops clocked in most cycles": "busy flops",
    "gated flops": "gated flops",
    "SRAMs": "SRAMs",
    "partitions": "partitions",
    "other": "other",
}
ENDPOINT_KINDS = ("clock gates", "flops clocked in most cycles", "gated flops", "SRAMs", "partitions")

# a register counts as clocked in most cycles from this share of its root clock's toggle rate
BUSY_SHARE = 0.5

# allowed gap between the instances' sum and the report's power_mw, in percent
TOLERANCE_PCT = 0.5

# module levels below the level's own module that get a unit of their own
UNIT_DEPTH = 2

# kit wrappers around one clock gate or synchronizer count with the module that holds them
WRAPPER = re.compile(r"u_(\w+_)?gate|u_sync")
GENERATE = re.compile(r"g_\w+(\[\d+\])?")

# cells that the flow placed at the top of the hierarchy, by name
FLOW_UNITS = (
    (re.compile(r"clkbuf_|clkload\d"), "clock tree"),
    (re.compile(r"(hold|rebuffer|split|fanout|load_slew|max_cap|wire)\d+$"), "repair buffers"),
    (re.compile(r"(input|output)\d+$|port_buffer|output_port_buffer"), "port buffers"),
    (re.compile(r"FILLER|TAP|PHY_|fill|tap"), "fill and taps"),
    (re.compile(r"ANTENNA|antenna"), "antenna diodes"),
)
PORT_LOGIC = "logic to ports"
FLOW_ORDER = [unit for _, unit in FLOW_UNITS] + [PORT_LOGIC]

SRAM = re.compile(r"RM_IHPSG13_")

# the report's own split of the power, by the kinds that make up each figure
REPORT_GROUPS = (
    ("clock_power_mw", "clock buffers and gates", ("clock buffers", "clock gates")),
    ("sequential_power_mw", "flops", ("flops clocked in most cycles", "gated flops")),
    ("macro_power_mw", "SRAMs and partitions", ("SRAMs", "partitions")),
    ("combinational_power_mw", "other", ("other",)),
)

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
APPLY_LOOP = "foreach {objects setter} "


class Problems(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def to_float(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if value == value else None


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        raise Problems([f"{what}: cannot read {path} ({error.strerror})"])


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.register_clock = None
        self.latch_enable = None
        self.gate_clock = None
        self.gate_output = None
        self.is_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def clock_pin(self):
        return self.register_clock or self.latch_enable or self.gate_clock

    # input and output of a buffer or inverter
    def buffer_pins(self):
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        if function in (inputs[0], "!" + inputs[0]):
            return inputs[0], outputs[0]
        return None


def read_liberty(path):
    cells = {}
    cell = pin = group = None
    depth = cell_depth = pin_depth = group_depth = 0
    with open_input(path, "Liberty") as file:
        for line in file:
            text = line.strip()
            found = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if found and cell is None:
                cell = cells.setdefault(found[1], Cell(found[1]))
                cell_depth = depth
            elif cell is not None:
                found = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if found and pin is None:
                    pin = found[1]
                    pin_depth = depth
                found = re.match(r"(ff|latch)\s*\(", text)
                if found:
                    group = found[1]
                    group_depth = depth
                found = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if found:
                    key, value = found[1], found[2].strip()
                    if key == "clock_gating_integrated_cell":
                        cell.is_gate = True
                    elif group == "ff" and key == "clocked_on":
                        cell.register_clock = value
                    elif group == "latch" and key == "enable":
                        cell.latch_enable = value
                    elif pin is not None and key == "direction":
                        cell.pins[pin] = value
                    elif pin is not None and key == "function":
                        cell.functions[pin] = value
                    elif pin is not None and key == "clock_gate_clock_pin" and value == "true":
                        cell.gate_clock = pin
                    elif pin is not None and key == "clock_gate_out_pin" and value == "true":
                        cell.gate_output = pin

            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if group is not None and depth <= group_depth:
                group = None
            if cell is not None and depth <= cell_depth:
                cell = None

    if not cells:
        raise Problems([f"Liberty: no cell in {path}"])
    for cell in cells.values():
        if cell.is_gate and (cell.gate_clock is None or cell.gate_output is None):
            raise Problems([f"Liberty: clock gate {cell.name} has no clock or output pin"])
    return cells


def read_report(path, what):
    with open_input(path, what) as file:
        try:
            report = json.load(file)
        except ValueError as error:
            raise Problems([f"{what}: {path} is no JSON ({error})"])
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Problems([f"{what}: {path} has no figures section"])
    power = figures.get("power_mw")
    if not isinstance(power, (int, float)):
        raise Problems([f"{what}: {path} has no figures.power_mw"])
    return report, float(power)


def read_instances(path):
    rows = {}
    problems = []
    with open_input(path, "instances.tsv") as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Problems([f"instances.tsv line 1: columns {header}, not {COLUMNS}"])
        for line_number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            values = [to_float(field) for field in fields[2:]]
            if len(fields) != len(COLUMNS) or not line.endswith("\n") or None in values:
                problems.append(f"instances.tsv line {line_number}: unparsed: {line.rstrip()[:120]}")
                continue
            if fields[0] in rows:
                problems.append(f"instances.tsv line {line_number}: {fields[0]} is listed twice")
                continue
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        problems.append(f"instances.tsv: no instance in {path}")
    if problems:
        raise Problems(problems)
    return rows


# the file closes with the loop that applies the table, which is skipped whole
def read_activity(path):
    rates = {}
    problems = []
    loop = None
    with open_input(path, "activity.tcl") as file:
        for line_number, line in enumerate(file, 1):
            text = line.rstrip("\n")
            if loop is None and text.startswith(APPLY_LOOP):
                loop = 0
            if loop == "closed":
                if text.strip():
                    problems.append(f"activity.tcl line {line_number}: unparsed after the loop: {text[:120]}")
                continue
            if loop is not None:
                loop += text.count("{") - text.count("}")
                if loop <= 0:
                    loop = "closed"
                continue

            found = ACTIVITY.fullmatch(text)
            rate = to_float(found[2]) if found else None
            duty = to_float(found[3]) if found else None
            if rate is None or duty is None:
                problems.append(f"activity.tcl line {line_number}: unparsed: {text[:120]}")
                continue
            rates[unescape(found[1])] = rate
    if loop not in (None, "closed"):
        problems.append("activity.tcl: the closing loop is cut off")
    if not rates:
        problems.append(f"activity.tcl: no activity in {path}")
    if problems:
        raise Problems(problems)
    return rates


def def_statements(lines):
    statement = []
    start = None
    for line_number, line in lines:
        text = line.strip()
        if text.startswith("END "):
            return
        if not statement:
            start = line_number
        statement.append(text)
        if text.endswith(";"):
            yield start, statement
            statement = []


# components and the connections of every net, routing left out
def read_def(path):
    components = {}
    nets = {}
    counts = {}
    problems = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open_input(path, "DEF") as file:
        lines = enumerate(file, 1)
        for _, line in lines:
            header = re.match(r"(COMPONENTS|NETS) (\d+) ;", line.strip())
            if not header:
                continue
            section = header[1]
            counts[section] = int(header[2])
            found = 0
            for start, statement in def_statements(lines):
                found += 1
                if section == "COMPONENTS":
                    tokens = statement[0].split()
                    if len(tokens) < 3 or tokens[0] != "-":
                        problems.append(f"DEF line {start}: unparsed component: {statement[0][:120]}")
                        continue
                    components[unescape(tokens[1])] = tokens[2]
                    continue
                head = " ".join(statement).split(" + ", 1)[0].rstrip(" ;")
                tokens = re.match(r"-\s+(\S+)\s*(.*)", head)
                if not tokens or connection.sub("", tokens[2]).strip():
                    problems.append(f"DEF line {start}: unparsed net: {statement[0][:120]}")
                    continue
                pairs = connection.findall(tokens[2])
                nets[unescape(tokens[1])] = [(unescape(inst), unescape(pin)) for inst, pin in pairs]
            if found != counts[section]:
                problems.append(f"DEF: {section} declares {counts[section]} and holds {found}")

    for section in ("COMPONENTS", "NETS"):
        if section not in counts:
            problems.append(f"DEF: no {section} section in {path}")
    unknown = sorted({inst for pairs in nets.values() for inst, _ in pairs if inst != "PIN" and inst not in components})
    for inst in unknown[:10]:
        problems.append(f"DEF: a net connects {inst}, which is no component")
    if problems:
        raise Problems(problems)
    return components, nets


# owning module with generate indices folded, or the flow's unit for a cell at the top
def unit_of_name(name, level):
    parts = name.split(".")
    if len(parts) == 1:
        for pattern, unit in FLOW_UNITS:
            if pattern.match(name):
                return unit
        return None
    path = []
    modules = 0
    for part in parts[:-1]:
        if WRAPPER.fullmatch(part):
            break
        if not GENERATE.fullmatch(part):
            if modules == UNIT_DEPTH:
                break
            modules += 1
        path.append(part)
    while path and GENERATE.fullmatch(path[-1]):
        path.pop()
    if not path:
        return level
    return re.sub(r"\[\d+\]", "[*]", ".".join(path))


class Design:
    def __init__(self, arguments):
        self.level = arguments.level
        self.clocks = arguments.clock
        self.problems = []
        self.notes = []
        self.blocks = dict(block.split("=", 1) for block in arguments.block)

        problems = []

        def read(reader, *parameters):
            try:
                return reader(*parameters)
            except Problems as error:
                problems.extend(error.args[0])
                return None

        signoff = arguments.signoff
        report = read(read_report, f"{signoff}/report.json", "report.json")
        self.rows = read(read_instances, f"{signoff}/power/instances.tsv")
        self.rates = read(read_activity, f"{signoff}/activity/activity.tcl")
        self.cells = read(read_liberty, arguments.liberty)
        layout = read(read_def, arguments.def_file)
        block_reports = {cell: read(read_report, path, f"{cell} report.json") for cell, path in self.blocks.items()}
        if problems:
            raise Problems(problems)

        self.report, self.report_mw = report
        self.components, self.nets = layout
        self.block_mw = {cell: power for cell, (_, power) in block_reports.items()}

    def fill(self, cell):
        known = self.cells.get(cell)
        return known is not None and not known.pins

    # A fill cell (no signal pin in the Liberty) may be missing from either file, because it
    # has nothing to trace. Every other instance must be in both.
    def match_instances(self):
        listed = {name: row[0] for name, row in self.rows.items()}
        for side, cells, other in (("the DEF", self.components, listed), ("instances.tsv", listed, self.components)):
            names = sorted(name for name in cells if name not in other)
            fill = [name for name in names if self.fill(cells[name])]
            rest = [name for name in names if not self.fill(cells[name])]
            if fill:
                self.notes.append(f"{len(fill)} fill cells are listed in {side} only")
            for name in rest[:10]:
                self.problems.append(f"{name} ({cells[name]}) is listed in {side} only")
            if len(rest) > 10:
                self.problems.append(f"{len(rest)} instances are listed in {side} only")
        for name, cell in listed.items():
            if name in self.components and self.components[name] != cell:
                self.problems.append(f"{name} is a {cell} in instances.tsv and a {self.components[name]} in the DEF")
        unknown = sorted({cell for cell in self.components.values()
                          if cell not in self.cells and not SRAM.match(cell) and cell not in self.blocks})
        for cell in unknown:
            self.problems.append(f"cell {cell} is in no Liberty, no SRAM and no block")

    def connect(self):
        self.pin_net = {}
        self.pins_of = defaultdict(list)
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, pairs in self.nets.items():
            for inst, pin in pairs:
                if inst == "PIN":
                    self.ports[pin] = net
                    continue
                self.pin_net[(inst, pin)] = net
                self.pins_of[inst].append((pin, net))
                cell = self.cells.get(self.components[inst])
                if cell is not None and cell.pins.get(pin) == "output":
                    self.driver[net] = inst
                else:
                    self.loads[net].append((inst, pin))

    # forward from each clock port through buffers, inverters and clock gates
    def trace_clocks(self):
        self.clock_root = {}
        self.clock_buffers = {}
        self.register_root = {}
        ends = Counter()
        for root in self.clocks:
            if root not in self.ports:
                self.problems.append(f"clock port {root} is not in the DEF")
                continue
            if root not in self.rates:
                self.problems.append(f"clock port {root} has no activity")
                continue
            queue = deque([self.ports[root]])
            while queue:
                net = queue.popleft()
                if net in self.clock_root:
                    if self.clock_root[net] != root:
                        self.problems.append(f"net {net} is on both {self.clock_root[net]} and {root}")
                    continue
                self.clock_root[net] = root
                for inst, pin in self.loads[net]:
                    cell = self.cells.get(self.components[inst])
                    following = None
                    if cell is None:
                        ends[f"{self.components[inst]}.{pin}"] += 1
                    elif cell.buffer_pins() and pin == cell.buffer_pins()[0]:
                        following = cell.buffer_pins()[1]
                        self.clock_buffers[inst] = root
                    elif cell.is_gate and pin == cell.gate_clock:
                        following = cell.gate_output
                    elif pin in (cell.register_clock, cell.latch_enable):
                        self.register_root[inst] = root
                    else:
                        ends[f"{cell.name}.{pin}"] += 1
                    if following and (inst, following) in self.pin_net:
                        queue.append(self.pin_net[(inst, following)])
        for load, count in sorted(ends.items()):
            self.notes.append(f"clock nets end at {count} {load} pins")

    def classify(self):
        self.kind = {}
        self.latches = []
        for name, cell_name in self.components.items():
            cell = self.cells.get(cell_name)
            if name in self.clock_buffers:
                kind = "clock buffers"
            elif cell is not None and cell.is_gate:
                kind = "clock gates"
            elif cell is not None and (cell.register_clock or cell.latch_enable):
                kind = "gated flops"
                if cell.latch_enable:
                    self.latches.append(name)
                root = self.register_root.get(name)
                rate = self.rates.get(f"{name}.{cell.clock_pin()}")
                if root is None:
                    self.problems.append(f"register {name} is on no clock network of {', '.join(self.clocks)}")
                elif rate is None:
                    self.problems.append(f"register {name} has no activity on {cell.clock_pin()}")
                elif cell.register_clock and rate >= BUSY_SHARE * self.rates[root]:
                    kind = "flops clocked in most cycles"
            elif SRAM.match(cell_name):
                kind = "SRAMs"
            elif cell_name in self.blocks:
                kind = "partitions"
            else:
                kind = "other"
            self.kind[name] = kind

    # Logic that synthesis left without a hierarchical name goes with the nearest
    # register, gate, SRAM or block that it feeds, and failing that with the nearest
    # one that feeds it. What neither reaches only joins ports.
    def assign_units(self):
        self.unit = {}
        endpoints = []
        for name in sorted(self.components):
            unit = unit_of_name(name, self.level)
            kind = self.kind[name]
            if unit is None and kind == "clock buffers":
                unit = "clock tree"
            elif unit is None and kind == "partitions":
                unit = name
            elif unit is None and kind != "other":
                unit = self.level
            self.unit[name] = unit
            if kind in ENDPOINT_KINDS:
                endpoints.append(name)

        def logic(inst):
            return inst is not None and self.kind[inst] == "other"

        # backward from the endpoints' inputs
        queue = deque()
        for name in endpoints:
            cell = self.cells.get(self.components[name])
            clock = cell.clock_pin() if cell else None
            for pin, net in sorted(self.pins_of[name]):
                if pin != clock and self.driver.get(net) != name:
                    queue.append((net, self.unit[name]))
        seen = set()
        while queue:
            net, unit = queue.popleft()
            inst = self.driver.get(net)
            if net in seen or not logic(inst):
                continue
            seen.add(net)
            if self.unit[inst] is None:
                self.unit[inst] = unit
            cell = self.cells[self.components[inst]]
            for pin, pin_net in sorted(self.pins_of[inst]):
                if cell.pins.get(pin) == "input":
                    queue.append((pin_net, unit))

        # forward from the endpoints' outputs
        queue = deque()
        for name in endpoints:
            for pin, net in sorted(self.pins_of[name]):
                if self.driver.get(net) == name:
                    queue.append((net, self.unit[name]))
        seen = set()
        while queue:
            net, unit = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads[net]:
                if not logic(inst):
                    continue
                if self.unit[inst] is None:
                    self.unit[inst] = unit
                for output in self.cells[self.components[inst]].outputs():
                    if (inst, output) in self.pin_net:
                        queue.append((self.pin_net[(inst, output)], unit))

        for name, unit in self.unit.items():
            if unit is None:
                self.unit[name] = PORT_LOGIC

    # The top's report counts each hardened block with the power_mw of the block's own
    # report, so that report must be the one that the top's sign-off read.
    def check_blocks(self):
        inputs = self.report.get("inputs", {})
        for cell, path in self.blocks.items():
            if cell not in self.components.values():
                self.problems.append(f"no instance of the block {cell} in the DEF")
            with open(path, "rb") as file:
                digest = hashlib.sha256(file.read()).hexdigest()
            read = [key for key in inputs if key.endswith(f"/{cell}/report.json")]
            if not read:
                self.problems.append(f"report.json lists no {cell} report among its inputs")
            elif all(inputs[key] != digest for key in read):
                self.problems.append(f"{path} is not the {cell} report that this level's sign-off read")

    def power_mw(self, name):
        cell = self.components[name]
        if cell in self.blocks:
            return self.block_mw[cell]
        return self.rows[name][1] * 1e3 if name in self.rows else 0.0

    def add_up(self):
        self.by_unit = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
        self.buffer_cells = defaultdict(lambda: [0, 0.0])
        for name in self.components:
            power = self.power_mw(name)
            entry = self.by_unit[self.unit[name]][self.kind[name]]
            entry[0] += 1
            entry[1] += power
            if name in self.clock_buffers:
                entry = self.buffer_cells[(self.clock_buffers[name], self.components[name])]
                entry[0] += 1
                entry[1] += power
        self.total_mw = sum(self.power_mw(name) for name in self.components)
        self.total_mw += sum(total * 1e3 for name, (_, total) in self.rows.items() if name not in self.components)

        self.units = [self.level] if self.level in self.by_unit else []
        flow = [unit for unit in FLOW_ORDER if unit in self.by_unit]
        self.units += sorted(set(self.by_unit) - set(self.units) - set(flow)) + flow
        self.kinds = [kind for kind in KINDS if any(kind in self.by_unit[unit] for unit in self.units)]


def list_table(title, header, rows, widths):
    lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", f"   :widths: {widths}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines + [""]


def write_tables(design, out, sources):
    with open(f"{out}/breakdown.tsv", "w") as file:
        file.write("unit\tkind\tinstances\tmW\n")
        for unit in design.units:
            for kind in design.kinds:
                if kind in design.by_unit[unit]:
                    count, power = design.by_unit[unit][kind]
                    file.write(f"{unit}\t{kind}\t{count}\t{power:.4f}\n")

    def column_total(kind, field):
        return sum(design.by_unit[unit][kind][field] for unit in design.units if kind in design.by_unit[unit])

    power_rows = []
    count_rows = []
    for unit in design.units:
        entries = design.by_unit[unit]
        power_rows.append([f"``{unit}``"]
                          + [f"{entries[kind][1]:.3f}" if kind in entries else "" for kind in design.kinds]
                          + [f"{sum(entry[1] for entry in entries.values()):.3f}"])
        count_rows.append([f"``{unit}``"]
                          + [str(entries[kind][0]) if kind in entries else "" for kind in design.kinds]
                          + [str(sum(entry[0] for entry in entries.values()))])
    power_rows.append(["total"] + [f"{column_total(kind, 1):.3f}" for kind in design.kinds]
                      + [f"{design.total_mw:.3f}"])
    count_rows.append(["total"] + [str(column_total(kind, 0)) for kind in design.kinds]
                      + [str(sum(column_total(kind, 0) for kind in design.kinds))])
    header = ["Unit"] + [kind if kind == "SRAMs" else kind.capitalize() for kind in design.kinds] + ["Total"]
    widths = " ".join(["30"] + ["10"] * (len(design.kinds) + 1))

    buffer_rows = [[f"``{root}``", f"``{cell}``", str(count), f"{power:.3f}"]
                   for (root, cell), (count, power) in sorted(design.buffer_cells.items())]
    buffer_rows.append(["total", "", str(sum(entry[0] for entry in design.buffer_cells.values())),
                        f"{sum(entry[1] for entry in design.buffer_cells.values()):.3f}"])

    title = f"Power of {design.level} by unit and kind"
    lines = [f".. generated by scripts/power_breakdown/power_breakdown.py (make power-breakdown) from "
             f"{', '.join(sources)}", "", title, "=" * len(title), ""]
    lines += list_table("Power (mW)", header, power_rows, widths)
    lines += list_table("Instances", header, count_rows, widths)
    lines += list_table("Clock buffers by cell", ["Clock", "Cell", "Buffers", "mW"], buffer_rows, "20 40 20 20")
    with open(f"{out}/breakdown.rst", "w") as file:
        file.write("\n".join(lines))


def print_tables(design):
    width = max(len(unit) for unit in design.units) + 2
    print(f"{'unit':{width}}" + "".join(f"{SHORT_KINDS[kind]:>17}" for kind in design.kinds) + f"{'mW':>10}")
    for unit in design.units:
        entries = design.by_unit[unit]
        cells = [f"{entries[kind][0]:>6} {entries[kind][1]:8.3f}" if kind in entries else "" for kind in design.kinds]
        print(f"{unit:{width}}" + "".join(f"{cell:>17}" for cell in cells)
              + f"{sum(entry[1] for entry in entries.values()):10.3f}")
    print()
    print(f"{'clock':10} {'clock buffer':20} {'count':>6} {'mW':>8}")
    for (root, cell), (count, power) in sorted(design.buffer_cells.items()):
        print(f"{root:10} {cell:20} {count:6} {power:8.3f}")
    print()
    figures = design.report.get("figures", {})
    for figure, label, kinds in REPORT_GROUPS:
        entries = [design.by_unit[unit][kind] for unit in design.units for kind in kinds
                   if kind in design.by_unit[unit]]
        reported = figures.get(figure)
        reported = f"{reported:.3f}" if isinstance(reported, (int, float)) else "none"
        print(f"{label:24} {sum(entry[1] for entry in entries):8.3f} mW, report {figure} {reported}")
    print()
    if design.latches:
        print(f"latches ({len(design.latches)}): {', '.join(sorted(design.latches))}")
    else:
        print("latches: none")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--clock", action="append", required=True, help="a clock port, once for each")
    parser.add_argument("--block", action="append", default=[], help="CELL=REPORT of a hardened block")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    label = f"power breakdown of {arguments.level}"
    try:
        design = Design(arguments)
    except Problems as error:
        for problem in error.args[0][:20]:
            print(f"FAIL {problem}")
        print(f"result FAIL {label}: {error.args[0][0]}")
        return 1

    design.match_instances()
    design.connect()
    design.trace_clocks()
    design.classify()
    design.assign_units()
    design.check_blocks()
    design.add_up()

    os.makedirs(arguments.out, exist_ok=True)
    sources = [f"{arguments.signoff}/power/instances.tsv", f"{arguments.signoff}/activity/activity.tcl",
               f"{arguments.signoff}/report.json", arguments.def_file]
    write_tables(design, arguments.out, sources)
    print_tables(design)
    for note in design.notes:
        print(f"note: {note}")

    gap_pct = 100.0 * (design.total_mw - design.report_mw) / design.report_mw if design.report_mw else float("inf")
    if abs(gap_pct) > TOLERANCE_PCT:
        design.problems.append(f"the instances add up to {design.total_mw:.3f} mW, "
                               f"{gap_pct:+.2f} % from the report's {design.report_mw:.3f} mW")
    for problem in design.problems[:20]:
        print(f"FAIL {problem}")
    if design.problems:
        print(f"result FAIL {label}: {design.problems[0]}")
        return 1
    print(f"result PASS {label}: {design.total_mw:.3f} mW in {len(design.components)} instances, "
          f"report {design.report_mw:.3f} mW ({gap_pct:+.3f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
