#!/usr/bin/env python3
"""Short excerpts of a sign-off run for the run records.

Reads the run's report.json and writes one text file: the verdict, each
check's status line, the worst setup and hold paths of each mode, the DRC and
LVS summaries, and power and IR drop of each rail. Fails on a missing report
or a missing check.
"""

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift", "capture", "bist")
SETUP_KINDS = ("setup", "recovery", "output_setup")
HOLD_KINDS = ("hold", "removal", "output_hold")


def fail(message):
    print(f"signoff-excerpts FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def item_slack(item):
    match = re.match(r"^(-?[0-9.]+) ns", item["text"])
    if not match:
        fail(f"unread slack item {item['name']}: {item['text']}")
    return float(match.group(1))


def worst(items, kinds, mode):
    chosen = None
    for item in items:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in kinds or parts[1] != mode:
            continue
        if chosen is None or item_slack(item) < item_slack(chosen):
            chosen = item
    return chosen


def check_lines(name, check, with_items):
    lines = [f"{check['status'].upper():6} {name}"]
    for item in check.get("items", []):
        if with_items or item["status"] != "pass":
            lines.append(f"    {item['status']:5} {item['name']}: {item['text']}")
    for note in check.get("notes", []):
        lines.append(f"    note: {note}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--label", required=True, help="the run's name and commit, printed at the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES), help="modes whose worst paths are listed")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "verdict" not in report:
        fail(f"{args.report} has no verdict or checks")
    for name in ("slack", "drc", "lvs", "power", "ir"):
        if name not in checks:
            fail(f"{args.report} has no check {name}")

    lines = [f"Sign-off excerpts of {args.label}, written by scripts/signoff_excerpts.py", ""]
    lines.append(f"verdict: {report['verdict']}")
    for name, check in checks.items():
        lines.append(f"  {check['status'].upper():6} {name}")
    lines.append("")

    lines.append("Worst setup and hold of each mode (over slow, typical and fast)")
    slack_items = checks["slack"].get("items", [])
    for mode in args.modes:
        for label, kinds in (("setup", SETUP_KINDS), ("hold", HOLD_KINDS)):
            item = worst(slack_items, kinds, mode)
            if item is None:
                fail(f"no {label} item for mode {mode}")
            lines.append(f"  {mode:8} {label:5} {item['name']}: {item['text']}")
    lines.append("")

    for name in ("drc", "lvs"):
        lines.extend(check_lines(name, checks[name], with_items=True))
        lines.append("")
    for name in ("power", "ir"):
        lines.extend(check_lines(name, checks[name], with_items=True))
        figures = checks[name].get("figures", {})
        for figure, value in sorted(figures.items()):
            shown = value.get("value") if isinstance(value, dict) else value
            lines.append(f"    figure {figure} = {shown}")
        lines.append("")

    # The run folder is named as given, not by the cache folder behind it
    given = os.path.dirname(args.report) or "."
    text = "\n".join(lines).replace(os.path.realpath(given), given)
    with open(args.out, "w") as handle:
        handle.write(text.rstrip() + "\n")
    print(f"signoff-excerpts: {len(lines)} lines to {args.out}")


if __name__ == "__main__":
    main()
