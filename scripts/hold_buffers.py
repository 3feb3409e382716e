#!/usr/bin/env python3
"""Hold buffers of a layout's netlist by the endpoints they serve and the stage that put them in"""

import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["port input", "macro input", "scan shift", "register to register", "other"]

# The repair names its hold buffers hold<N> after the tree, at global route and in the ECO rounds alike.
# Delay cells are counted as hold buffers too, though the flow bars them today.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d")
REPEATER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")
SEQUENTIAL_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")


class Unclassified(Exception):
    pass


def read_lef(paths):
    """Pin directions and class of every macro in the LEF files"""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"block": False, "pins": {}}
                elif name and words[0] == "CLASS" and len(words) > 1:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                    masters[name]["pins"][pin.split("[")[0]] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        raise SystemExit("hold_buffers.py: no macro in the LEF files")
    return masters


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    # Escaped names end at white space and may hold a semicolon, so the text is split by tokens.
    for token in re.findall(r"\\\S+\s|[^\s;\\]+|;|\s+", text):
        if token == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(token)
    if "".join(statement).strip() not in ("", "endmodule"):
        raise SystemExit("hold_buffers.py: the netlist ends inside a statement")


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def expand(declaration):
    match = re.match(r"^\[(\d+):(\d+)\]\s*(.+)$", declaration)
    if not match:
        return [clean(name) for name in declaration.split(",")]
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    names = []
    for base in match.group(3).split(","):
        base = clean(base)
        names += [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    return names


def connection_nets(value):
    value = value.strip()
    if value.startswith("{"):
        inner = value[1:value.rindex("}")]
        return [clean(part) for part in re.findall(r"\\\S+\s|[^\s,]+", inner)]
    return [clean(value)] if value else []


def read_netlist(path):
    """Instances with master and pin connections, and the module's ports"""
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    inputs, outputs = set(), set()
    instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    for statement in split_statements(text):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith("module "):
            continue
        keyword = statement.split()[0]
        if keyword in ("wire", "supply0", "supply1"):
            continue
        if keyword in ("input", "output", "inout"):
            ports = expand(statement[len(keyword):].strip())
            (inputs if keyword == "input" else outputs).update(ports)
            continue
        if keyword == "assign":
            raise SystemExit(f"hold_buffers.py: assign statements are not read: {statement[:80]}")
        match = instance.match(statement)
        if not match:
            raise SystemExit(f"hold_buffers.py: cannot read the statement: {statement[:120]}")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = connection_nets(value)
        instances[name] = (master, pins)
    if not instances:
        raise SystemExit(f"hold_buffers.py: no instance in {path}")
    return instances, inputs, outputs


def hold_names(instances):
    return {name for name, (master, _) in instances.items()
            if HOLD_NAME.match(name) or HOLD_MASTER.match(master)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", action="append", default=[],
                        help="NAME=NETLIST of an earlier stage, in flow order")
    parser.add_argument("--last", default="unknown", help="stage of buffers that no earlier netlist holds")
    parser.add_argument("--table", help="per-buffer TSV: buffer, master, stage, class, endpoints")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    instances, inputs, outputs = read_netlist(args.netlist)

    # Drivers and loads of every net
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in masters:
            raise SystemExit(f"hold_buffers.py: {name} is a {master}, which no LEF file describes")
        directions = masters[master]["pins"]
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise SystemExit(f"hold_buffers.py: {master} has no pin {pin} in the LEF files")
            width = len(nets)
            for position, net in enumerate(nets):
                if re.match(r"^\d+'[bh]", net):
                    continue
                label = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                (drivers if direction == "OUTPUT" else loads)[net].append((name, label))

    holds = hold_names(instances)
    if not holds:
        print(f"hold_buffers.py: no hold buffer in {args.netlist}", file=sys.stderr)
        return 1

    # Stage of each buffer: the first earlier netlist that holds its name
    stages = []
    for entry in args.stage:
        stage, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"hold_buffers.py: --stage {entry} is not NAME=NETLIST")
        stages.append((stage, hold_names(read_netlist(path)[0])))
    stage_of = {}
    for name in holds:
        stage_of[name] = next((stage for stage, names in stages if name in names), args.last)

    def is_repeater(name):
        return REPEATER_MASTER.match(instances[name][0]) is not None

    def output_nets(name):
        master, pins = instances[name]
        return [net for pin, nets in pins.items() if masters[master]["pins"][pin] == "OUTPUT" for net in nets]

    def output_net(name):
        nets = output_nets(name)
        if len(nets) != 1:
            raise Unclassified(f"{name} ({master}) has {len(nets)} outputs")
        return nets[0]

    def input_net(name):
        master, pins = instances[name]
        nets = [net for pin, nets in pins.items() if masters[master]["pins"][pin] == "INPUT" for net in nets]
        if len(nets) != 1:
            raise Unclassified(f"{name} ({master}) has {len(nets)} inputs")
        return nets[0]

    # Start of a chain: back through repeaters to a port or a cell of logic
    def source(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in inputs:
                return "port", net
            driver = drivers.get(net, [])
            if len(driver) != 1:
                return "none", net
            name = driver[0][0]
            if not is_repeater(name):
                return "cell", name
            net = input_net(name)
        return "loop", net

    def endpoint_class(name, pin):
        master = instances[name][0]
        if masters[master]["block"]:
            return "macro input"
        if SEQUENTIAL_MASTER.match(master):
            if pin == "SI":
                return "scan shift"
            if pin == "D":
                return "register to register"
            return "other"
        return None

    # Endpoints ahead of a buffer: on through every cell of logic to the pins of registers, macros and ports
    def endpoints(name):
        found = set()
        front = [output_net(name)]
        seen = set(front)
        while front:
            net = front.pop()
            if net in outputs:
                found.add(("port", net, "other"))
            for load, pin in loads.get(net, []):
                kind = endpoint_class(load, pin)
                if kind:
                    found.add((load, pin, kind))
                    continue
                for following in output_nets(load):
                    if following not in seen:
                        seen.add(following)
                        front.append(following)
        if not found:
            raise Unclassified(f"{name} reaches no endpoint")
        return found

    rows = []
    failures = []
    for name in sorted(holds, key=lambda text: (len(text), text)):
        try:
            kind, start = source(input_net(name))
            reached = endpoints(name)
            kinds = {entry[2] for entry in reached}
            if kind == "port":
                label = "port input"
            else:
                label = next(item for item in CLASSES if item in kinds)
            rows.append((name, instances[name][0], stage_of[name], label, len(kinds) > 1, sorted(reached)))
        except Unclassified as problem:
            failures.append(str(problem))

    if failures:
        for failure in failures[:20]:
            print(f"hold_buffers.py: cannot classify: {failure}", file=sys.stderr)
        print(f"hold_buffers.py: {len(failures)} of {len(holds)} hold buffers not classified", file=sys.stderr)
        return 1

    # Table by class and stage
    stage_order = [stage for stage, _ in stages] + [args.last]
    stage_order = [stage for stage in dict.fromkeys(stage_order)]
    counts = Counter((row[3], row[2]) for row in rows)
    mixed = Counter(row[3] for row in rows if row[4])
    width = max(len(stage) for stage in stage_order) + 2
    print(f"{'Class':<22}" + "".join(f"{stage:>{width}}" for stage in stage_order) + f"{'Total':>8}{'Mixed':>8}")
    for label in CLASSES:
        cells = [counts[(label, stage)] for stage in stage_order]
        print(f"{label:<22}" + "".join(f"{count:>{width}}" for count in cells) + f"{sum(cells):>8}{mixed[label]:>8}")
    totals = [sum(counts[(label, stage)] for label in CLASSES) for stage in stage_order]
    print(f"{'total':<22}" + "".join(f"{count:>{width}}" for count in totals) + f"{sum(totals):>8}"
          + f"{sum(mixed.values()):>8}")
    masters_used = Counter(row[1] for row in rows)
    print("masters: " + ", ".join(f"{master} {count}" for master, count in masters_used.most_common()))

    if args.table:
        with open(args.table, "w") as table:
            table.write("buffer\tmaster\tstage\tclass\tendpoints\n")
            for name, master, stage, label, _, reached in rows:
                pins = " ".join(f"{load}/{pin}" if load != "port" else pin for load, pin, _ in reached)
                table.write(f"{name}\t{master}\t{stage}\t{label}\t{pins}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
