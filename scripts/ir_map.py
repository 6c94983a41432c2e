#!/usr/bin/env python3
import argparse
import csv
import math
import struct
import sys
import zlib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LIMIT_PCT = 3.0                      # static drop per rail, from the specification's limits

# 5 x 7 FONT
# Each glyph is seven rows of five bits, most significant bit on the left.
GLYPHS = {
    " ": [0, 0, 0, 0, 0, 0, 0],
    ".": [0, 0, 0, 0, 0, 12, 12],
    ",": [0, 0, 0, 0, 12, 4, 8],
    "-": [0, 0, 0, 31, 0, 0, 0],
    "%": [24, 25, 2, 4, 8, 19, 3],
    "0": [14, 17, 19, 21, 25, 17, 14],
    "1": [4, 12, 4, 4, 4, 4, 14],
    "2": [14, 17, 1, 2, 4, 8, 31],
    "3": [31, 2, 4, 2, 1, 17, 14],
    "4": [2, 6, 10, 18, 31, 2, 2],
    "5": [31, 16, 30, 1, 1, 17, 14],
    "6": [6, 8, 16, 30, 17, 17, 14],
    "7": [31, 1, 2, 4, 8, 8, 8],
    "8": [14, 17, 17, 14, 17, 17, 14],
    "9": [14, 17, 17, 15, 1, 2, 12],
    "A": [14, 17, 17, 31, 17, 17, 17],
    "D": [28, 18, 17, 17, 17, 18, 28],
    "I": [14, 4, 4, 4, 4, 4, 14],
    "L": [16, 16, 16, 16, 16, 16, 31],
    "M": [17, 27, 21, 21, 17, 17, 17],
    "O": [14, 17, 17, 17, 17, 17, 14],
    "P": [30, 17, 17, 30, 16, 16, 16],
    "R": [30, 17, 17, 30, 20, 18, 17],
    "S": [15, 16, 16, 14, 1, 1, 30],
    "T": [31, 4, 4, 4, 4, 4, 4],
    "V": [17, 17, 17, 17, 17, 10, 4],
    "W": [17, 17, 17, 21, 21, 21, 10],
    "m": [0, 0, 26, 21, 21, 17, 17],
    "u": [0, 0, 17, 17, 17, 19, 13],
}

EMPTY = (48, 48, 48)
WHITE = (255, 255, 255)
BACKGROUND = (0, 0, 0)


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_voltages(path, rail):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            fail(f"{path} is empty")
        if [field.strip() for field in header] != HEADER:
            fail(f"{path} line 1: header is {','.join(header)!r}, expected {','.join(HEADER)!r}")
        points = []
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                fail(f"{path} line {number}: {len(row)} fields, expected {len(HEADER)}")
            if row[1].strip() != rail:
                fail(f"{path} line {number}: terminal {row[1]!r} is not on rail {rail}")
            try:
                values = [float(field) for field in row[3:6]]
            except ValueError:
                fail(f"{path} line {number}: cannot read {','.join(row[3:6])!r} as x, y and voltage")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number}: {','.join(row[3:6])!r} is not finite")
            points.append(values)
    if not points:
        fail(f"{path} holds a header and no pins")
    return np.array(points)


def read_die(path):
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.replace("(", " ").replace(")", " ").split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"] and units:
                    x1, y1, x2, y2 = (float(word) / units for word in words[1:5])
                    return x1, y1, x2, y2
                elif words[:1] == ["COMPONENTS"]:
                    break
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the die area from {path}: {error}")
    fail(f"{path} has no UNITS and DIEAREA before its components")


def colour(fraction):
    # Blue through cyan, green and yellow to red.
    stops = np.array([[0, 0, 255], [0, 255, 255], [0, 255, 0], [255, 255, 0], [255, 0, 0]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    lower = np.minimum(position.astype(int), len(stops) - 2)
    weight = (position - lower)[..., None]
    return ((1 - weight) * stops[lower] + weight * stops[lower + 1]).round().astype(np.uint8)


def draw_text(image, text, x, y, size, ink=WHITE):
    for character in text:
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise KeyError(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits & (16 >> column):
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = ink
        x += 6 * size


def text_width(text, size):
    return 6 * size * len(text) - size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    try:
        with open(path, "wb") as handle:
            handle.write(png)
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="Map the static drop of one rail from a voltage CSV to a PNG.")
    parser.add_argument("csv", help="voltage per instance supply pin")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage (V)")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size (um)")
    die = parser.add_mutually_exclusive_group()
    die.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die size (um)")
    die.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the die")
    parser.add_argument("--full-scale", type=float, metavar="MV", help="drop shown red (mV)")
    args = parser.parse_args()

    points = read_voltages(args.csv, args.rail)
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]
    drop = 1000 * (args.supply - volts if args.rail == "VDD" else volts)

    # DIE AND BINS
    if args.def_file:
        die_x1, die_y1, die_x2, die_y2 = read_die(args.def_file)
    elif args.die:
        die_x1, die_y1, die_x2, die_y2 = 0.0, 0.0, args.die[0], args.die[1]
    else:
        die_x1, die_y1 = 0.0, 0.0
        die_x2 = math.ceil(x.max() / args.bin) * args.bin
        die_y2 = math.ceil(y.max() / args.bin) * args.bin
    outside = (x < die_x1) | (x > die_x2) | (y < die_y1) | (y > die_y2)
    if outside.any():
        index = int(np.argmax(outside))
        fail(f"{args.csv}: pin at ({x[index]:.3f}, {y[index]:.3f}) lies outside the die")
    columns = max(1, math.ceil((die_x2 - die_x1) / args.bin))
    rows = max(1, math.ceil((die_y2 - die_y1) / args.bin))
    column = np.minimum(((x - die_x1) / args.bin).astype(int), columns - 1)
    row = np.minimum(((y - die_y1) / args.bin).astype(int), rows - 1)
    worst_bin = np.full((rows, columns), -np.inf)
    np.maximum.at(worst_bin, (row, column), drop)

    # SCALE
    # Red is the worst drop, or the limit when the rail meets it, so that a passing map never looks alarming.
    limit = 10 * LIMIT_PCT * args.supply
    worst = float(drop.max())
    full_scale = args.full_scale if args.full_scale else max(worst, limit)
    if full_scale <= 0:
        fail(f"full scale of {full_scale} mV")

    # PICTURE
    pixels = max(1, round(300 / columns))
    map_width, map_height = columns * pixels, rows * pixels
    size = 2
    margin = 6
    title_height = 7 * size + 2 * margin
    bar_width = 12
    label_width = text_width("000.0 mV", size)
    width = margin + map_width + 2 + 3 * margin + bar_width + margin + label_width + margin
    height = title_height + map_height + 2 + margin
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    tiles = np.where(np.isfinite(worst_bin)[..., None], colour(worst_bin / full_scale), np.array(EMPTY, np.uint8))
    tiles = np.flipud(tiles).repeat(pixels, axis=0).repeat(pixels, axis=1)
    left, top = margin + 1, title_height + 1
    image[top:top + map_height, left:left + map_width] = tiles
    image[top - 1, left - 1:left + map_width + 1] = WHITE
    image[top + map_height, left - 1:left + map_width + 1] = WHITE
    image[top - 1:top + map_height + 1, left - 1] = WHITE
    image[top - 1:top + map_height + 1, left + map_width] = WHITE

    where = int(np.argmax(drop))
    title = f"{args.rail} DROP, WORST {worst:.1f} mV AT {x[where]:.1f}, {y[where]:.1f} um"
    if text_width(title, size) > width - 2 * margin:
        title = f"{args.rail} DROP, WORST {worst:.1f} mV"
    draw_text(image, title, margin, margin, size)

    # LEGEND
    bar_left = left + map_width + 1 + 3 * margin
    levels = np.linspace(1.0, 0.0, map_height)
    image[top:top + map_height, bar_left:bar_left + bar_width] = colour(levels)[:, None, :]
    label_left = bar_left + bar_width + margin
    draw_text(image, f"{full_scale:.1f} mV", label_left, top, size)
    draw_text(image, "0", label_left, top + map_height - 7 * size, size)
    if limit < full_scale:
        mark = top + round((1 - limit / full_scale) * (map_height - 1))
        image[mark - 1:mark + 2, bar_left - 4:bar_left + bar_width + 4] = WHITE
        label_top = min(max(mark - 7 * size // 2, top + 10 * size), top + map_height - 10 * size)
        draw_text(image, f"{LIMIT_PCT:g}%", label_left, label_top, size)

    write_png(args.png, image)
    print(f"ir_map: {args.rail} {len(drop)} pins, worst {worst:.1f} mV ({worst / 10 / args.supply:.1f}%) "
          f"at ({x[where]:.2f}, {y[where]:.2f}), red at {full_scale:.1f} mV, {args.png}")


if __name__ == "__main__":
    main()
