#!/usr/bin/env python3
"""Delay and output slew of the kit's output pads at a board load, from their Liberty tables."""

import argparse
import os
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    sys.exit(f"pad_drive: {message}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] != ";" and tokens[end] != "}":
                end += 1
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].complex.setdefault(name, []).append(args)
                position = end + 1
        else:
            fail(f"{path}: cannot read the Liberty near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        fail(f"{path}: the file ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def lookup(library, table, slew, load, where):
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    template = templates.get(table.args[0]) if table.args else None
    if template is None:
        fail(f"{where}: table template {table.args} is not in the library")
    variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
    index = {}
    for number in (1, 2):
        source = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        if not source:
            fail(f"{where}: no index_{number}")
        index[variables[number - 1]] = numbers(source[0][0])
    slews = index.get("input_net_transition") or index.get("input_transition_time")
    loads = index.get("total_output_net_capacitance")
    if slews is None or loads is None:
        fail(f"{where}: the table is indexed by {variables}, not by input slew and load")
    rows = [numbers(row) for row in table.complex.get("values", [[]])[0]]
    slew_first = variables[0] != "total_output_net_capacitance"
    if not slew_first:
        rows = [list(column) for column in zip(*rows)]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        fail(f"{where}: the values do not match the table's indices")
    if not slews[0] <= slew <= slews[-1]:
        fail(f"{where}: input slew {slew} ns lies outside the table ({slews[0]} to {slews[-1]} ns)")
    if not loads[0] <= load <= loads[-1]:
        fail(f"{where}: load {load} pF lies outside the table ({loads[0]} to {loads[-1]} pF)")
    return bilinear(slews, loads, rows, slew, load)


def bracket(axis, value):
    for low in range(len(axis) - 1):
        if axis[low] <= value <= axis[low + 1]:
            return low, (value - axis[low]) / (axis[low + 1] - axis[low])
    return len(axis) - 2, 1.0


def bilinear(slews, loads, rows, slew, load):
    row, across = bracket(slews, slew)
    column, along = bracket(loads, load)
    low = rows[row][column] * (1 - along) + rows[row][column + 1] * along
    high = rows[row + 1][column] * (1 - along) + rows[row + 1][column + 1] * along
    return low * (1 - across) + high * across


def pad_drive(library, cell, slew, load, where):
    pads = [pin for pin in cell.children("pin") if pin.attributes.get("is_pad") == "true"
            and pin.attributes.get("direction") in ("output", "inout")]
    if len(pads) != 1:
        fail(f"{where}: expected one output pad pin, found {len(pads)}")
    pad = pads[0]
    if "max_capacitance" not in pad.attributes:
        fail(f"{where}: pad pin has no max_capacitance")
    arcs = [timing for timing in pad.children("timing") if timing.attributes.get("related_pin") == "c2p"
            and timing.attributes.get("timing_type", "combinational") == "combinational"]
    if len(arcs) != 1:
        fail(f"{where}: expected one arc from c2p to the pad, found {len(arcs)}")
    figures = {"drive_ma": pad.attributes.get("drive_current", ""),
               "max_capacitance": float(pad.attributes["max_capacitance"])}
    for name in TABLES:
        tables = arcs[0].children(name)
        if len(tables) != 1:
            fail(f"{where}: no {name} table on the arc from c2p")
        figures[name] = lookup(library, tables[0], slew, load, f"{where} {name}")
    return figures


def output_pads(library):
    names = []
    for cell in library.children("cell"):
        for pin in cell.children("pin"):
            related = [timing.attributes.get("related_pin") for timing in pin.children("timing")]
            if pin.attributes.get("is_pad") == "true" and "c2p" in related:
                names.append(cell.args[0])
    return names


def order(name):
    match = re.match(r"(.*?)(\d+)mA$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE",
                        help="I/O Liberty of one corner; give it once a corner")
    parser.add_argument("--cell", action="append", default=[],
                        help="output pad to report, which must be in every library; "
                             "the default is every output pad, the three plain ones required")
    parser.add_argument("--load-pf", type=float, default=10.0)
    parser.add_argument("--input-slew-ns", type=float, default=0.2, help="slew at the c2p pin")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText list-table")
    args = parser.parse_args()

    required = args.cell or ["sg13g2_IOPadOut4mA", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA"]
    results = []
    thresholds = set()
    for entry in args.lib:
        corner, _, path = entry.partition("=")
        if not path:
            fail(f"--lib {entry}: expected CORNER=FILE")
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
        library = parse(path)
        low = library.attributes.get("slew_lower_threshold_pct_rise")
        high = library.attributes.get("slew_upper_threshold_pct_rise")
        if low is None or high is None:
            fail(f"{path}: no slew thresholds")
        thresholds.add(f"{float(low):g}% to {float(high):g}%")
        cells = {cell.args[0]: cell for cell in library.children("cell")}
        found = output_pads(library)
        for name in required:
            if name not in cells:
                fail(f"{path}: no cell {name}")
            if name not in found:
                fail(f"{path}: {name} has no arc from c2p to its pad")
        for name in sorted(args.cell or found, key=order):
            figures = pad_drive(library, cells[name], args.input_slew_ns, args.load_pf, f"{path} {name}")
            results.append((corner, name, figures))

    heading = ["corner", "cell", "drive (mA)", "rise delay (ns)", "fall delay (ns)",
               "rise slew (ns)", "fall slew (ns)", "max_capacitance (pF)"]
    lines = [[corner, name, figures["drive_ma"]] +
             [f"{figures[table]:.2f}" for table in TABLES] + [f"{figures['max_capacitance']:.2f}"]
             for corner, name, figures in results]
    print(f"load {args.load_pf:g} pF, slew at c2p {args.input_slew_ns:g} ns, "
          f"output slews from {' and '.join(sorted(thresholds))} of the swing")
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for line in [heading] + lines:
            print("\n".join(f"   {'*' if column == 0 else ' '} - {value}" for column, value in enumerate(line)))
    else:
        widths = [max(len(str(line[column])) for line in [heading] + lines) for column in range(len(heading))]
        for line in [heading] + lines:
            print("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())


if __name__ == "__main__":
    main()
