import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

BACKGROUND = (236, 236, 236)   # no cell terminal in the bin: a macro, a channel or the margin
COLOURS = [(48, 18, 59), (70, 107, 227), (40, 187, 236), (50, 241, 151), (164, 252, 60),
           (237, 208, 58), (251, 128, 34), (210, 49, 5), (122, 4, 3)]

# A 3 x 5 font for the scale's figures
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "m": "000000111111101",
    "V": "101101101101010", " ": "000000000000000",
}


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    low = int(position)
    high = min(low + 1, len(COLOURS) - 1)
    weight = position - low
    return tuple(round(COLOURS[low][i] * (1 - weight) + COLOURS[high][i] * weight) for i in range(3))


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_text(pixels, text, left, top, scale):
    for offset, character in enumerate(text):
        glyph = GLYPHS[character]
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                y = top + row * scale
                x = left + (offset * 4 + column) * scale
                pixels[y:y + scale, x:x + scale] = (0, 0, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="the solver's NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="the net's ideal voltage in volts")
    parser.add_argument("--lef", required=True, help="the level's abstract, for the die size")
    parser.add_argument("--macro", default="tse_top")
    parser.add_argument("--bin", type=float, default=8.0, help="um per pixel, over two rows")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DROP PER BIN
    size = re.search(rf"MACRO {args.macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(args.lef).read_text(), re.S)
    if not size:
        sys.exit(f"drop-map: no SIZE for {args.macro} in {args.lef}")
    columns = int(numpy.ceil(float(size.group(1)) / args.bin))
    rows = int(numpy.ceil(float(size.group(2)) / args.bin))
    worst = numpy.full((rows, columns), numpy.nan)
    count = 0
    with open(args.voltages, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or not {"X location", "Y location", "Voltage"} <= set(reader.fieldnames):
            sys.exit(f"drop-map: unexpected columns {reader.fieldnames} in {args.voltages}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"drop-map: unparsed line {number} of {args.voltages}")
            column = min(max(int(x / args.bin), 0), columns - 1)
            line = min(max(rows - 1 - int(y / args.bin), 0), rows - 1)
            drop = abs(args.supply - volts) * 1e3
            if numpy.isnan(worst[line, column]) or drop > worst[line, column]:
                worst[line, column] = drop
            count += 1
    if count == 0:
        sys.exit(f"drop-map: no terminals in {args.voltages}")
    top = float(numpy.nanmax(worst))

    # IMAGE
    scale = 3
    bar = 24
    margin = 16
    labels = [f"{top:.2f} mV", "0.00 mV"]
    label = 4 * max(len(text) for text in labels) * scale + margin
    pixels = numpy.zeros((rows, columns + margin + bar + margin + label, 3), dtype=numpy.uint8)
    pixels[:, :] = (255, 255, 255)
    pixels[:, :columns] = BACKGROUND
    filled = ~numpy.isnan(worst)
    lookup = numpy.array([colour(step / 255) for step in range(256)], dtype=numpy.uint8)
    steps = numpy.zeros(worst.shape, dtype=int)
    steps[filled] = numpy.round(worst[filled] / top * 255).astype(int)
    pixels[:, :columns][filled] = lookup[steps[filled]]
    for line in range(rows):
        pixels[line, columns + margin:columns + margin + bar] = colour(1 - line / max(rows - 1, 1))
    text_left = columns + margin + bar + margin // 2
    draw_text(pixels, labels[0], text_left, 0, scale)
    draw_text(pixels, labels[1], text_left, rows - 5 * scale, scale)
    write_png(args.out, pixels)
    print(f"drop-map: {count} terminals, worst {top:.3f} mV, {columns} x {rows} bins of {args.bin} um, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
