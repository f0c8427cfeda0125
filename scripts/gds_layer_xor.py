#!/usr/bin/env python3
"""Layers on which two chip GDS files differ, by KLayout's strmxor."""

import argparse
import re
import subprocess
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--may-differ", nargs="*", default=[],
                        help="layer/datatype pairs whose shapes may change, such as 10/0")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    command = ["strmxor", "-u", f"-n={arguments.threads}", arguments.before, arguments.after]
    result = subprocess.run(command, capture_output=True, text=True)
    text = result.stdout + result.stderr

    # strmxor exits 0 for equal layouts and 1 for different ones
    if result.returncode not in (0, 1):
        print(text[-2000:])
        sys.exit(f"gds-xor FAIL: strmxor exited with {result.returncode}")
    if result.returncode == 0:
        print(f"gds-xor PASS: {arguments.after} equals {arguments.before}")
        return
    if "Result summary" not in text:
        print(text[-2000:])
        sys.exit("gds-xor FAIL: no result summary from strmxor")

    changed = {}
    for line in text[text.index("Result summary"):].splitlines():
        match = re.match(r"^\s+(\d+/\d+)\s+\S+\s+(\d+)\s*/\s*(\d+)\s*$", line)
        if match:
            changed[match.group(1)] = int(match.group(3))
        elif re.match(r"^\s+\d+/\d+", line):
            sys.exit(f"gds-xor FAIL: unread summary line: {line}")
    if not changed:
        sys.exit("gds-xor FAIL: the files differ but the summary names no layer")

    allowed = set(arguments.may_differ)
    unexpected = []
    for layer, count in sorted(changed.items(), key=lambda item: [int(part) for part in item[0].split("/")]):
        status = "may change" if layer in allowed else "UNEXPECTED"
        print(f"  {layer:>7}  {count:7d} differences  {status}")
        if layer not in allowed:
            unexpected.append(layer)
    if unexpected:
        sys.exit(f"gds-xor FAIL: changes on {', '.join(unexpected)}, outside the allowed layers")
    print(f"gds-xor PASS: {len(changed)} layers changed, all among {len(allowed)} allowed ones")


if __name__ == "__main__":
    main()
