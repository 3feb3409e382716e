#!/usr/bin/env python3
"""Output pixels and status words of two releases on the bench's runs, compared in order"""

import argparse
import json
import re
import sys
from pathlib import Path

TRANSFER_LINES = (
    ("pixel", re.compile(r"TRANSFER out ([0-9a-fA-FxXzZ]{8}) ([01xXzZ]) ([01xXzZ]) cycle (\d+)$")),
    ("status", re.compile(r"TRANSFER status ([0-9a-fA-FxXzZ]{8}) read ([0-9a-fA-FxXzZ]{2}) cycle (\d+)$")),
    ("asserted", re.compile(r"TRANSFER reset asserted cycle (\d+) outstanding (\d+) pixels (\d+) status$")),
    ("ended", re.compile(r"TRANSFER reset ended cycle (\d+)$")),
)

# Resets that the bench asserts in mid-traffic, as it announces them
ANNOUNCED_RESETS = (
    (re.compile(r"reset (\d+) asserted at cycle"), re.compile(r"reset (\d+) asserted at cycle (\d+) with every stream busy$")),
    (re.compile(r"hidden \w+: reset asserted at cycle"),
     re.compile(r"hidden (\w+): reset asserted at cycle (\d+), \d+ beats after the sof of base frame \d+ was offered at cycle \d+$")),
)

# Figures of the bench: the start of a line, then the whole line
FIGURE_LINES = (
    ("throughput", re.compile(r"FIGURE "), re.compile(r"FIGURE source_pixels_per_clock ([0-9.]+)$")),
    ("swap rate", re.compile(r"workload: lowest rate "),
     re.compile(r"workload: lowest rate ([0-9.]+) source pixels per clock over any (\d+)-clock window spanning a bank swap, (\d+) swaps$")),
    ("panel latency", re.compile(r"panel: worst base latency "),
     re.compile(r"panel: worst base latency (\d+) cycles over (\d+) pixels, (\d+) empty slots between frames$")),
    ("full-rate latency", re.compile(r"panel full_rate: worst base latency "),
     re.compile(r"panel full_rate: worst base latency (\d+) cycles over (\d+) pixels$")),
    ("part worst", re.compile(r"hidden \w+: worst base latency "),
     re.compile(r"hidden (\w+): worst base latency (\d+) cycles over (\d+) pixels, (\d+) pixels held behind a sof, worst frame start (\d+) cycles$")),
    ("held start", re.compile(r"hidden \w+: base frame \d+ at the output "),
     re.compile(r"hidden (\w+): base frame (\d+) at the output (\d+) cycles after its offer, (-?\d+) after the last beat of its first band \(limit (\d+)\)$")),
    ("refusal", re.compile(r"hidden \w+: base frame \d+: \d+ beats taken"),
     re.compile(r"hidden (\w+): base frame (\d+): (\d+) beats taken in (\d+) clocks, first beat after (\d+) refused clocks, then (\d+) of (\d+) offered clocks refused$")),
    ("band before offer", re.compile(r"hidden \w+: base frame \d+: its first band"),
     re.compile(r"hidden (\w+): base frame (\d+): its first band was in before the offer$")),
    ("missed slots", re.compile(r"hidden \w+: after a late frame start"),
     re.compile(r"hidden (\w+): after a late frame start, worst covered pixel (\d+) cycles without output holds, (\d+) panel slots missed(, the first at cycle \d+)?$")),
)

# Figures that a passing run of each test must print
REQUIRED_FIGURES = {
    "workload": ("throughput", "swap rate"),
    "panel": ("panel latency", "full-rate latency"),
    "hidden": ("part worst", "missed slots"),
}


class LogError(Exception):
    pass


class Segment:
    """Transfers from the end of one reset until the ports close at the next, or to the end of the run"""

    def __init__(self, start):
        self.pixels = []
        self.status = []
        self.start = start
        self.end = None
        self.reset_cycle = None
        self.lost = None
        self.closing = [0, 0]


class RunLog:
    def __init__(self, path, masks):
        if not path.is_file():
            raise LogError(f"no log {path}")
        self.path = path
        self.masks = masks
        self.masked = 0
        self.segments = [Segment("the start")]
        self.announced = {}
        self.figures = []
        self.failures = []
        self.parse(path.read_text(errors="replace").splitlines())

    def masked_word(self, word, address):
        """The status word with the bits masked for reads of its address cleared; a word with unknown bits stays"""
        mask = self.masks.get(address.lower())
        if mask is None or not re.fullmatch(r"[0-9a-fA-F]{8}", word):
            return word
        self.masked += 1
        return f"{int(word, 16) & ~mask & 0xFFFFFFFF:08x}"

    def unparsable(self, number, line):
        raise LogError(f"{self.path}:{number}: cannot parse '{line}'")

    def parse(self, lines):
        in_reset = False
        last_line = ""
        for number, line in enumerate(lines, 1):
            line = line.rstrip()
            if line:
                last_line = line

            # Monitor lines
            if line.startswith("TRANSFER"):
                for kind, pattern in TRANSFER_LINES:
                    found = pattern.match(line)
                    if found:
                        break
                else:
                    self.unparsable(number, line)
                segment = self.segments[-1]

                # A transfer after rst_n fell was taken before the ports closed, so it belongs to the
                # segment that the reset ends and was not lost.
                if in_reset and kind in ("pixel", "status"):
                    segment = self.segments[-2]
                    index = 0 if kind == "pixel" else 1
                    if segment.lost[index] == 0:
                        raise LogError(f"{self.path}:{number}: {kind} taken in a reset with none outstanding")
                    segment.lost[index] -= 1
                    segment.closing[index] += 1
                if kind == "pixel":
                    segment.pixels.append((found.group(1), found.group(2), found.group(3), int(found.group(4))))
                elif kind == "status":
                    segment.status.append((self.masked_word(found.group(1), found.group(2)), found.group(2),
                                           int(found.group(3))))
                elif kind == "asserted":
                    if in_reset:
                        self.unparsable(number, line)
                    in_reset = True
                    segment.reset_cycle = int(found.group(1))
                    segment.lost = [int(found.group(2)), int(found.group(3))]
                    segment.end = f"rst_n fall {len(self.segments)}"
                    self.segments.append(Segment(segment.end))
                elif not in_reset:
                    self.unparsable(number, line)
                else:
                    in_reset = False
                continue

            # Resets announced by the bench, by the cycle at which rst_n falls
            for start, pattern in ANNOUNCED_RESETS:
                if start.match(line):
                    found = pattern.match(line)
                    if not found:
                        self.unparsable(number, line)
                    name = found.group(1)
                    self.announced[int(found.group(2))] = f"reset {name}" if name.isdigit() else f"hidden {name}"

            # Figures
            for kind, start, pattern in FIGURE_LINES:
                if start.match(line):
                    found = pattern.match(line)
                    if not found:
                        self.unparsable(number, line)
                    self.figures.append((kind, found.groups()))

            if line.startswith("ERROR") or line == "BENCH FAIL":
                self.failures.append(line)

        if last_line != "BENCH PASS":
            reason = self.failures[0] if self.failures else f"last line '{last_line}'"
            self.failures = [f"does not end with BENCH PASS: {reason}"]

        # Every announced reset is seen on rst_n at the cycle that the bench gives, and names its segments
        ends = {segment.reset_cycle: index for index, segment in enumerate(self.segments) if segment.end}
        for cycle, name in self.announced.items():
            if cycle not in ends:
                raise LogError(f"{self.path}: the bench's {name} at cycle {cycle} is not seen on rst_n")
            self.segments[ends[cycle]].end = name
            self.segments[ends[cycle] + 1].start = name


def runs_of(design):
    """TEST_SEED names of the bench's runs"""
    names = []
    for arguments in json.load(open(design))["bench"]["plusargs"]:
        found = re.fullmatch(r"\+test=(\w+) \+seed=(\d+)", arguments)
        if not found:
            raise LogError(f"{design}: cannot parse the bench's plusargs '{arguments}'")
        names.append((found.group(1), found.group(2)))
    return names


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def describe_pixel(pixel):
    return f"{pixel[0]} sof {pixel[1]} eol {pixel[2]} at cycle {pixel[3]}"


def describe_status(word):
    return f"{word[0]} read of {word[1]} at cycle {word[2]}"


def first_difference(streams, labels, what, describe):
    """The first item that differs over the length that both streams have, cycles left aside"""
    for index in range(min(len(streams[0]), len(streams[1]))):
        if streams[0][index][:-1] != streams[1][index][:-1]:
            return (f"{what} {index} differs: release {labels[0]} {describe(streams[0][index])}, "
                    f"release {labels[1]} {describe(streams[1][index])}")
    return None


def compare_run(logs, labels):
    """Problems between the two logs of one run, the rows of its cut segments and the counts compared"""
    problems = []
    rows = []
    counts = [0, 0]
    if len(logs[0].segments) != len(logs[1].segments):
        problems.append(f"rst_n falls {len(logs[0].segments) - 1} times in release {labels[0]} and "
                        f"{len(logs[1].segments) - 1} times in release {labels[1]}")

    for pair in zip(*(log.segments for log in logs)):
        name = f"from {pair[0].start} to {pair[0].end or 'the end'}"

        # A reset that the bench asserts in mid-traffic cuts each release's streams where that release
        # stood, so only what both delivered is compared. Any other segment must match whole, and the
        # bench drains every stream before such a reset. Segments that do not pair up are compared as
        # far as both go, to find the first difference.
        cut = pair[0].end is not None and not pair[0].end.startswith("rst_n")
        if pair[0].start != pair[1].start or pair[0].end != pair[1].end:
            problems.append(f"segments differ: {name} in release {labels[0]}, from {pair[1].start} to "
                            f"{pair[1].end or 'the end'} in release {labels[1]}")
            for what, streams, describe in (("output pixel", [segment.pixels for segment in pair], describe_pixel),
                                            ("status word", [segment.status for segment in pair], describe_status)):
                difference = first_difference(streams, labels, what, describe)
                if difference:
                    problems.append(f"{name}: {difference}")
            continue
        for segment in pair:
            if segment.end and not cut and segment.lost != [0, 0]:
                problems.append(f"{name}: {plural(segment.lost[0], 'pixel')} and "
                                f"{plural(segment.lost[1], 'status word')} outstanding at a reset that the bench "
                                f"does not announce")
        for what, streams, describe in (("output pixel", [segment.pixels for segment in pair], describe_pixel),
                                        ("status word", [segment.status for segment in pair], describe_status)):
            difference = first_difference(streams, labels, what, describe)
            if difference:
                problems.append(f"{name}: {difference}")
            elif not cut and len(streams[0]) != len(streams[1]):
                problems.append(f"{name}: {plural(len(streams[0]), what)} in release {labels[0]}, "
                                f"{len(streams[1])} in release {labels[1]}")
        counts[0] += min(len(segment.pixels) for segment in pair)
        counts[1] += min(len(segment.status) for segment in pair)
        if cut:
            scripted = [(len(segment.pixels) + segment.lost[0], len(segment.status) + segment.lost[1])
                        for segment in pair]
            if scripted[0] != scripted[1]:
                problems.append(f"{name}: delivered and lost make {scripted[0][0]} pixels and {scripted[0][1]} "
                                f"status words in release {labels[0]}, {scripted[1][0]} and {scripted[1][1]} "
                                f"in release {labels[1]}")

        # Segments on either side of an announced reset go into the table
        if cut or not pair[0].start.startswith(("rst_n", "the start")):
            for label, segment in zip(labels, pair):
                lost = segment.lost if cut else ("-", "-")
                closing = segment.closing if cut else ("-", "-")
                rows.append((name, label, len(segment.pixels), len(segment.status), closing[0], closing[1],
                             lost[0], lost[1], segment.reset_cycle if cut else "-"))
    return problems, rows, counts


def figure_rows(log):
    """Figures of one log as (name, value) in the bench's order"""
    rows = []
    for kind, values in log.figures:
        if kind == "throughput":
            rows.append(("workload: source pixels per clock (FIGURE)", values[0]))
        elif kind == "swap rate":
            rows.append((f"workload: lowest rate over a {values[1]}-clock window spanning a bank swap", values[0]))
            rows.append(("workload: bank swaps inside frames", values[2]))
        elif kind == "panel latency":
            rows.append(("panel: worst base latency, cycles", values[0]))
        elif kind == "full-rate latency":
            rows.append(("panel full_rate: worst base latency, cycles", values[0]))
        elif kind == "part worst":
            rows.append((f"hidden {values[0]}: worst frame start, cycles", values[4]))
        elif kind == "held start":
            part, frame = values[0], values[1]
            rows.append((f"hidden {part}: base frame {frame} at the output, cycles after its offer", values[2]))
            rows.append((f"hidden {part}: base frame {frame}, cycles after its first band (limit {values[4]})",
                         values[3]))
        elif kind == "refusal":
            rows.append((f"hidden {values[0]}: base frame {values[1]}, refused clocks before the first beat",
                         values[4]))
        elif kind == "band before offer":
            rows.append((f"hidden {values[0]}: base frame {values[1]}, refused clocks before the first beat",
                         "band in first"))
        elif kind == "missed slots":
            rows.append((f"hidden {values[0]}: panel slots missed", values[2]))
    return rows


def print_table(header, rows, left=1):
    """Rows under a header, the first left columns flush left and the rest flush right"""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column < left else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json that lists the bench's runs")
    parser.add_argument("releases", nargs=2, metavar="LABEL=FOLDER",
                        help="a release and the folder of its logs, TEST_SEED.log, new release first")
    parser.add_argument("--base-latency", type=int, default=5,
                        help="most cycles from a base pixel's acceptance to its output in the panel run")
    parser.add_argument("--mask-read", action="append", default=[], metavar="ADDRESS:BITS",
                        help="bits (hex) cleared in both releases' status words read from a register address (hex) "
                             "before they are compared, for a field that only the new release has")
    args = parser.parse_args()

    masks = {}
    for option in args.mask_read:
        address, _, bits = option.partition(":")
        try:
            masks[f"{int(address, 16):02x}"] = int(bits, 16)
        except ValueError:
            parser.error(f"give --mask-read as ADDRESS:BITS in hex, not '{option}'")

    labels = []
    folders = []
    for release in args.releases:
        label, _, folder = release.partition("=")
        if not label or not folder:
            parser.error(f"give a release as LABEL=FOLDER, not '{release}'")
        labels.append(label)
        folders.append(Path(folder))

    failed = 0
    masked = [0, 0]
    cut_rows = []
    figures = {}
    try:
        runs = runs_of(args.design)
    except (LogError, OSError, KeyError, ValueError) as error:
        print(f"compare-release: FAIL, {error}")
        return 1
    print(f"Release {labels[0]} against release {labels[1]}, run by run")
    for test, seed in runs:
        run = f"{test} seed {seed}"
        try:
            logs = [RunLog(folder / f"{test}_{seed}.log", masks) for folder in folders]
        except LogError as error:
            print(f"{run}: FAIL, {error}")
            failed += 1
            continue

        masked = [total + log.masked for total, log in zip(masked, logs)]
        problems = [f"release {label} {failure}" for label, log in zip(labels, logs) for failure in log.failures]
        differences, rows, counts = compare_run(logs, labels)
        problems += differences
        cut_rows += [(run,) + row for row in rows]

        for label, log in zip(labels, logs):
            missing = set(REQUIRED_FIGURES.get(test, ())) - {kind for kind, _ in log.figures}
            if missing and not log.failures:
                problems.append(f"release {label} prints no {', no '.join(sorted(missing))} figure")
            for name, value in figure_rows(log):
                figures.setdefault(name, {})[label] = value

        if problems:
            failed += 1
            print(f"{run}: FAIL, {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
            for problem in problems[1:6]:
                print(f"    {problem}")
        else:
            cuts = sum(1 for row in rows if row[-1] != "-") // 2
            print(f"{run}: PASS, {plural(counts[0], 'output pixel')} and {plural(counts[1], 'status word')} equal"
                  + (f", compared up to {plural(cuts, 'reset')} in mid-traffic" if cuts else ""))

    if masks:
        fields = ", ".join(f"{bits:08x} of address {address}" for address, bits in masks.items())
        print(f"\nMasked bits {fields}: {masked[0]} status words of release {labels[0]} and {masked[1]} of "
              f"release {labels[1]}")

    if cut_rows:
        print()
        print("Resets in mid-traffic: transfers delivered in each segment, those of them after rst_n fell, and "
              "those lost at its reset")
        print_table(("Run", "Segment", "Release", "Pixels", "Status", "Pixels after fall", "Status after fall",
                     "Lost pixels", "Lost status", "Reset at cycle"), cut_rows, left=2)

    if figures:
        print()
        print("Figures of the bench")
        print_table(("Figure", f"Release {labels[0]}", f"Release {labels[1]}"),
                    [(name, values.get(labels[0], "-"), values.get(labels[1], "-")) for name, values in figures.items()])

    # The bench's own limit on base latency is six cycles. The specification gives the new release five
    # without back-pressure, which the panel run's part full_rate measures with the output always ready.
    # Its first part paces the output like the panel, where pacing can hold a pixel while the output holds
    # the one ahead of it.
    latency = figures.get("panel full_rate: worst base latency, cycles", {}).get(labels[0])
    late = latency is None or int(latency) > args.base_latency
    if latency is None:
        print(f"\nrelease {labels[0]} prints no worst base latency in its panel run's part full_rate")
    else:
        print(f"\nrelease {labels[0]}: worst base latency {latency} cycles, limit {args.base_latency}")

    print()
    verdict = "FAIL" if failed or late else "PASS"
    print(f"compare-release: {verdict}, {len(runs) - failed} of {len(runs)} runs equal, {failed} failed"
          + (", base latency over its limit" if late else ""))
    return 1 if failed or late else 0


if __name__ == "__main__":
    sys.exit(main())
