#!/usr/bin/env python3
"""Map of the static IR drop of one supply rail from the sign-off voltage file."""

import argparse
import csv
import math
import os
import struct
import sys
import zlib

import numpy

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Cells that carry no logic, skipped when naming the nearest instance
PHYSICAL_PREFIXES = ("DECAP_", "FILLER_", "ANTENNA_", "macro_diode_", "IO_", "spare_")

# 5 x 7 glyphs, rows from the top
GLYPHS = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
}

# Colour scale from no drop to the top of the scale
RAMP = [
    (0.00, (32, 42, 120)),
    (0.25, (30, 140, 150)),
    (0.50, (90, 195, 100)),
    (0.75, (245, 225, 50)),
    (1.00, (215, 48, 39)),
]

BACKGROUND = (236, 236, 236)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    names, terminals, xs, ys, volts = [], [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            fail(f"{path}: empty file")
        if [field.strip() for field in header] != HEADER:
            fail(f"{path}: header is {header}, expected {HEADER}")
        for row in reader:
            line = reader.line_num
            if len(row) != len(HEADER):
                fail(f"{path} line {line}: {len(row)} fields, expected {len(HEADER)}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path} line {line}: cannot read the numbers in {row[3:]}")
            if not all(math.isfinite(value) for value in (x, y, volt)):
                fail(f"{path} line {line}: a value is not finite")
            names.append(row[0].replace("\\", ""))
            terminals.append(row[1])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        fail(f"{path}: no node after the header")
    return names, terminals, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_die(def_path):
    if not os.path.isfile(def_path):
        fail(f"{def_path}: no such file")
    units = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    fail(f"{def_path}: DIEAREA comes before UNITS")
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    fail(f"{def_path}: DIEAREA is not a rectangle: {line.strip()}")
                return units, [number / units for number in numbers]
            elif words[:1] == ["COMPONENTS"]:
                break
    fail(f"{def_path}: no DIEAREA")


def read_pins(def_path, units, net):
    points = []
    inside = False
    on_net = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[:1] == ["-"]:
                on_net = "NET" in words and words[words.index("NET") + 1] == net
            elif inside and on_net and ("FIXED" in words or "PLACED" in words):
                at = words.index("(")
                points.append((float(words[at + 1]) / units, float(words[at + 2]) / units))
    return points


def colour_of(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    stops = numpy.array([stop for stop, _ in RAMP])
    colours = numpy.array([colour for _, colour in RAMP], dtype=float)
    channels = [numpy.interp(fraction, stops, colours[:, channel]) for channel in range(3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def nice_ceiling(value):
    if value <= 0:
        return 1.0
    exponent = math.floor(math.log10(value))
    for step in (1, 2, 2.5, 5, 10):
        top = step * 10 ** exponent
        if top >= value:
            return top
    return 10 ** (exponent + 1)


def draw_text(image, text, left, top, colour, scale=2):
    for character in text:
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise KeyError(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + column * scale
                    image[y:y + scale, x:x + scale] = colour
        left += 6 * scale
    return left


def text_width(text, scale=2):
    return len(text) * 6 * scale - scale


def paint(image, top, bottom, left, right, colour):
    height, width, _ = image.shape
    image[max(top, 0):min(bottom, height), max(left, 0):min(right, width)] = colour


def draw_rectangle(image, left, top, right, bottom, colour, width=1):
    image[top:top + width, left:right + 1] = colour
    image[bottom - width + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + width] = colour
    image[top:bottom + 1, right - width + 1:right + 1] = colour


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        for keyword, text in notes.items():
            handle.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\x00" + text.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the die outline")
    parser.add_argument("--png", required=True, help="map to write")
    parser.add_argument("--net", help="supply net; the default is the voltage file's name up to its first dot")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, so its rise above 0 V is mapped")
    parser.add_argument("--label", default="", help="run named in the corner of the map")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--scale-mv", type=float, default=0.0, help="top of the colour scale; 0 picks one")
    args = parser.parse_args()

    net = args.net or os.path.basename(args.voltages).split(".")[0]
    names, terminals, xs, ys, volts = read_voltages(args.voltages)
    units, (die_left, die_bottom, die_right, die_top) = read_die(args.def_path)

    # Drop in mV, as a rise above 0 V on a ground rail
    drop = volts * 1000.0 if args.ground else (args.supply - volts) * 1000.0
    plausible = (drop > -0.01 * args.supply * 1000.0) & (drop < 0.5 * args.supply * 1000.0)
    if not plausible.all():
        bad = int(numpy.argmin(plausible))
        fail(f"{args.voltages}: node {names[bad]}/{terminals[bad]} at {volts[bad]} V is not a plausible "
             f"{'ground' if args.ground else 'supply'} voltage for a {args.supply} V rail")
    outside = (xs < die_left) | (xs > die_right) | (ys < die_bottom) | (ys > die_top)
    if outside.any():
        bad = int(numpy.argmax(outside))
        fail(f"{args.voltages}: node {names[bad]} at ({xs[bad]}, {ys[bad]}) lies outside the die")

    worst = int(numpy.argmax(drop))
    logic = numpy.array([not name.startswith(PHYSICAL_PREFIXES) for name in names])
    nearest = ""
    if logic.any():
        distance = numpy.hypot(xs - xs[worst], ys - ys[worst])
        distance[~logic] = numpy.inf
        nearest = names[int(numpy.argmin(distance))]

    # Feed points: the bond pads in the voltage file, else the net's pins in the DEF
    feeds = [(xs[index], ys[index]) for index, terminal in enumerate(terminals) if terminal == "pad"]
    feed_source = "voltage file"
    if not feeds:
        feeds = read_pins(args.def_path, units, net)
        feed_source = "DEF pins"

    # Layout of the picture
    map_width = int(args.width * 0.72)
    scale = map_width / (die_right - die_left)
    map_height = int(round((die_top - die_bottom) * scale))
    margin = 16
    title_height = 36
    footer_height = 34
    height = title_height + map_height + footer_height
    image = numpy.empty((height, args.width, 3), dtype=numpy.uint8)
    image[:] = WHITE

    # Nodes to pixels, each pixel showing its worst node
    map_left = margin
    map_top = title_height
    columns = numpy.clip(((xs - die_left) * scale).astype(int), 0, map_width - 1)
    rows = numpy.clip(((die_top - ys) * scale).astype(int), 0, map_height - 1)
    grid = numpy.full((map_height, map_width), -numpy.inf)
    numpy.maximum.at(grid, (rows, columns), drop)

    # The supply nodes sit on every other row boundary, which leaves empty
    # pixel rows between them, so each empty pixel takes its worst neighbour.
    # Two passes close those gaps and leave the macros empty.
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=-numpy.inf)
        neighbours = numpy.max([padded[1 + down:1 + down + map_height, 1 + right:1 + right + map_width]
                                for down in (-1, 0, 1) for right in (-1, 0, 1)], axis=0)
        grid = numpy.where(numpy.isfinite(grid), grid, neighbours)

    top_mv = args.scale_mv if args.scale_mv > 0 else nice_ceiling(drop[worst])
    area = image[map_top:map_top + map_height, map_left:map_left + map_width]
    area[:] = BACKGROUND
    seen = numpy.isfinite(grid)
    area[seen] = colour_of(grid[seen] / top_mv)
    draw_rectangle(image, map_left - 1, map_top - 1, map_left + map_width, map_top + map_height, BLACK, 2)

    # Pad feed points
    for x, y in feeds:
        column = map_left + int((x - die_left) * scale)
        row = map_top + int((die_top - y) * scale)
        paint(image, row - 5, row + 6, column - 5, column + 6, BLACK)
        paint(image, row - 3, row + 4, column - 3, column + 4, WHITE)

    # Worst node
    column = map_left + columns[worst]
    row = map_top + rows[worst]
    paint(image, row - 9, row + 10, column - 1, column + 2, BLACK)
    paint(image, row - 1, row + 2, column - 9, column + 10, BLACK)
    draw_rectangle(image, column - 5, row - 5, column + 5, row + 5, WHITE, 1)

    # Colour bar
    bar_left = map_left + map_width + 40
    bar_width = 24
    bar_top = map_top + 24
    bar_bottom = map_top + map_height - 8
    for row in range(bar_top, bar_bottom + 1):
        fraction = (bar_bottom - row) / (bar_bottom - bar_top)
        image[row, bar_left:bar_left + bar_width] = colour_of(numpy.array(fraction))
    draw_rectangle(image, bar_left - 1, bar_top - 1, bar_left + bar_width, bar_bottom + 1, BLACK, 1)
    draw_text(image, "mV", bar_left, map_top, BLACK)
    ticks = 5
    for tick in range(ticks + 1):
        value = top_mv * tick / ticks
        row = bar_bottom - round((bar_bottom - bar_top) * tick / ticks)
        image[row, bar_left + bar_width:bar_left + bar_width + 6] = BLACK
        digits = 2 if top_mv < 5 else 1
        draw_text(image, f"{value:.{digits}f}", bar_left + bar_width + 9, row - 7, BLACK)

    # Titles
    what = "RISE" if args.ground else "DROP"
    draw_text(image, f"{net.upper()} STATIC IR {what}", margin, 10, BLACK)
    if args.label:
        label = args.label.upper()
        draw_text(image, label, args.width - margin - text_width(label), 10, BLACK)
    percent = drop[worst] / (args.supply * 1000.0) * 100.0
    footer_top = map_top + map_height + 12
    legend = draw_text(image, f"WORST {drop[worst]:.2f} mV ({percent:.2f}%)", margin, footer_top, BLACK)
    box = legend + 24
    image[footer_top + 1:footer_top + 13, box:box + 12] = BLACK
    image[footer_top + 3:footer_top + 11, box + 2:box + 10] = WHITE
    draw_text(image, "PAD FEED", box + 20, footer_top, BLACK)

    run = f", {args.label}" if args.label else ""
    write_png(args.png, image, {
        "Title": f"static IR {what.lower()} of {net}{run}",
        "Software": "scripts/ir_map.py, generated from the sign-off voltage file",
    })

    kind = "rise above 0 V" if args.ground else "drop"
    print(f"{net}: {len(volts)} nodes read from {args.voltages}")
    print(f"{net}: worst {kind} {drop[worst]:.3f} mV, {percent:.3f}% of {args.supply} V")
    print(f"{net}: at ({xs[worst]:.2f}, {ys[worst]:.2f}) um, node {names[worst]}/{terminals[worst]}, "
          f"nearest logic instance {nearest or 'none'}")
    print(f"{net}: mean {kind} {drop.mean():.3f} mV, {len(feeds)} pad feed points from the {feed_source}")
    print(f"{net}: map {args.png}, {args.width} x {height} px, {os.path.getsize(args.png) // 1024} kB, "
          f"scale 0 to {top_mv:g} mV")


if __name__ == "__main__":
    main()
