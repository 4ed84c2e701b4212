#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_ports.py  Output ports of a netlist turned into wires
# ------------------------------------------------------------------------------
"""Usage: drop_ports.py NETLIST_IN NETLIST_OUT TOP [PORT...]

The ports are taken off the header of module TOP and declared as wires, so
that their drivers stay. Exits 1 if TOP or a port is not found."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 1
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        print(f"drop_ports: no module {top} in {source}")
        return 1
    header, body = module.group(1), module.group(2)

    names = [name.strip() for name in header.split(",")]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        if port not in names or not declaration.search(body):
            print(f"drop_ports: no output port {port} in {top}")
            return 1
        names.remove(port)
        body = declaration.sub(rf"\1wire\2{port};", body, count=1)

    header = "\n    " + ",\n    ".join(names)
    text = text[:module.start(1)] + header + text[module.end(1):module.start(2)] + body + text[module.end(2):]
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
