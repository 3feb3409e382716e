#!/usr/bin/env python3
"""Power of the final layout on several bench runs, one row a run"""

import argparse
import csv
import re
import tomllib
from pathlib import Path

# Enable duty columns by macro, in this order, for the macros that the layout holds
DUTY_COLUMNS = {
    "fakeram7_256x256": "Bank CE",
    "fakeram7_64x256": "Bank tail CE",
    "fakeram_256x128": "Line CE",
    "fakeram7_128x64": "Line tail CE",
}


def read_rows(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def bench_counts(log):
    """Output pixels and cycles from the bench's summary line"""
    for line in log.read_text().splitlines():
        found = re.match(r"run \w+: .*?(\d+) output pixels.* in (\d+) cycles", line)
        if found:
            return int(found.group(1)), int(found.group(2))
    raise SystemExit(f"{log} has no summary line")


def duration_ns(saif):
    """Length of the activity, from the file's header"""
    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    with open(saif) as activity:
        head = activity.read(4096)
    count, unit = re.search(r"\(TIMESCALE (\d+) (\w+)\)", head).groups()
    return int(re.search(r"\(DURATION (\d+)\)", head).group(1)) * int(count) * scale[unit]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the power runs")
    parser.add_argument("runs", nargs="+", help="runs as TEST_SEED")
    parser.add_argument("--limits", required=True, help="limits file with each macro's IR estimate")
    parser.add_argument("--table", type=Path, help="also write the table here, tab-separated")
    args = parser.parse_args()

    with open(args.limits, "rb") as limits:
        estimates = tomllib.load(limits)["power"]["macro_mw"]

    runs = []
    for run in args.runs:
        macros = read_rows(args.folder / f"{run}.macros.tsv")
        unknown = {macro["cell"] for macro in macros} - set(DUTY_COLUMNS)
        if unknown:
            raise SystemExit(f"{run}: no duty column for {' '.join(sorted(unknown))}")
        runs.append((run, macros))
    present = [cell for cell in DUTY_COLUMNS if any(macro["cell"] == cell for _, macros in runs for macro in macros)]

    header = ["Run", "Cycles"] + [DUTY_COLUMNS[cell] for cell in present] + [
        "Seq mW", "Comb mW", "Clock mW", "Macro mW", "Total mW", "IR est mW", "With IR mW", "pJ/pixel"]
    rows = []
    for run, macros in runs:
        pixels, cycles = bench_counts(args.folder / f"{run}_sim.log")
        groups = read_rows(args.folder / f"{run}.power.tsv")[0]
        duties = {cell: [] for cell in present}
        for macro in macros:
            duties[macro["cell"]].append(float(macro["enable_duty"]))
        estimate = sum(estimates[macro["cell"]] for macro in macros)
        total = float(groups["total"])
        energy = total * duration_ns(args.folder / f"{run}.saif") / pixels if pixels else None
        rows.append([run.replace("_", " seed "), str(cycles)]
                    + [f"{100 * sum(duties[cell]) / len(duties[cell]):.1f}%" if duties[cell] else "-"
                       for cell in present]
                    + [groups["sequential"], groups["combinational"], groups["clock"], groups["macro"],
                       f"{total:.3f}", f"{estimate:.1f}", f"{total + estimate:.3f}",
                       f"{energy:.0f}" if energy else "-"])

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) if column else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    if args.table:
        with open(args.table, "w") as table:
            for row in [header] + rows:
                table.write("\t".join(row) + "\n")


if __name__ == "__main__":
    main()
