#!/usr/bin/env python3
"""Bond pads of the dies that share one package, as a table or a check."""

import argparse
import math
import re
import sys

PAD_COUNT = 75
SIDES = ("west", "east", "north", "south")
BOND_PREFIX = "IO_BOND_"
PAD_CELL = re.compile(r"sg13g2_IOPad\w+$")
BOND_CELL = re.compile(r"bondpad_(\d+)x(\d+)$")
SUPPLY_CELLS = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)\b")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
TERMINAL = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SECTION = re.compile(r"(COMPONENTS|SPECIALNETS|NETS)\s+(\d+)\s*;$")


class DefError(Exception):
    pass


class Pad:
    def __init__(self, name, instance, cell, x, y):
        self.name = name
        self.instance = instance
        self.cell = cell
        self.x = x
        self.y = y
        self.side = None
        self.position = None


class Die:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.area = None
        self.pads = {}

    @property
    def width(self):
        return self.area[2] - self.area[0]

    @property
    def height(self):
        return self.area[3] - self.area[1]

    @property
    def centre(self):
        return ((self.area[0] + self.area[2]) / 2, (self.area[1] + self.area[3]) / 2)

    def on_side(self, side):
        pads = [pad for pad in self.pads.values() if pad.side == side]
        return sorted(pads, key=lambda pad: pad.position)


def plain(instance):
    return instance.replace("\\", "")


# DEF reading

def read_def(label, path):
    try:
        stream = open(path)
    except OSError as error:
        raise DefError(f"{label}: cannot read {path}: {error.strerror}")

    units = None
    area = None
    ended = False
    section = None
    declared = {}
    counted = {}
    statement = None
    skipping = False
    components = {}
    nets = []

    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            where = f"{label}: {path} line {number}"
            if not text or text.startswith("#"):
                continue

            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+)\s*;", text)
                    if not match:
                        raise DefError(f"{where}: cannot read the units: {text}")
                    units = int(match.group(1))
                elif text.startswith("DIEAREA"):
                    points = POINT.findall(text)
                    if len(points) != 2 or not text.endswith(";"):
                        raise DefError(f"{where}: the die area is not a rectangle of two points: {text}")
                    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                    area = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                elif text.startswith("END DESIGN"):
                    ended = True
                else:
                    match = SECTION.match(text)
                    if match:
                        section = match.group(1)
                        declared[section] = int(match.group(2))
                        counted[section] = 0
                continue

            if text == f"END {section}":
                if statement is not None:
                    raise DefError(f"{where}: the last statement of {section} has no closing semicolon")
                if counted[section] != declared[section]:
                    raise DefError(f"{where}: {section} declares {declared[section]} statements and holds {counted[section]}")
                section = None
                continue

            if text.startswith("- "):
                if statement is not None:
                    raise DefError(f"{where}: a statement begins before the last one ended")
                statement = []
                skipping = False
                counted[section] += 1
            elif statement is None:
                raise DefError(f"{where}: line outside any statement of {section}: {text[:80]}")

            # Nets keep only their terminals, which come ahead of the first
            # option; the routes after it run to hundreds of thousands of lines.
            if section == "COMPONENTS":
                statement.append(text)
            elif not skipping:
                head, plus, _ = text.partition("+")
                statement.append(head)
                skipping = bool(plus)

            if text.endswith(";"):
                body = " ".join(statement).rstrip(";").strip()
                if section == "COMPONENTS":
                    read_component(body, where, components)
                else:
                    read_net(body, nets)
                statement = None

    if section is not None:
        raise DefError(f"{label}: {path}: {section} does not end")
    if not ended:
        raise DefError(f"{label}: {path}: no END DESIGN, the file is cut short")
    if units is None:
        raise DefError(f"{label}: {path}: no UNITS DISTANCE MICRONS")
    if area is None:
        raise DefError(f"{label}: {path}: no DIEAREA")
    if "COMPONENTS" not in declared:
        raise DefError(f"{label}: {path}: no COMPONENTS")
    return units, area, components, nets


def read_component(body, where, components):
    fields = body.split()
    if len(fields) < 3 or fields[0] != "-":
        raise DefError(f"{where}: cannot read the component: {body[:80]}")
    name, cell = fields[1], fields[2]
    if not (PAD_CELL.match(cell) or BOND_CELL.match(cell)):
        return

    placement = PLACEMENT.search(body)
    if not placement:
        raise DefError(f"{where}: pad {plain(name)} ({cell}) has no placement")
    status, x, y, orientation = placement.groups()
    if status != "FIXED":
        raise DefError(f"{where}: pad {plain(name)} ({cell}) is {status}, not FIXED")
    if name in components:
        raise DefError(f"{where}: component {plain(name)} is given twice")
    components[name] = (cell, int(x), int(y), orientation)


def read_net(body, nets):
    fields = body.split(None, 2)
    if len(fields) < 2 or fields[0] != "-":
        return
    terminals = TERMINAL.findall(fields[2] if len(fields) > 2 else "")
    pins = [pin for component, pin in terminals if component == "PIN"]
    if pins:
        nets.append((fields[1], pins, terminals))


# Pads and bond pads

def bond_centre(cell, x, y, orientation, units):
    width, height = (int(size) * units for size in BOND_CELL.match(cell).groups())
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def load_die(label, path):
    die = Die(label, path)
    units, area, components, nets = read_def(label, path)
    die.area = tuple(value / units for value in area)

    port_of = {}
    for net, pins, terminals in nets:
        for component, pin in terminals:
            if pin == "pad" and component != "PIN" and component in components:
                if len(pins) != 1:
                    raise DefError(f"{label}: net {net} joins {plain(component)} to ports {', '.join(pins)}")
                port_of.setdefault(component, set()).add(pins[0])

    errors = []
    pad_instances = {name for name, (cell, *_) in components.items() if PAD_CELL.match(cell)}
    for name, (cell, x, y, orientation) in sorted(components.items()):
        if not BOND_CELL.match(cell):
            continue
        if not name.startswith(BOND_PREFIX) or name[len(BOND_PREFIX):] not in pad_instances:
            errors.append(f"{label}: bond pad {plain(name)} belongs to no pad cell")

    for instance in sorted(pad_instances):
        cell = components[instance][0]
        bond = BOND_PREFIX + instance
        if bond not in components or not BOND_CELL.match(components[bond][0]):
            errors.append(f"{label}: pad {plain(instance)} ({cell}) has no bond pad {plain(bond)}")
            continue

        if cell in SUPPLY_CELLS:
            name = plain(instance)
        else:
            ports = port_of.get(instance, set())
            if len(ports) != 1:
                errors.append(f"{label}: signal pad {plain(instance)} ({cell}) reaches "
                              f"{', '.join(sorted(ports)) or 'no port'}")
                continue
            name = next(iter(ports))
            if port_of.get(bond) != {name}:
                errors.append(f"{label}: the bond pad of {plain(instance)} is not on the net of port {name}")
                continue

        bond_cell, x, y, orientation = components[bond]
        centre = bond_centre(bond_cell, x, y, orientation, units)
        if name in die.pads:
            errors.append(f"{label}: two pads are named {name}")
            continue
        die.pads[name] = Pad(name, plain(instance), cell, centre[0] / units, centre[1] / units)

    for pad in die.pads.values():
        distances = {
            "west": pad.x - die.area[0],
            "east": die.area[2] - pad.x,
            "south": pad.y - die.area[1],
            "north": die.area[3] - pad.y,
        }
        nearest = min(distances.values())
        sides = [side for side in SIDES if distances[side] == nearest]
        if nearest < 0:
            errors.append(f"{label}: the bond pad of {pad.name} lies outside the die")
        elif len(sides) > 1:
            errors.append(f"{label}: the bond pad of {pad.name} is as near the {sides[0]} side as the {sides[1]}")
        else:
            pad.side = sides[0]

    for side in SIDES:
        pads = [pad for pad in die.pads.values() if pad.side == side]
        pads.sort(key=lambda pad: along(pad))
        for position, pad in enumerate(pads, 1):
            pad.position = position
        for first, second in zip(pads, pads[1:]):
            if along(first) == along(second):
                errors.append(f"{label}: {first.name} and {second.name} stand at the same place on the {side} side")

    if errors:
        raise DefError("\n".join(errors))
    return die


def along(pad):
    return pad.y if pad.side in ("west", "east") else pad.x


# Comparison

def compare(dies, count):
    failures = []
    for die in dies:
        if len(die.pads) != count:
            failures.append(f"{die.label} has {len(die.pads)} pads, not {count}")
    for second in dies[1:]:
        failures += compare_pair(dies[0], second)
    return failures


def compare_pair(first, second):
    failures = []
    for name in sorted(set(first.pads) | set(second.pads)):
        if name not in second.pads:
            failures.append(f"{name} is on {first.label} and not on {second.label}")
            continue
        if name not in first.pads:
            failures.append(f"{name} is on {second.label} and not on {first.label}")
            continue
        one, other = first.pads[name], second.pads[name]
        if (one.side, one.position) != (other.side, other.position):
            failures.append(
                f"{name} is {one.side} {one.position} on {first.label} and {other.side} {other.position} on {second.label}")
        if one.cell != other.cell:
            failures.append(f"{name} is {one.cell} on {first.label} and {other.cell} on {second.label}")
    return failures


def moves(dies):
    first, second = dies
    (x1, y1), (x2, y2) = first.centre, second.centre
    result = {}
    for name, pad in first.pads.items():
        other = second.pads[name]
        result[name] = ((other.x - x2) - (pad.x - x1), (other.y - y2) - (pad.y - y1))
    return result


# Table

def number(value):
    value = round(value, 3)
    if value == 0:
        return "0"
    return f"{value:.3f}".rstrip("0").rstrip(".")


def pitches(die, side):
    pads = die.on_side(side)
    steps = [along(b) - along(a) for a, b in zip(pads, pads[1:])]
    if not steps:
        return "none"
    low, high = number(min(steps)), number(max(steps))
    return low if low == high else f"{low} to {high}"


INWARD = {"west": (1, 0), "east": (-1, 0), "south": (0, 1), "north": (0, -1)}


def summary(dies, shift):
    first, second = dies
    rows = []
    for side in SIDES:
        pads = first.on_side(side)
        if not pads:
            rows.append((side, "0", "none", "none", "0", "0", "0", "none"))
            continue

        inward_x, inward_y = INWARD[side]
        inward = [shift[pad.name][0] * inward_x + shift[pad.name][1] * inward_y for pad in pads]
        sideways = [abs(shift[pad.name][0] * inward_y) + abs(shift[pad.name][1] * inward_x) for pad in pads]
        distance = [math.hypot(*shift[pad.name]) for pad in pads]
        largest = max(distance)
        at = [pad.name for pad, value in zip(pads, distance) if round(value, 3) == round(largest, 3)]
        if len(at) == len(pads) and len(pads) > 1:
            where = "every pad"
        elif len(at) > 1:
            where = f"{at[0]} and {len(at) - 1} more"
        else:
            where = at[0]

        rows.append((side, str(len(pads)), pitches(first, side), pitches(second, side),
                     number(max(inward, key=abs)), number(max(sideways)), number(largest), where))
    return rows


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_rst(path, dies, shift):
    first, second = dies
    sources = " and ".join(f"{die.path} ({die.label})" for die in dies)
    title = f"Bond pads of {first.label} and {second.label}"
    lines = [
        f".. Generated by scripts/pad_table.py from {sources}. Do not edit by hand.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"Both dies carry the same {len(first.pads)} pads in the same order on every side.",
        "Each position is the centre of a pad's bond pad in um, from the lower left",
        "corner of its own die. The move is the shift of that centre from",
        f"{first.label} to {second.label} when both dies are centred on one point, with x",
        "to the east and y to the north. The summary splits it into its part toward",
        "the die centre (inward) and its part along the side. A bond wire changes",
        "its length by at most the move.",
        "",
        "Summary",
        "=======",
        "",
    ]

    lines += simple_table(
        ["die", "width (um)", "height (um)", "pads"],
        [(die.label, number(die.width), number(die.height), str(len(die.pads))) for die in dies])
    lines.append("")
    lines += simple_table(
        ["side", "pads", f"pitch on {first.label} (um)", f"pitch on {second.label} (um)",
         "inward (um)", "along (um)", "largest move (um)", "at"],
        summary(dies, shift))
    lines.append("")

    for side in SIDES:
        pads = first.on_side(side)
        title = f"{side.capitalize()} side, {len(pads)} pads"
        lines += [title, "=" * len(title), ""]
        rows = []
        for pad in pads:
            other = second.pads[pad.name]
            dx, dy = shift[pad.name]
            rows.append((str(pad.position), pad.name, pad.cell,
                         number(pad.x), number(pad.y), number(other.x), number(other.y),
                         number(dx), number(dy), number(math.hypot(dx, dy))))
        lines += simple_table(
            ["position", "pad", "cell", f"{first.label} x", f"{first.label} y",
             f"{second.label} x", f"{second.label} y", "move x", "move y", "move"],
            rows)
        lines.append("")

    with open(path, "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")


def write_tsv(path, dies, shift):
    first, second = dies
    sources = " and ".join(f"{die.path} ({die.label})" for die in dies)
    header = ["side", "position", "pad", "instance", "cell",
              f"{first.label}_x_um", f"{first.label}_y_um", f"{second.label}_x_um", f"{second.label}_y_um",
              "move_x_um", "move_y_um", "move_um"]
    lines = [f"# Generated by scripts/pad_table.py from {sources}. Do not edit by hand.", "\t".join(header)]
    for side in SIDES:
        for pad in first.on_side(side):
            other = second.pads[pad.name]
            dx, dy = shift[pad.name]
            lines.append("\t".join([side, str(pad.position), pad.name, pad.instance, pad.cell,
                                    number(pad.x), number(pad.y), number(other.x), number(other.y),
                                    number(dx), number(dy), number(math.hypot(dx, dy))]))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Command line

def die_argument(text):
    label, equals, path = text.partition("=")
    if not equals or not label or not path:
        raise argparse.ArgumentTypeError(f"expected LABEL=PATH, got {text}")
    return label, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="dies", action="append", type=die_argument, required=True,
                        metavar="LABEL=PATH",
                        help="a die's DEF, the reference die first; twice for a table, twice or more for --check,"
                             " which compares each die with the reference")
    parser.add_argument("--check", action="store_true", help="compare the dies and write nothing")
    parser.add_argument("--rst", help="table to write")
    parser.add_argument("--tsv", help="the same table, tab separated")
    parser.add_argument("--pads", type=int, default=PAD_COUNT, help="pads on each die")
    arguments = parser.parse_args()

    name = "package-check" if arguments.check else "package-table"
    labels = [label for label, _ in arguments.dies]
    if len(set(labels)) != len(labels) or len(labels) < 2 or (len(labels) != 2 and not arguments.check):
        print(f"{name} FAIL: give two dies with different labels, or more with --check")
        return 1
    if not arguments.check and not (arguments.rst or arguments.tsv):
        print(f"{name} FAIL: give --rst or --tsv, or --check")
        return 1

    try:
        dies = [load_die(label, path) for label, path in arguments.dies]
    except DefError as error:
        for line in str(error).splitlines():
            print(f"{name} FAIL: {line}")
        return 1

    failures = compare(dies, arguments.pads)
    for failure in failures:
        print(f"{name} FAIL: {failure}")
    if failures:
        return 1

    for die in dies:
        print(f"{die.label}: die {number(die.width)} x {number(die.height)} um, {len(die.pads)} pads, {die.path}")
    first = dies[0]
    for second in dies[1:]:
        pair = [first, second]
        shift = moves(pair)
        for side, count, pitch, other_pitch, inward, sideways, distance, where in summary(pair, shift):
            print(f"{side:<6} {count:>3} pads, pitch {pitch} um on {first.label} and {other_pitch} um on {second.label},"
                  f" inward {inward} um, along {sideways} um, largest move {distance} um ({where})")
    shift = moves(dies[:2])

    if arguments.rst:
        write_rst(arguments.rst, dies, shift)
    if arguments.tsv:
        write_tsv(arguments.tsv, dies, shift)
    written = ", ".join(path for path in (arguments.rst, arguments.tsv) if path)
    outcome = f"wrote {written}" if written else "the same sides and order"
    others = " and ".join(die.label for die in dies[1:])
    print(f"{name} PASS: {len(first.pads)} pads on {first.label} and {others}, {outcome}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
