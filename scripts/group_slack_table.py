#!/usr/bin/env python3
"""Table of the worst setup and hold slack of every clock and port group.

Reads the TSV files that scripts/group_slack.tcl writes, one for each mode
and corner, for one or more sets of constraints on the same layout:

    group_slack_table.py --set "2.1 at 125 MHz" DIR [--set "2.0 at 115 MHz" DIR] [--rst OUT]

Each DIR holds MODE_CORNER.tsv and MODE_CORNER.log for every mode and
corner given by --modes and --corners. A missing file, a log without the
script's DONE line or an unreadable line fails the run. The verdict is on
the first set: PASS when every group's worst slack is zero or more.
"""

import argparse
import os
import sys

MODES = ["func", "bist", "shift", "capture", "scan_enable"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SHORT = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}

# Order of the rows: single clocks, synchronous pairs, crossings, ports
ORDER = [
    "core_clk", "ev_clk", "out_div_clk", "out_clk", "spi_clk",
    "core_clk to out_div_clk", "out_div_clk to core_clk",
    "ev_clk to core_clk", "core_clk to ev_clk", "spi_clk to core_clk", "core_clk to spi_clk", "rst_n",
    "west inputs", "east outputs", "north inputs", "north outputs",
]


def fail(message):
    print(f"group-slack FAIL: {message}")
    sys.exit(1)


def read_set(folder, modes, corners):
    """Worst slack by (group, check): (slack, mode, corner, start, end)."""
    worst = {}
    for mode in modes:
        for corner in corners:
            stem = os.path.join(folder, f"{mode}_{corner}")
            try:
                with open(stem + ".log", encoding="utf-8", errors="replace") as log:
                    if not any(line.startswith("group-slack DONE") for line in log):
                        fail(f"{stem}.log has no DONE line")
                with open(stem + ".tsv", encoding="utf-8") as tsv:
                    lines = tsv.read().splitlines()
            except OSError as error:
                fail(str(error))
            if not lines:
                fail(f"{stem}.tsv is empty")
            for number, line in enumerate(lines, 1):
                fields = line.split("\t")
                if len(fields) != 8 or fields[0] != mode or fields[1] != corner or fields[3] not in ("setup", "hold"):
                    fail(f"{stem}.tsv line {number} unread: {line!r}")
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail(f"{stem}.tsv line {number}: slack {fields[4]!r}")
                key = (fields[2], fields[3])
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, mode, corner, fields[5], fields[6])
    return worst


def cell(entry):
    if entry is None:
        return "none"
    slack, mode, corner, _, _ = entry
    return f"{slack:+.3f} ({mode}, {SHORT.get(corner, corner)})"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--set", nargs=2, action="append", metavar=("LABEL", "DIR"), required=True)
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--rst", help="write the table here as reStructuredText too")
    args = parser.parse_args()
    modes = args.modes.split()
    corners = args.corners.split()

    sets = [(label, read_set(folder, modes, corners)) for label, folder in args.set]
    keys = set()
    for _, worst in sets:
        keys.update(worst)
    groups = [g for g in ORDER if any(k[0] == g for k in keys)]
    groups += sorted({k[0] for k in keys} - set(ORDER))

    header = ["group", "check"] + [label for label, _ in sets]
    if len(sets) > 1:
        header.append("change (ns)")
    rows = []
    for group in groups:
        for check in ("setup", "hold"):
            entries = [worst.get((group, check)) for _, worst in sets]
            if all(e is None for e in entries):
                continue
            row = [group, check] + [cell(e) for e in entries]
            if len(sets) > 1:
                first, second = entries[0], entries[1]
                row.append(f"{first[0] - second[0]:+.3f}" if first and second else "")
            rows.append(row)

    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    line = "  ".join("=" * w for w in widths)
    table = [line, "  ".join(h.ljust(w) for h, w in zip(header, widths)), line]
    table += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in rows]
    table.append(line)
    print("\n".join(table))

    label, worst = sets[0]
    print()
    for check in ("setup", "hold"):
        entries = [(v, k[0]) for k, v in worst.items() if k[1] == check]
        slack, group = min(entries, key=lambda e: e[0][0])
        print(f"worst {check} of {label}: {slack[0]:+.3f} ns in {group}, {slack[1]} at {slack[2]}, {slack[3]} to {slack[4]}")
    if args.rst:
        with open(args.rst, "w", encoding="utf-8") as rst:
            rst.write("\n".join(table) + "\n")
    failing = sorted(f"{k[0]} {k[1]} {v[0]:+.3f}" for k, v in worst.items() if v[0] < 0)
    if failing:
        fail(f"{label}: " + "; ".join(failing))
    print(f"group-slack PASS: every group of {label} met in {len(modes)} modes at {len(corners)} corners")


if __name__ == "__main__":
    main()
