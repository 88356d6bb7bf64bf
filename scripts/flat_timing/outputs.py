import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# one level's sign-off outputs, and the layout files its report names against the build's
def judge(level, folder, finals, corners, digests):
    faults = []
    report_path = os.path.join(folder, 'report.json')
    if not os.path.isfile(report_path):
        return [f'{level}: no sign-off report {report_path}']
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return [f'{level}: unreadable sign-off report {report_path} ({error})']

    outputs = [os.path.join('layout', 'final.v')] + [os.path.join('parasitics', corner + '.spef') for corner in corners]
    for output in outputs:
        path = os.path.join(folder, output)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f'{level}: missing {path}')

    # every DEF and GDS of a level's final stage that the run read, and the LEF view
    # of a level below, which a run of the layout groups reads in place of its GDS
    compared = []
    for name, listed in report.get('inputs', {}).items():
        parts = name.split('/')
        owner = next((other for other in finals if parts[-1] in (other + '.def', other + '.gds', other + '.lef')), None)
        if owner is None or parts[-2:-1] != (['views'] if parts[-1].endswith('.lef') else ['final']):
            continue
        current = os.path.join(finals[owner], parts[-1])
        if parts[-1].endswith('.lef'):
            current = os.path.join(os.path.dirname(os.path.normpath(finals[owner])), 'views', parts[-1])
        if not os.path.isfile(current):
            faults.append(f'{level}: the run read {name}, and {current} does not exist')
            continue
        compared.append(parts[-1])
        if current not in digests:
            digests[current] = sha256(current)
        if digests[current] != listed:
            faults.append(f'{level}: the run read another {parts[-1]} than {current}')
    if not any(name in (level + '.def', level + '.gds') for name in compared):
        faults.append(f'{level}: {report_path} lists no DEF or GDS of {level} to compare')
    if not faults:
        print(f'{level}: {folder}, verdict {report.get("verdict")}, same {" and ".join(sorted(compared))} as the build')
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', nargs=3, action='append', required=True, metavar=('NAME', 'SIGNOFF', 'FINAL'))
    parser.add_argument('--corners', nargs='+', required=True)
    arguments = parser.parse_args()

    finals = {name: final for name, _, final in arguments.level}
    digests = {}
    faults = []
    for name, folder, _ in arguments.level:
        faults += judge(name, folder, finals, arguments.corners, digests)
    for fault in faults:
        print(fault)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
