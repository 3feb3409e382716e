#!/usr/bin/env python3
"""Sign-off configuration of a metal-only change: the block's own, on the change's DEF and GDS, frozen
against the layout that the change was drawn on."""

import argparse
import re
import sys
import tomllib


def table_of(lines):
    """The table that each line belongs to"""
    table = ""
    tables = []
    for line in lines:
        match = re.match(r"^\s*\[([^\[\]]+)\]\s*(#.*)?$", line)
        if match:
            table = match.group(1).strip()
        elif re.match(r"^\s*\[\[", line):
            table = None
        tables.append(table)
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the block's sign-off configuration")
    parser.add_argument("output")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--keep", required=True, help="kinds that [frozen] keeps, separated by commas")
    parser.add_argument("--name", help="sign-off name of the change")
    args = parser.parse_args()

    with open(args.source) as stream:
        lines = stream.read().splitlines()
    tables = table_of(lines)
    keep = [kind.strip() for kind in args.keep.split(",") if kind.strip()]
    frozen = ["[frozen]", 'start = "%s"' % args.start, "keep = [%s]" % ", ".join('"%s"' % kind for kind in keep)]

    output = []
    replaced = set()
    for line, table in zip(lines, tables):
        key = re.match(r"^\s*([A-Za-z_]+)\s*=", line)
        if table == "frozen":
            if "frozen" not in replaced:
                # The comment above the table speaks of the block's own start
                while output and output[-1].lstrip().startswith("#"):
                    output.pop()
                output.extend(frozen)
                replaced.add("frozen")
            if not line.strip() or line.lstrip().startswith("#"):
                output.append(line)
            continue
        if table == "files" and key and key.group(1) in ("def", "gds"):
            output.append('%s = "%s"' % (key.group(1), args.def_file if key.group(1) == "def" else args.gds))
            replaced.add(key.group(1))
            continue
        if table == "" and key and key.group(1) == "name" and args.name:
            output.append('name = "%s"' % args.name)
            continue
        output.append(line)
    if "def" not in replaced or "gds" not in replaced:
        sys.exit("eco_signoff_config.py: %s has no def and gds under [files]" % args.source)
    if "frozen" not in replaced:
        output.extend([""] + frozen)
    text = "\n".join(output) + "\n"

    # The result must read back with exactly these settings
    config = tomllib.loads(text)
    if (config["files"]["def"] != args.def_file or config["files"]["gds"] != args.gds
            or config["frozen"] != {"start": args.start, "keep": keep}):
        sys.exit("eco_signoff_config.py: the configuration does not read back as written")
    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
