import argparse
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys

COMMON = "rtl/common"
KITS = ("ihp", "sky130")
LEVELS = ("partition", "top", "flat")


class Unreadable(Exception):
    pass


def digest(path):
    try:
        with open(path, "rb") as source:
            return hashlib.sha256(source.read()).hexdigest()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_lines(path):
    try:
        with open(path) as source:
            return [line.rstrip("\n") for line in source]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# inputs by key, where the self-test can put a derived copy in place of one
class Inputs:
    def __init__(self, work, replacements):
        self.work = work
        self.replacements = dict(replacements)
        self.builds = []
        for word in os.environ.get("TREES_BUILDS", "").split():
            fields = word.split(":")
            if len(fields) != 4 or fields[0] not in KITS or fields[1] not in LEVELS:
                raise Unreadable(f"a build is kit:level:folder:stamp, not {word}")
            self.builds.append(dict(zip(("kit", "level", "folder", "stamp"), fields)))
        if not self.builds:
            raise Unreadable("no builds in TREES_BUILDS")
        self.by_level = {(build["kit"], build["level"]): build for build in self.builds}

    def path(self, key):
        return self.replacements.get(key) or self.locate(key)

    def sources_key(self, build):
        return f"{build['kit']}_{build['level']}.sources"

    def registers_key(self, build):
        return f"{build['kit']}_{build['level']}.registers"

    # a build without a run record is listed as make hands its files to synthesis
    def locate(self, key):
        for build in self.builds:
            if key == self.registers_key(build):
                return os.path.join(build["folder"], "registers.tsv")
            if key == self.sources_key(build):
                if not build["stamp"]:
                    return os.path.join(build["folder"], "sources.txt")
                listed = os.path.join(self.work, "lists", f"{build['kit']}_{build['level']}.txt")
                os.makedirs(os.path.dirname(listed), exist_ok=True)
                with open(listed, "w") as out:
                    out.write("".join(f"{name}\n" for name in os.environ.get(f"TREES_FILES_{build['kit']}", "").split()))
                return listed
        if os.path.isfile(key):
            return key
        raise Unreadable(f"no input {key}")


class Report:
    def __init__(self):
        self.failed = []

    def step(self, name, faults, summary):
        for fault in faults:
            print(f"FAIL {name}: {fault}")
        if faults:
            self.failed.append(name)
        else:
            print(f"pass {name}: {summary}")


# files that one synthesis read, in order, with their sums, and how that is known
def consumed_files(inputs, build):
    listed = inputs.path(inputs.sources_key(build))
    netlist = os.path.join(build["folder"], "synth.v")
    if not os.path.isfile(netlist):
        raise Unreadable(f"no netlist {netlist}")
    if not build["stamp"]:
        files = []
        for line in read_lines(listed):
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if not match:
                raise Unreadable(f"unparsed line in {listed}: {line}")
            files.append((match.group(2), match.group(1)))
        return files, "run record", []

    # the stamp is the sum of the files as make joined them for synthesis, written before the netlist
    names = [line for line in read_lines(listed) if line.strip()]
    joined = hashlib.sha256()
    for name in names:
        with open(inputs.path(name), "rb") as source:
            joined.update(source.read())
    stamp = read_lines(build["stamp"])
    faults = []
    if not stamp or stamp[0].split()[0] != joined.hexdigest():
        faults.append(f"{build['kit']} {build['level']}: the {len(names)} files listed do not give the sum in {build['stamp']}")
    elif os.path.getmtime(build["stamp"]) > os.path.getmtime(netlist):
        faults.append(f"{build['kit']} {build['level']}: {build['stamp']} is newer than {netlist}")
    return [(name, digest(inputs.path(name))) for name in names], "stamp", faults


def folder_files(folder):
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)))


def port_table(inputs, ports_command, work, tag, files):
    out = os.path.join(work, f"ports_{tag}.json")
    command = ports_command.split() + ["-o", out] + [inputs.path(name) for name in files]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0 or not os.path.isfile(out):
        raise Unreadable(f"the port listing of {tag} ended with {run.returncode}: {run.stdout.strip()[-400:]}")
    with open(out) as source:
        modules = json.load(source)["modules"]
    return {module: [(port, fields["direction"], len(fields["bits"])) for port, fields in body["ports"].items()]
            for module, body in modules.items()}


def parameters(text, module):
    match = re.search(r"\bmodule\s+" + module + r"\s*#\s*\((.*?)\)\s*\(", text, re.S)
    if not match:
        return []
    return [" ".join(found.split()) for found in re.findall(r"parameter\s+([^=,]*?)\s*=", match.group(1))]


def instance_names(text, modules):
    names = set()
    for match in re.finditer(r"\b(" + "|".join(modules) + r")\b\s*", text):
        place = match.end()
        if text.startswith("#", place):
            place = text.index("(", place)
            depth = 0
            while True:
                depth += {"(": 1, ")": -1}.get(text[place], 0)
                place += 1
                if depth == 0:
                    break
        found = re.match(r"\s*(\w+)\s*(\[[^\]]*\]\s*)?\(", text[place:])
        if found:
            names.add(found.group(1))
    return names


def registers(inputs, build):
    path = inputs.path(inputs.registers_key(build))
    names = set()
    for line in read_lines(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 2:
            raise Unreadable(f"unparsed line in {path}: {line}")
        names.add(fields[0])
    if not names:
        raise Unreadable(f"no registers in {path}")
    return names


def components(name):
    return re.split(r"\.(?![^\[]*\])", name)


def inside(name, instances):
    return any(re.sub(r"\[.*\]$", "", part) in instances for part in components(name)[:-1])


def difference(first, second, limit=3):
    only_first = sorted(first - second)
    only_second = sorted(second - first)
    text = []
    if only_first:
        text.append(f"{len(only_first)} only in the first, such as {', '.join(only_first[:limit])}")
    if only_second:
        text.append(f"{len(only_second)} only in the second, such as {', '.join(only_second[:limit])}")
    return "; ".join(text)


def check(inputs, ports_command, work):
    report = Report()

    # files each build read
    consumed = {}
    faults = []
    for build in inputs.builds:
        files, origin, found = consumed_files(inputs, build)
        faults += found
        consumed[(build["kit"], build["level"])] = files
        print(f"read {build['kit']} {build['level']}: {len(files)} files by its {origin}, {build['folder']}")
    report.step("consumed", faults, f"{len(inputs.builds)} builds, each list confirmed by a run record or a stamp")

    # every build reads every common file, the same content in each
    common = folder_files(COMMON)
    faults = []
    reference = None
    for (kit, level), files in consumed.items():
        read = {name: total for name, total in files if name.startswith(COMMON + "/")}
        for name in common:
            if name not in read:
                faults.append(f"{kit} {level} did not read {name}")
            elif read[name] != digest(inputs.path(name)):
                faults.append(f"{kit} {level} read another version of {name} than the one in the tree")
        for name in read:
            if name not in common:
                faults.append(f"{kit} {level} read {name}, which is not in the tree")
        if reference is None:
            reference = (kit, level, read)
        elif read != reference[2]:
            faults.append(f"{kit} {level} and {reference[0]} {reference[1]} read different common files")
    report.step("common", faults, f"every build read the same {len(common)} files of {COMMON}")

    # the rest of each list is exactly its own kit's wrappers
    faults = []
    wrappers = {kit: folder_files(f"rtl/{kit}") for kit in KITS}
    for (kit, level), files in consumed.items():
        read = {name: total for name, total in files if not name.startswith(COMMON + "/")}
        if sorted(read) != wrappers[kit]:
            missing = sorted(set(wrappers[kit]) - set(read))
            foreign = sorted(set(read) - set(wrappers[kit]))
            faults.append(f"{kit} {level} read {', '.join(foreign) or 'no other file'} beyond rtl/{kit} "
                          f"and missed {', '.join(missing) or 'none of it'}")
        for name, total in read.items():
            if name in wrappers[kit] and total != digest(inputs.path(name)):
                faults.append(f"{kit} {level} read another version of {name} than the one in the tree")
    names = {kit: [os.path.basename(name) for name in wrappers[kit]] for kit in KITS}
    if names[KITS[0]] != names[KITS[1]]:
        faults.append(f"the wrapper files differ in name: {difference(set(names[KITS[0]]), set(names[KITS[1]]))}")
    report.step("wrappers", faults, ", ".join(f"rtl/{kit} {len(wrappers[kit])} files" for kit in KITS))

    # same modules, ports and parameters in both kits' wrappers, none of them in the common files
    faults = []
    package = [name for name in common if name.endswith("_pkg.sv")]
    tables = {kit: port_table(inputs, ports_command, work, kit, package + wrappers[kit]) for kit in KITS}
    common_modules = set(port_table(inputs, ports_command, work, "common", package + [n for n in common if n not in package]))
    first, second = KITS
    if set(tables[first]) != set(tables[second]):
        faults.append(f"modules differ: {difference(set(tables[first]), set(tables[second]))}")
    texts = {kit: "".join(open(inputs.path(name)).read() for name in wrappers[kit]) for kit in KITS}
    shared = 0
    for module in sorted(set(tables[first]) & set(tables[second])):
        if tables[first][module] != tables[second][module]:
            for one, other in itertools.zip_longest(tables[first][module], tables[second][module]):
                if one != other:
                    faults.append(f"{module}: port {one} on {first} against {other} on {second}")
                    break
        if parameters(texts[first], module) != parameters(texts[second], module):
            faults.append(f"{module}: parameters {parameters(texts[first], module)} on {first} "
                          f"against {parameters(texts[second], module)} on {second}")
        shared += 1
    for module in sorted(common_modules & set(tables[first]) | common_modules & set(tables[second])):
        faults.append(f"{module} is defined both in {COMMON} and as a wrapper")
    alike = [name for name in names[first] if name in names[second]
             and digest(inputs.path(f"rtl/{first}/{name}")) == digest(inputs.path(f"rtl/{second}/{name}"))]
    report.step("ports", faults, f"{shared} wrapper modules with the same ports and parameters on both kits "
                                 f"({', '.join(sorted(tables[first]))}), {len(names[first]) - len(alike)} files with "
                                 f"other bodies and {', '.join(alike) or 'none'} alike")

    # the netlists hold the same registers outside the wrappers, and the flat one those of its levels
    faults = []
    found = {(build["kit"], build["level"]): registers(inputs, build) for build in inputs.builds}
    common_text = "".join(open(inputs.path(name)).read() for name in common)
    instances = instance_names(common_text, sorted(set(tables[first]) | set(tables[second])))
    summary = []
    for level in ("partition", "top"):
        kits = [kit for kit in KITS if (kit, level) in found]
        outside = {kit: {name for name in found[(kit, level)] if not inside(name, instances)} for kit in kits}
        for kit in kits[1:]:
            if outside[kit] != outside[kits[0]]:
                faults.append(f"{level}: registers of {kits[0]} and {kit} differ: {difference(outside[kits[0]], outside[kit])}")
        if kits:
            summary.append(f"{level} {len(outside[kits[0]])}")
    for kit in KITS:
        if (kit, "flat") not in found:
            continue
        if (kit, "top") not in found or (kit, "partition") not in found:
            faults.append(f"{kit} flat has no synthesis of both levels to compare with")
            continue
        flat, top, partition = found[(kit, "flat")], found[(kit, "top")], found[(kit, "partition")]
        copies = {}
        for name in flat - top:
            parts = components(name)
            copies.setdefault(parts[0], set()).add(".".join(parts[1:]))
        for copy, held in sorted(copies.items()):
            if held != partition:
                faults.append(f"{kit} flat: {copy} differs from the partition: {difference(held, partition)}")
        figures = read_lines(os.path.join(inputs.by_level[(kit, "top")]["folder"], "figures.txt"))
        figures = dict(line.split()[:2] for line in figures if line.strip())
        if str(len(copies)) != figures.get("blocks"):
            faults.append(f"{kit} flat holds {len(copies)} copies of the partition where its top has {figures.get('blocks')} black boxes")
        if top - flat:
            faults.append(f"{kit} flat lacks {len(top - flat)} registers of the top, such as {sorted(top - flat)[0]}")
        summary.append(f"{kit} flat {len(flat)} in the top and {len(copies)} partitions")
    report.step("registers", faults, "registers outside the wrappers alike, " + ", ".join(summary))

    if report.failed:
        print(f"result FAIL rtl trees: {', '.join(report.failed)}")
        return 1
    print("result PASS rtl trees: one common tree, wrappers that differ only in their bodies")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[], help="KEY=PATH")
    parser.add_argument("--locate")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    try:
        inputs = Inputs(arguments.work, (word.split("=", 1) for word in arguments.replace))
        if arguments.locate:
            print(inputs.locate(arguments.locate))
            return 0
        ports_command = os.environ.get("TREES_PORTS", "")
        if not ports_command:
            raise Unreadable("no port listing command in TREES_PORTS")
        return check(inputs, ports_command, arguments.work)
    except Unreadable as error:
        print(f"result FAIL rtl trees: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
