#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

PASS_CELLS = {
    "buf": ("A", "X", False),
    "dlygate4sd1": ("A", "X", False),
    "dlygate4sd2": ("A", "X", False),
    "dlygate4sd3": ("A", "X", False),
    "inv": ("A", "Y", True),
}


def cell_family(master):
    match = re.fullmatch(r"sg13g2_(\w+?)_\d+", master)
    return match.group(1) if match else ""


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


# pin directions of the kit's cell models
def read_cell_directions(paths):
    directions = {}
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    directions[module] = {}
                    continue
                found = re.match(r"\s*(input|output|inout)\b([^;]*);", line)
                if found and module:
                    for name in found.group(2).replace("wire", "").split(","):
                        name = name.strip().split()[-1] if name.strip() else ""
                        if name:
                            directions[module][name] = found.group(1)
    return directions


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.spans = {}

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second


def bare(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    module = None
    statement = []
    start = 0
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not statement:
            start = match.start()
        if token == "endmodule":
            module = None
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        if statement[0] == "module":
            module = Module(bare(statement[1]))
            modules[module.name] = module
        elif module is not None:
            parse_statement(module, statement, start, match.end())
        statement = []
    return modules, text


# a name, a bit or a concatenation, most significant first
def parse_nets(tokens):
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            nets.append(token)
            index += 1
            continue
        name = bare(token)
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            name = f"{name}[{tokens[index + 2]}]"
            index += 4
        else:
            index += 1
        nets.append(name)
    return nets


def parse_statement(module, tokens, start, end):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        width = 1
        names = tokens[1:-1]
        if names and names[0] == "[":
            width = int(names[1]) - int(names[3]) + 1
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            if keyword != "wire":
                module.ports[bare(name)] = keyword
                module.widths[bare(name)] = width
        return
    if keyword == "assign":
        equal = tokens.index("=")
        left = parse_nets(tokens[1:equal])
        right = parse_nets(tokens[equal + 1:-1])
        for first, second in zip(left, right):
            if "'" not in second:
                module.join(first, second)
        return

    # an instance: master, name, then .PIN(expression) pairs
    master = bare(tokens[0])
    name = bare(tokens[1])
    pins = {}
    index = 3
    while index < len(tokens):
        if tokens[index] == ".":
            pin = bare(tokens[index + 1])
            depth = 0
            expression = []
            cursor = index + 2
            while True:
                token = tokens[cursor]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        cursor += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
                cursor += 1
            pins[pin] = parse_nets(expression)
            index = cursor + 1
        else:
            index += 1
    module.instances[name] = (master, pins)
    module.spans[name] = (start, end)


class Tracer:
    def __init__(self, module, directions, children):
        self.module = module
        self.children = children
        self.sinks = {}
        for name, (master, pins) in module.instances.items():
            ports = directions.get(master, {})
            for pin, nets in pins.items():
                if master in children:
                    bus = children[master]["widths"].get(pin, 1) > 1
                    for offset, net in enumerate(nets):
                        key = f"{pin}[{len(nets) - 1 - offset}]" if bus else pin
                        self.add(name, key, net, children[master]["ports"].get(pin))
                elif len(nets) == 1:
                    self.add(name, pin, nets[0], ports.get(pin))

    def add(self, instance, pin, net, direction):
        if "'" not in net and direction == "input":
            self.sinks.setdefault(self.module.find(net), []).append((instance, pin))

    def pin_net(self, instance, pin):
        master, pins = self.module.instances[instance]
        if pin in pins:
            return self.module.find(pins[pin][0])
        bus, bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin).groups()
        nets = pins[bus]
        return self.module.find(nets[len(nets) - 1 - int(bit)])

    # flops, partition inputs and the scan output that a net reaches through buffers
    def next_elements(self, net, chain):
        found = []
        seen = set()
        stack = [(self.module.find(net), False)]
        target = self.module.find(f"scan_out[{chain}]")
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == target:
                found.append(("port", f"scan_out[{chain}]", inverted))
            for instance, pin in self.sinks.get(current, []):
                master = self.module.instances[instance][0]
                family = cell_family(master)
                if is_scan_flop(master) and pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif master in self.children and pin.startswith("scan_in["):
                    found.append(("child", (instance, pin), inverted))
                elif family in PASS_CELLS and pin == PASS_CELLS[family][0]:
                    output = PASS_CELLS[family][1]
                    stack.append((self.pin_net(instance, output), inverted ^ PASS_CELLS[family][2]))
        return found

    def trace(self, chain):
        elements = []
        length = 0
        inverted = False
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            found = self.next_elements(net, chain)
            if len(found) != 1:
                where = elements[-1][1] if elements else f"scan_in[{chain}]"
                reason = "reaches nothing" if not found else f"forks to {len(found)} places"
                return elements, length, f"the chain {reason} after {where}", inverted
            kind, what, flip = found[0]
            inverted ^= flip
            if kind == "port":
                return elements, length, None, inverted
            if what in visited:
                return elements, length, f"the chain runs into a loop at {what}", inverted
            visited.add(what)
            elements.append((kind, what, inverted))
            if kind == "flop":
                length += 1
                net = self.pin_net(what, "Q")
            else:
                instance, pin = what
                master = self.module.instances[instance][0]
                bit = int(re.search(r"\[(\d+)\]", pin).group(1))
                child_length, child_inverted = self.children[master]["lengths"][bit]
                length += child_length
                inverted ^= child_inverted
                net = self.pin_net(instance, f"scan_out[{bit}]")


def read_lengths(path):
    lengths = {}
    inverted = set()
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\+(length|invert)(\d+)=(\d+)", line.strip())
            if found and found.group(1) == "length":
                lengths[int(found.group(2))] = int(found.group(3))
            elif found:
                inverted.add(int(found.group(2)))
    return [(lengths[index], index in inverted) for index in sorted(lengths)]


def read_flow_report(path):
    lengths = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                found = re.match(r"chain (\d+) length (\d+)", line)
                if found:
                    lengths[int(found.group(1))] = int(found.group(2))
    return lengths


def load(arguments):
    directions = read_cell_directions(arguments.cells)
    modules, text = read_netlist(arguments.netlist)
    if arguments.module not in modules:
        sys.exit(f"no module {arguments.module} in {arguments.netlist}")
    children = {}
    for child in arguments.child or []:
        name, files = child.split("=", 1)
        netlist, lengths = files.split(",")
        child_modules, _ = read_netlist(netlist)
        children[name] = {
            "ports": child_modules[name].ports,
            "widths": child_modules[name].widths,
            "lengths": read_lengths(lengths),
        }
    module = modules[arguments.module]
    return module, Tracer(module, directions, children), text


def command_trace(arguments):
    module, tracer, _ = load(arguments)
    expected = {}
    for report in arguments.report or []:
        expected.update(read_flow_report(report))
    flops = {name for name, (master, _) in module.instances.items() if is_scan_flop(master)}
    on_chain = set()
    failures = 0
    lines = []
    for chain in range(arguments.chains):
        elements, length, problem, inverted = tracer.trace(chain)
        on_chain.update(what for kind, what, _ in elements if kind == "flop")
        if not problem and chain in expected and expected[chain] != length:
            problem = f"{length} flops, the layout's chain report gives {expected[chain]}"
        if problem:
            print(f"FAIL trace of chain {chain}: {problem}")
            failures += 1
            length = expected.get(chain, length)
        elif inverted:
            print(f"note: chain {chain} inverts its data")
            lines.append(f"+invert{chain}=1")
        lines.append(f"+length{chain}={max(length, 1)}")

    left = sorted(flops - on_chain)
    if left:
        print(f"FAIL trace: {len(left)} scan flops of {module.name} on no chain, for example {left[0]}")
        failures += 1
    compared = len([chain for chain in range(arguments.chains) if chain in expected])
    print(f"{'FAIL' if failures else 'pass'} trace of {arguments.chains} chains of {module.name}: "
          f"{len(on_chain)} of its {len(flops)} scan flops on a chain, {compared} lengths compared with the layout's report")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def command_break(arguments):
    module, tracer, text = load(arguments)
    case = {}
    with open(arguments.case) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                case[words[0]] = words[1:]
    chain = int(case["chain"][0])
    elements, _, problem, _ = tracer.trace(chain)
    if problem:
        sys.exit(f"chain {chain} of the source netlist is already broken: {problem}")
    flops = [what for kind, what, _ in elements if kind == "flop"]

    def scd_connection(instance):
        start, end = module.spans[instance]
        statement = text[start:end]
        found = re.search(r"\.SCD\(([^()]*)\)", statement)
        return start + found.start(1), start + found.end(1), found.group(1)

    edits = []
    if "swap" in case:
        first, second = (flops[int(position)] for position in case["swap"])
        first_start, first_end, first_net = scd_connection(first)
        second_start, second_end, second_net = scd_connection(second)
        edits = [(first_start, first_end, second_net), (second_start, second_end, first_net)]
        print(f"swapped the scan inputs of {first} and {second} in chain {chain}")
    elif "cut" in case:
        victim = flops[int(case["cut"][0])]
        start, end, _ = scd_connection(victim)
        edits = [(start, end, "1'b0")]
        print(f"cut chain {chain} at the scan input of {victim}")
    else:
        sys.exit(f"{arguments.case}: neither swap nor cut")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["trace", "break"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--child", action="append", help="MODULE=NETLIST,LENGTHS")
    parser.add_argument("--chains", type=int, default=0)
    parser.add_argument("--report", action="append")
    parser.add_argument("--case")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_break(arguments)


if __name__ == "__main__":
    sys.exit(main())
