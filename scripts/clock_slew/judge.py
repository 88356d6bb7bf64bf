import argparse
import os
import re
import sys

CLASSES = ('buffer', 'gate', 'register', 'sram', 'partition', 'other')
SINKS = ('register', 'sram', 'partition', 'other')
PIN = re.compile(r'^pin (' + '|'.join(CLASSES) + r') ([0-9]+\.[0-9]+) (\S+)$')
NETWORK = re.compile(r'^network buffers ([0-9]+) gates ([0-9]+) sinks ([0-9]+)$')
UNANNOTATED = re.compile(r'^unannotated ([0-9]+)( .*)?$')
END = re.compile(r'^end ([0-9]+)$')


def limit(arguments, pin_class, corner):
    value = arguments.tree
    if pin_class in ('register', 'sram') and corner == 'typ':
        value = min(value, arguments.sink_typ)
    if pin_class == 'partition':
        value = min(value, arguments.partition)
    return value


def instance(pin):
    return pin.rsplit('/', 1)[0]


# pins of one session by class, or the reason why it gave no result
def read_session(folder, flat):
    exit_file = os.path.join(folder, 'exit')
    pins_file = os.path.join(folder, 'pins.txt')
    log = os.path.join(folder, 'session.log')
    if not os.path.isfile(exit_file):
        return None, f'no session ran in {folder}'
    code = open(exit_file).read().strip()
    if code != '0':
        return None, f'session ended with exit {code}, see {log}'
    if not os.path.isfile(pins_file):
        return None, f'session wrote no {pins_file}'

    pins = {name: [] for name in CLASSES}
    network = None
    unannotated = None
    end = None
    with open(pins_file) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip('\n')
            if end is not None:
                return None, f'line {number} after the end line of {pins_file}'
            match = PIN.match(line)
            if match:
                pins[match.group(1)].append((float(match.group(2)), match.group(3)))
                continue
            match = NETWORK.match(line)
            if match:
                network = tuple(int(field) for field in match.groups())
                continue
            match = UNANNOTATED.match(line)
            if match:
                unannotated = (int(match.group(1)), (match.group(2) or '').strip())
                continue
            match = END.match(line)
            if match:
                end = int(match.group(1))
                continue
            return None, f'unparsed line {number} of {pins_file}: {line[:80]}'

    found = sum(len(listed) for listed in pins.values())
    if end is None or unannotated is None:
        return None, f'{pins_file} ends early'
    if end != found:
        return None, f'{pins_file} lists {found} pins where its end line says {end}'
    if found == 0 or not pins['register']:
        return None, 'no register clock pin found'
    if unannotated[0]:
        return None, f'{unannotated[0]} clock nets without parasitics: {unannotated[1]}'
    if not flat:
        if network is None:
            return None, f'{pins_file} has no count of the layout\'s clock network'
        counts = (len({instance(pin) for _, pin in pins['buffer']}),
                  len({instance(pin) for _, pin in pins['gate']}),
                  len({instance(pin) for name in SINKS for _, pin in pins[name]}))
        if counts != network:
            return None, ('clock pins cover buffers, gates and sinks %d, %d and %d, the layout\'s clock nets %d, %d and %d'
                          % (counts + network))
        # a buffer or gate of the tree has its input and its output in it
        for name, cells in (('buffer', network[0]), ('gate', network[1])):
            if len(pins[name]) != 2 * cells:
                return None, f'{len(pins[name])} {name} pins for {cells} cells in the layout\'s clock nets'
    return pins, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--root', required=True)
    parser.add_argument('--levels', nargs='+', required=True)
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--tree', type=float, required=True)
    parser.add_argument('--sink-typ', type=float, required=True)
    parser.add_argument('--partition', type=float, required=True)
    arguments = parser.parse_args()

    print('%-13s %-5s %-6s %-9s %6s %8s %8s %5s  %s' % ('level', 'mode', 'corner', 'class', 'pins', 'worst_ns', 'limit_ns', 'over', 'worst_pin'))
    faults = []
    over_total = 0
    sessions = {}
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in arguments.corners:
                folder = os.path.join(arguments.root, f'{level}_{mode}_{corner}')
                pins, fault = read_session(folder, level == 'flat')
                if fault:
                    print('%-13s %-5s %-6s no result: %s' % (level, mode, corner, fault))
                    faults.append(f'{level} {mode} {corner}')
                    continue
                sessions[level, mode, corner] = pins
                for name in CLASSES:
                    if not pins[name]:
                        continue
                    value = limit(arguments, name, corner)
                    worst, pin = max(pins[name])
                    over = sum(1 for slew, _ in pins[name] if slew > value)
                    over_total += over
                    print('%-13s %-5s %-6s %-9s %6d %8.4f %8.3f %5d  %s' % (level, mode, corner, name, len(pins[name]), worst, value, over, pin))

    # the flat design holds the top's clock pins and each copy's once
    for mode in arguments.modes:
        for corner in arguments.corners:
            keys = [(level, mode, corner) for level in ('flat', 'shg_top', 'shg_partition')]
            if not all(key in sessions for key in keys):
                continue
            flat, top, partition = (sessions[key] for key in keys)
            copies = len(top['partition'])
            for name in ('buffer', 'gate', 'register', 'sram'):
                expected = len(top[name]) + copies * len(partition[name])
                if len(flat[name]) != expected:
                    print(f'flat {mode} {corner}: {len(flat[name])} {name} pins where the levels give {expected}')
                    faults.append(f'flat {mode} {corner} {name}')
            if len(flat['partition']) != copies:
                print(f'flat {mode} {corner}: {len(flat["partition"])} partition entry pins for {copies} copies')
                faults.append(f'flat {mode} {corner} partition')

    print(f'pins over their limit: {over_total}')
    if faults:
        return 2
    return 1 if over_total else 0


if __name__ == '__main__':
    sys.exit(main())
