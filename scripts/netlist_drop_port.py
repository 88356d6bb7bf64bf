#!/usr/bin/env python3
"""Turn output ports of a gate netlist's top module into plain wires.

The scan outputs exist only in the layout's netlist, so an equivalence check
against the RTL compares a copy without them.
"""

import re
import sys


def drop_ports(text, module, ports):
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(module), text)
    if not start:
        raise SystemExit("no module %s" % module)
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit("no port %s in %s" % (", ".join(missing), module))
    kept = [name for name in names if name not in ports]
    text = text[:start.end()] + ",\n    ".join(kept) + text[header_end:]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(lambda match: "%swire%s %s;" % (match.group(1), match.group(2) or "", port), text, count=1)
        if count != 1:
            raise SystemExit("no output declaration of %s" % port)
    return text


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: netlist_drop_port.py NETLIST MODULE OUT PORT...")
    netlist, module, out = sys.argv[1:4]
    with open(netlist) as source:
        text = source.read()
    with open(out, "w") as target:
        target.write(drop_ports(text, module, sys.argv[4:]))


if __name__ == "__main__":
    main()
