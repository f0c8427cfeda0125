"""The hand-off LEF abstract against the GDS: the same outline, and each pin
labelled in the GDS inside one of the pin's shapes."""

import argparse
import re
import sys

import klayout.db as db

TEXT_DATATYPE = 25


def read_lef(path, macro):
    size = None
    pins = {}
    pin = None
    inside = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed SIZE line")
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin is not None:
                values = [float(value) for value in words[1:5]]
                if len(values) != 4:
                    raise ValueError(f"{path}:{number}: unparsed RECT line")
                pins[pin].append(values)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
    if size is None:
        raise ValueError(f"{path}: no SIZE for macro {macro}")
    if not pins:
        raise ValueError(f"{path}: no PIN in macro {macro}")
    return size, pins


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    box = top.dbbox()
    texts = {}
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != TEXT_DATATYPE:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            position = shape.text.position()
            texts.setdefault(shape.text.string, []).append(
                (position.x * layout.dbu, position.y * layout.dbu))
    return top.name, box, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macro", default="shingle")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    arguments = parser.parse_args()

    try:
        size, pins = read_lef(arguments.lef, arguments.macro)
        name, box, texts = read_gds(arguments.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"lef-gds FAIL: {error}")
        return 1

    failures = []
    print(f"LEF {arguments.macro}: {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins")
    print(f"GDS {name}: ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f}) um, "
          f"{len(texts)} labels")
    if name != arguments.macro:
        failures.append(f"GDS top cell {name}, LEF macro {arguments.macro}")
    tolerance = arguments.tolerance
    if abs(box.left) > tolerance or abs(box.bottom) > tolerance:
        failures.append(f"GDS outline starts at ({box.left:.3f} {box.bottom:.3f})")
    if abs(box.width() - size[0]) > tolerance or abs(box.height() - size[1]) > tolerance:
        failures.append(f"GDS outline {box.width():.3f} x {box.height():.3f} um against LEF SIZE "
                        f"{size[0]:.3f} x {size[1]:.3f} um")

    # Each pin's label in one of its shapes
    for pin, rects in sorted(pins.items()):
        if not rects:
            failures.append(f"pin {pin} has no shape")
            continue
        for x0, y0, x1, y1 in rects:
            if x0 < -tolerance or y0 < -tolerance or x1 > size[0] + tolerance or y1 > size[1] + tolerance:
                failures.append(f"pin {pin} shape ({x0} {y0} {x1} {y1}) outside the outline")
        positions = texts.get(pin, [])
        if not any(x0 - tolerance <= x <= x1 + tolerance and y0 - tolerance <= y <= y1 + tolerance
                   for x, y in positions for x0, y0, x1, y1 in rects):
            where = ", ".join(f"({x:.1f} {y:.1f})" for x, y in positions) or "nowhere"
            failures.append(f"pin {pin}: GDS label {where}, outside its LEF shapes")
    for label in sorted(set(texts) - set(pins)):
        failures.append(f"GDS label {label} is no LEF pin")

    for failure in failures:
        print(f"lef-gds FAIL: {failure}")
    if failures:
        return 1
    print(f"lef-gds PASS: outline {size[0]:.3f} x {size[1]:.3f} um and {len(pins)} pins agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
