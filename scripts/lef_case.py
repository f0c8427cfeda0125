"""A copy of a hand-off LEF with one pin's shapes moved by 100 um along x and
its outline widened, as a bad input for the LEF against GDS check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--widen", type=float, required=True, help="um")
    arguments = parser.parse_args()

    moved = 0
    widened = 0
    pin = None
    lines = []
    with open(arguments.lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[:1] == ["SIZE"]:
                match = re.match(r"(\s*SIZE\s+)([\d.]+)(\s+BY.*)", line)
                line = f"{match.group(1)}{float(match.group(2)) + arguments.widen:g}{match.group(3)}\n"
                widened += 1
            elif words[:1] == ["RECT"] and pin == arguments.pin:
                values = [float(value) for value in words[1:5]]
                values[0] -= 100
                values[2] -= 100
                line = "        RECT  " + " ".join(f"{value:g}" for value in values) + " ;\n"
                moved += 1
            lines.append(line)
    if moved == 0 or widened != 1:
        print(f"lef-case: {moved} shapes of {arguments.pin} moved, {widened} SIZE lines widened")
        return 1
    with open(arguments.out, "w") as out:
        out.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
