#!/usr/bin/env python3
"""Sections of two DEF files compared by content: those named must be equal."""

import argparse
import hashlib
import re
import sys


def sections(path):
    digests = {}
    current = None
    digest = None
    with open(path) as stream:
        for line in stream:
            if current is None:
                match = re.match(r"^([A-Z]+) .*;\s*$", line)
                if match and match.group(1) in SECTIONS:
                    current = match.group(1)
                    digest = hashlib.sha256()
            if current is not None:
                digest.update(line.encode())
                if line.startswith(f"END {current}"):
                    digests[current] = digest.hexdigest()
                    current = None
    if current is not None:
        sys.exit(f"{path}: section {current} does not end")
    return digests


SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS", "BLOCKAGES")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--same", nargs="+", required=True, choices=SECTIONS)
    arguments = parser.parse_args()
    before = sections(arguments.before)
    after = sections(arguments.after)
    failed = False
    for name in SECTIONS:
        if name not in before and name not in after and name not in arguments.same:
            continue
        equal = before.get(name) == after.get(name)
        wanted = name in arguments.same
        verdict = "equal" if equal else ("DIFFERS" if wanted else "changed")
        if name not in before or name not in after:
            verdict = "MISSING" if wanted else "only in one"
        print(f"  {name:<12} {verdict}")
        if wanted and (not equal or name not in before or name not in after):
            failed = True
    if failed:
        print("def-sections FAIL")
        sys.exit(1)
    print(f"def-sections PASS: {', '.join(arguments.same)} equal")


if __name__ == "__main__":
    main()
