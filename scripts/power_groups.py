#!/usr/bin/env python3
"""Power of a sign-off run's instances by kind, each SRAM macro apart, and the register groups of the gates"""

import argparse
import csv
import json
import re
from collections import defaultdict

# Registers behind each gate of release 1.2 that was new or widened (doc/spec.rst, Clocking)
GATES = {
    "u_sequencer.u_frame_gate": ["u_sequencer." + name for name in (
        "width bands out_width last_band last_column last_pixel last_line h_step h_start v_step plane_alpha "
        "frame_enable frame_win_x frame_win_y").split()],
    "u_sequencer.u_line_gate": ["u_sequencer." + name for name in "line v_position v_position_next".split()],
    "u_sequencer.u_setup_gate": ["u_sequencer." + name for name in
                                 "newest second top room new_lines write_newest pass_phase".split()],
    "u_config.u_staged_gate": ["u_config." + name for name in (
        "cfg_rotate_270 cfg_layer_enable cfg_src_width cfg_src_height cfg_out_width cfg_out_height cfg_h_step "
        "cfg_h_phase cfg_v_step cfg_v_phase cfg_win_x cfg_win_y cfg_plane_alpha").split()],
    "u_config.u_bus_gate": ["u_config.coef_address", "u_config.coef_data"],
    "u_config.u_value_gate": ["u_config.read_value", "u_config.read_from_table", "u_config.read_vertical"],
    "u_config.u_held_gate": ["u_config.held_value", "u_config.held_from_table", "u_config.held_vertical"],
    "u_config.u_queue_gate": ["u_config.queue"],
    "u_config.u_status_gate": ["u_config.status_data"],
    "u_tile_in.u_position_gate": ["u_tile_in." + name for name in
                                  "frame_width frame_height frame_rotate_270 column band".split()],
    "u_rotbuf.g_bank[*].u_write_gate": ["u_rotbuf.g_bank[0].write_address", "u_rotbuf.g_bank[1].write_address"],
    "u_rotbuf.u_last_gate": ["u_rotbuf.a_last"],
    "u_vfilter.u_last_gate": ["u_vfilter.g_slot[0].last", "u_vfilter.g_slot[1].last", "u_vfilter.g_slot[2].last"],
    "u_blend.u_window_gate": ["u_blend.window_x", "u_blend.window_x_zero"],
}

FLOP = re.compile(r"^(SDF|DFF|ASYNC)")


def register(instance):
    """RTL register of a flop: synthesis' type suffix and the bit index taken off"""
    name = re.sub(r"\$.*$", "", instance.replace("\\", ""))
    return re.sub(r"(\[\d+\])+$", "", name)


def kind(row):
    cell = row["cell"]
    name = row["instance"]
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gate"
    if FLOP.match(cell):
        return "flop"
    if name.startswith(("clkbuf", "clkload", "macro_clock")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffer"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--clock-pin-mw", type=float, default=3.099,
                        help="a macro clock pin's power at one rise and one fall in each cycle, in mW")
    parser.add_argument("--columns", help="the design's column description, for the prefix of its units")
    args = parser.parse_args()
    prefix = ""
    if args.columns:
        with open(args.columns) as handle:
            prefix = json.load(handle)["prefix"]
    gates = {prefix + gate: [prefix + name for name in names] for gate, names in GATES.items()}

    with open(args.instances) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        raise SystemExit(f"{args.instances} has no instances")

    fields = ("internal_w", "switching_w", "leakage_w", "total_w")
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    macros = []
    lookup = {name: gate for gate, names in gates.items() for name in names}
    flops = defaultdict(lambda: [0, 0.0])
    for row in rows:
        values = [float(row[field]) * 1e3 for field in fields]
        entry = kinds[kind(row)]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
        if row["cell"].startswith("fakeram"):
            macros.append((row["instance"], row["cell"], *values))
        if FLOP.match(row["cell"]):
            gate = lookup.get(register(row["instance"]))
            if gate:
                flops[gate][0] += 1
                flops[gate][1] += values[0]

    print("Kind\tCells\tInternal (mW)\tSwitching (mW)\tLeakage (mW)\tTotal (mW)")
    for name, (count, internal, switching, leakage, total) in sorted(kinds.items(), key=lambda item: -item[1][4]):
        print(f"{name}\t{count}\t{internal:.3f}\t{switching:.3f}\t{leakage:.3f}\t{total:.3f}")
    print(f"all\t{sum(entry[0] for entry in kinds.values())}\t\t\t\t{sum(entry[4] for entry in kinds.values()):.3f}")

    # The clock pin's share assumes an edge in every cycle, so after gating the rest of the internal power
    # is the clock pin's gated share and the other pins together.
    print("\nMacro\tCell\tInternal (mW)\tClock pin at every edge (mW)\tSwitching (mW)\tLeakage (mW)\tTotal (mW)")
    for name, cell, internal, switching, leakage, total in macros:
        print(f"{name}\t{cell}\t{internal:.4f}\t{args.clock_pin_mw:.3f}\t{switching:.4f}\t{leakage:.4f}\t{total:.4f}")

    print("\nGate\tFlops\tInternal (mW)")
    for gate in gates:
        count, internal = flops[gate]
        print(f"{gate}\t{count}\t{internal:.4f}")
    print(f"all\t{sum(entry[0] for entry in flops.values())}\t{sum(entry[1] for entry in flops.values()):.4f}")


if __name__ == "__main__":
    main()
