#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports of its top turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist as the layout tool writes it")
    parser.add_argument("copy", help="netlist to write")
    parser.add_argument("ports", nargs="+", help="output ports to remove")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("remove_ports.py: no module header in %s" % args.netlist)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit("remove_ports.py: %s has no port %s" % (args.netlist, ", ".join(missing)))
    kept = ",\n    ".join(name for name in names if name not in args.ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in args.ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit("remove_ports.py: %s is no output of %s" % (port, args.netlist))

    open(args.copy, "w").write(text)


if __name__ == "__main__":
    main()
