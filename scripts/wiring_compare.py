#!/usr/bin/env python3
"""Routed wiring of two DEFs of one layout compared net by net and layer by layer."""

import argparse
import collections
import hashlib
import sys

# Pins that make a net part of the clock network: register and gate clock inputs and the macros' clock
CLOCK_PINS = {"CLK", "GCLK", "clk"}
# Keywords that continue a routing statement after a '+'
STATEMENT_OPTIONS = {"SHAPE", "MASK", "STYLE"}


def read_lef_layers(paths):
    """Layers in order with their types, and each LEF via's cut layer"""
    layers = []
    types = {}
    via_cuts = {}
    for path in paths:
        via = None
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    layer = words[1]
                    if layer not in types:
                        layers.append(layer)
                        types[layer] = None
                elif words[0] == "TYPE" and layer is not None and via is None and types.get(layer) is None:
                    types[layer] = words[1]
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    layer = None
                elif words[0] == "LAYER" and via is not None:
                    if types.get(words[1]) == "CUT":
                        via_cuts[via] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == via:
                    via = None
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
    return [name for name in layers if types[name] in ("ROUTING", "CUT")], types, via_cuts


def records(stream, section):
    """Records of a DEF section, each as a list of words up to its ';'"""
    inside = False
    record = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[:2] == ["END", section]:
            return
        record.extend(words)
        if words[-1] == ";":
            yield record
            record = []


def read_vias(path, types):
    """Cut layer of each via that the DEF defines itself"""
    via_cuts = {}
    with open(path) as stream:
        for record in records(stream, "VIAS"):
            name = record[1]
            for word in record:
                if types.get(word) == "CUT":
                    via_cuts[name] = word
                    break
    return via_cuts


def statements(words):
    """Routing statements of a net record: each a list of words starting with its layer"""
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            option = words[index + 1]
            if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if current:
                    yield current
                current = []
                index += 2
                continue
            if current is not None and option in STATEMENT_OPTIONS:
                current.extend(words[index:index + 2])
                index += 2
                continue
            if current:
                yield current
            current = None
        elif word == "NEW":
            if current:
                yield current
            current = []
        elif word == ";":
            break
        elif current is not None:
            current.append(word)
        index += 1
    if current:
        yield current


def shapes(statement, via_cuts):
    """A statement's metal part on its layer, and its vias, each (layer, text)"""
    layer = statement[0]
    metal = [layer]
    vias = []
    x = y = None
    index = 1
    while index < len(statement):
        word = statement[index]
        if word == "(":
            end = statement.index(")", index)
            point = statement[index + 1:end]
            if point[0] != "*":
                x = point[0]
            if len(point) > 1 and point[1] != "*":
                y = point[1]
            metal.append("(%s %s%s)" % (x, y, "".join(" " + extra for extra in point[2:])))
            index = end + 1
            continue
        if word in via_cuts:
            vias.append((via_cuts[word], "%s %s %s" % (word, x, y)))
        else:
            metal.append(word)
        index += 1
    return (layer, " ".join(metal)), vias


def read_wiring(path, via_cuts, neighbours, sections=("SPECIALNETS", "NETS")):
    """Per net: a digest of its wiring on each layer, and whether it belongs to the clock network. A via
    counts on its cut layer and on the metal layers below and above, which hold its enclosures."""
    wiring = {}
    clocks = set()
    with open(path) as stream:
        for section in sections:
            stream.seek(0)
            for record in records(stream, section):
                name = record[1]
                per_layer = collections.defaultdict(list)
                for statement in statements(record):
                    metal, vias = shapes(statement, via_cuts)
                    per_layer[metal[0]].append(metal[1])
                    for cut, text in vias:
                        for layer in (cut,) + neighbours.get(cut, ()):
                            per_layer[layer].append(text)
                key = (section, name)
                wiring[key] = {layer: hashlib.sha1("\n".join(sorted(texts)).encode()).hexdigest()
                               for layer, texts in per_layer.items()}
                if "USE" in record and record[record.index("USE") + 1] == "CLOCK":
                    clocks.add(key)
                first_option = record.index("+") if "+" in record else len(record)
                connections = record[2:first_option]
                for index, word in enumerate(connections):
                    if word == "(" and index + 2 < len(connections):
                        owner, pin = connections[index + 1], connections[index + 2]
                        if pin in CLOCK_PINS or (owner == "PIN" and pin == "clk"):
                            clocks.add(key)
    return wiring, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF before the change")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF")
    parser.add_argument("--edited", help="file of the nets that the change rewired, one a line")
    parser.add_argument("--report", help="file for the report as well as the output")
    args = parser.parse_args()

    layers, types, via_cuts = read_lef_layers(args.lef)
    for path in (args.base, args.changed):
        via_cuts.update(read_vias(path, types))
    neighbours = {layer: tuple(layers[index - 1:index] + layers[index + 1:index + 2])
                  for index, layer in enumerate(layers) if types[layer] == "CUT"}
    base, base_clocks = read_wiring(args.base, via_cuts, neighbours)
    changed, changed_clocks = read_wiring(args.changed, via_cuts, neighbours)
    clocks = base_clocks | changed_clocks
    edited = set()
    if args.edited:
        with open(args.edited) as stream:
            edited = {("NETS", line.strip()) for line in stream if line.strip()}

    by_layer = collections.defaultdict(set)
    nets = collections.defaultdict(set)
    for key in set(base) | set(changed):
        before = base.get(key, {})
        after = changed.get(key, {})
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                by_layer[layer].add(key)
                nets[key].add(layer)

    order = {layer: index for index, layer in enumerate(layers)}
    lines = []
    lines.append("Base %s, changed %s" % (args.base, args.changed))
    lines.append("%d nets in the base, %d after; %d edited, %d clock nets" % (len(base), len(changed), len(edited), len(clocks)))
    lines.append("")
    lines.append("%-6s %-8s %6s %6s %6s %6s" % ("Layer", "Changed", "Nets", "Edited", "Other", "Clock"))
    for layer in sorted(set(layers) | set(by_layer), key=lambda name: order.get(name, len(order))):
        keys = by_layer.get(layer, set())
        lines.append("%-6s %-8s %6d %6d %6d %6d" % (layer, "yes" if keys else "no", len(keys), len(keys & edited),
                                                   len(keys - edited), len(keys & clocks)))
    others = sorted(key for key in nets if key not in edited)
    moved_clocks = sorted(key for key in nets if key in clocks)
    lines.append("")
    lines.append("Edited nets: %d, of which %d with changed wiring" % (len(edited), len(edited & set(nets))))
    for key in sorted(edited):
        lines.append("  %s %s" % (key[1], " ".join(sorted(nets.get(key, ()), key=lambda name: order.get(name, 0)))))
    lines.append("Other nets with changed wiring: %d" % len(others))
    for key in others:
        mark = " (clock)" if key in clocks else ""
        section = " (special)" if key[0] == "SPECIALNETS" else ""
        lines.append("  %s%s%s %s" % (key[1], section, mark, " ".join(sorted(nets[key], key=lambda name: order.get(name, 0)))))
    lines.append("Clock nets with changed wiring: %d%s" % (len(moved_clocks), "" if moved_clocks else " (no clock wiring moved)"))
    for key in moved_clocks:
        lines.append("  %s %s" % (key[1], " ".join(sorted(nets[key], key=lambda name: order.get(name, 0)))))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)


if __name__ == "__main__":
    main()
