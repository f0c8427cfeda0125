#!/usr/bin/env python3
"""Add a forwarded clock to a chip's Liberty timing model."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"liberty_forwarded_clock: {message}")


def group_end(text, brace):
    """Index just past the brace that closes the one at text[brace]."""
    depth = 0
    position = brace
    while position < len(text):
        character = text[position]
        if character == '"':
            position = text.index('"', position + 1)
        elif text.startswith("/*", position):
            position = text.index("*/", position) + 1
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    fail("unbalanced braces")


def groups(text, pattern, start=0, end=None):
    """Spans (start, end) of the groups whose header matches pattern, from
    the start of their line to their closing brace."""
    end = len(text) if end is None else end
    spans = []
    for match in re.finditer(pattern, text[start:end], flags=re.M):
        line_start = start + match.start()
        brace = text.index("{", start + match.end() - 1)
        spans.append((line_start, group_end(text, brace)))
    return spans


def one_group(text, pattern, what, start=0, end=None):
    spans = groups(text, pattern, start, end)
    if len(spans) != 1:
        fail(f"{len(spans)} groups for {what}, not one")
    return spans[0]


def pin_pattern(name):
    return r'^\s*pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{'


def attribute(text, name):
    match = re.search(r"^\s*" + name + r'\s*:\s*"?([^";]*)"?\s*;', text, flags=re.M)
    return match.group(1) if match else None


def table_values(text, table):
    span = one_group(text, r"^\s*" + table + r"\s*\([^)]*\)\s*\{", table)
    body = text[span[0]:span[1]]
    numbers = re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", body[body.index("values"):])
    return [float(number) for number in numbers]


def read_figures(path):
    figures = {"output": {}, "derate": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) == 3:
                figures["clock"], figures["port"] = fields[1], fields[2]
            elif fields[0] == "derate" and len(fields) == 3:
                figures["derate"][fields[1]] = float(fields[2])
            elif fields[0] == "output" and len(fields) == 5:
                port, transition, delay, value = fields[1:]
                figures["output"].setdefault(port, {})[(transition, delay)] = float(value)
            else:
                fail(f"{path} line {number} not understood: {line.strip()}")
    if "port" not in figures or set(figures["derate"]) != {"early", "late"} or not figures["output"]:
        fail(f"{path} lacks the clock, the derates or the outputs")
    for port, delays in figures["output"].items():
        if len(delays) != 4:
            fail(f"{path} has {len(delays)} of the four delays of {port}")
    return figures


# The writer's own arc of the clock pin, with its templates renamed
def clock_arcs(clock_model, port):
    pin_start, pin_end = one_group(clock_model, pin_pattern(port), f"pin {port} in the clock model")
    arcs = [clock_model[start:end] for start, end in groups(clock_model, r"^\s*timing\s*\(\s*\)\s*\{", pin_start, pin_end)]
    if not arcs:
        fail(f"the clock model has no arc to {port}")
    sources = {attribute(arc, "related_pin") for arc in arcs}
    if len(sources) != 1 or any(attribute(arc, "timing_type") != "rising_edge" for arc in arcs):
        fail(f"the clock model's arcs to {port} are not rising-edge arcs from one pin")
    used = sorted({name for arc in arcs for name in re.findall(r"\(\s*(template_\d+)\s*\)", arc)})
    templates = []
    for name in used:
        start, end = one_group(clock_model, r"^\s*lu_table_template\s*\(\s*" + name + r"\s*\)\s*\{", name)
        templates.append(clock_model[start:end].replace(name, f"forwarded_clock_{name}"))
    arcs = [re.sub(r"\(\s*(template_\d+)\s*\)", r"(forwarded_clock_\1)", arc) for arc in arcs]
    return sources.pop(), arcs, templates


def output_arc(arc, clock, delays, early, derate):
    side = "early" if early else "late"
    delay = "min" if early else "max"
    arc = re.sub(r'(related_pin\s*:\s*)"[^"]*"', f'\\1"{clock}"', arc, count=1)
    for table, transition in (("cell_rise", "rise"), ("cell_fall", "fall")):
        start, end = one_group(arc, r"^\s*" + table + r"\s*\([^)]*\)\s*\{", table)
        indent = re.match(r"\s*", arc[start:end]).group(0).lstrip("\n")
        value = delays[(transition, delay)] / derate[side]
        scalar = f'{indent}{table}(scalar) {{\n{indent}  values("{value:.5f}");\n{indent}}}'
        arc = arc[:start] + scalar + arc[end:]
    return arc


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the model writer's Liberty of the chip")
    parser.add_argument("--clock-model", required=True, help="its Liberty with the clock timed as data")
    parser.add_argument("--figures", required=True, help="delays of the outputs from the clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.model) as handle:
        model = handle.read()
    with open(args.clock_model) as handle:
        clock_model = handle.read()
    figures = read_figures(args.figures)
    port = figures["port"]

    # Outputs
    source, arcs, templates = clock_arcs(clock_model, port)
    edits = []
    for output in figures["output"]:
        pin_start, pin_end = one_group(model, pin_pattern(output), f"pin {output}")
        spans = [span for span in groups(model, r"^\s*timing\s*\(\s*\)\s*\{", pin_start, pin_end)
                 if attribute(model[span[0]:span[1]], "related_pin") == source]
        if len(spans) != 2:
            fail(f"{output} has {len(spans)} arcs from {source}, not an early and a late one")
        texts = [model[start:end] for start, end in spans]
        if any(attribute(text, "timing_type") != "rising_edge" for text in texts):
            fail(f"an arc of {output} from {source} is not a rising-edge arc")
        sums = [sum(table_values(text, "cell_rise")) for text in texts]
        if sums[0] == sums[1]:
            fail(f"the two arcs of {output} from {source} are equal, so neither is the early one")
        for span, text, total in zip(spans, texts, sums):
            edits.append((span, output_arc(text, port, figures["output"][output], total == min(sums), figures["derate"])))

    # Clock pin
    pin_start, pin_end = one_group(model, pin_pattern(port), f"pin {port}")
    if groups(model, r"^\s*timing\s*\(\s*\)\s*\{", pin_start, pin_end):
        fail(f"pin {port} already has arcs")
    close_line = model.rindex("\n", pin_start, model.rindex("}", pin_start, pin_end)) + 1
    edits.append(((close_line, close_line), "".join(arc.strip("\n") + "\n" for arc in arcs)))

    # Templates after the model's own
    last_template = groups(model, r"^\s*lu_table_template\s*\(")[-1][1]
    edits.append(((last_template, last_template), "".join("\n" + template.strip("\n") for template in templates)))

    # Edits from the end of the file, so that the spans before them stay valid
    for (start, end), text in sorted(edits, reverse=True):
        model = model[:start] + text + model[end:]

    # Note for the reader of the view
    cell = re.search(r"^\s*cell\s*\([^)]*\)\s*\{\n", model, flags=re.M)
    note = (f"    /* {port}: arc from {source} written with {port} timed as data. Arcs of the "
            f"{len(figures['output'])} outputs timed against {port}: the flat delays divided by the cell "
            f"derates {figures['derate']['early']} (early) and {figures['derate']['late']} (late), which the "
            f"SDC applies again, at the board load of the flat timing. */\n")
    model = model[:cell.end()] + note + model[cell.end():]

    with open(args.out, "w") as handle:
        handle.write(model)
    print(f"{args.out}: {port} arcs from {source}, {len(figures['output'])} outputs timed from {port}")


if __name__ == "__main__":
    main()
