#!/usr/bin/env python3
"""Write the sequencer with one register of the pass block loaded on every enabled cycle."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("register", help="register whose load condition is tied to 1")
    parser.add_argument("--condition", default="state == BANKS")
    parser.add_argument("--module", default="dpp_sequencer_mutant")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    def exactly_once(matches, what):
        if len(matches) != 1:
            sys.exit(f"mutate.py: {what} found {len(matches)} times in {args.source}, expected once")
        return matches[0]

    header = re.compile(r"^module dpp_sequencer\b")
    first = exactly_once([i for i, line in enumerate(lines) if header.match(line)], "module header")
    lines[first] = header.sub(f"module {args.module}", lines[first])

    # The block opens with the condition alone and closes on the first end, or end else, at its own indent.
    opening = re.compile(r"^(\s*)if \(" + re.escape(args.condition) + r"\) begin\s*$")
    start = exactly_once([i for i, line in enumerate(lines) if opening.match(line)], f"'if ({args.condition}) begin'")
    indent = opening.match(lines[start]).group(1)
    closing = [i for i in range(start + 1, len(lines)) if re.match(re.escape(indent) + r"end\b", lines[i])]
    if not closing:
        sys.exit(f"mutate.py: no end for the block at line {start + 1}")
    stop = closing[0]

    load = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=.*;\s*$")
    moved = exactly_once([i for i in range(start + 1, stop) if load.match(lines[i])],
                         f"load of {args.register} in the block")

    # Same statement, one level out, ahead of the if
    statement = lines.pop(moved).strip()
    lines.insert(start, indent + statement)

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"mutate.py: {args.register} loads on every enabled cycle, line {start + 1} of {args.output}")


if __name__ == "__main__":
    main()
