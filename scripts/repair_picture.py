#!/usr/bin/env python3
"""Draws the top's outline, its partitions and its repeaters coloured by net group as a PNG."""

import argparse
import collections
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from repair_census import GROUPS, REPEATER_CLASSES, CensusError, census  # noqa: E402

COLOURS = {
    "far-pair requests": (214, 39, 40),
    "far-pair responses": (31, 119, 180),
    "near pair": (44, 160, 44),
    "south band": (255, 127, 14),
    "band logic above the band": (148, 103, 189),
    "control": (127, 127, 127),
}
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
PARTITION_FILL = (235, 235, 235)
BAND_LINE = (160, 160, 160)
LEGEND_WIDTH = 330

# 5 x 7 glyphs, one string a row
GLYPHS = {
    " ": ["00000"] * 7,
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "b": ["10000", "10000", "10110", "11001", "10001", "10001", "11110"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "g": ["00000", "01111", "10001", "10001", "01111", "00001", "01110"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "k": ["10000", "10000", "10010", "10100", "11000", "10100", "10010"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "q": ["00000", "00000", "01101", "10011", "01111", "00001", "00001"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "v": ["00000", "00000", "10001", "10001", "10001", "01010", "00100"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(bytes(BACKGROUND) * width) for _ in range(height)]

    def pixel(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour, fill=None):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                edge = x in (x0, x1) or y in (y0, y1)
                if edge:
                    self.pixel(x, y, colour)
                elif fill is not None:
                    self.pixel(x, y, fill)

    def dot(self, x, y, colour):
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                self.pixel(x + dx, y + dy, colour)

    def text(self, x, y, words, colour, scale=2):
        for character in words:
            glyph = GLYPHS.get(character)
            if glyph is None:
                raise CensusError(f"no glyph for {character!r}")
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(scale):
                            for dx in range(scale):
                                self.pixel(x + column * scale + dx, y + row * scale + dy, colour)
            x += 6 * scale

    def png(self):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="cell or partition LEF (repeat)")
    parser.add_argument("--height", type=int, default=900, help="picture height in pixels")
    parser.add_argument("--output", required=True, help="PNG file")
    options = parser.parse_args()

    try:
        _, _, floorplan, netlist, _, groups = census(options.def_file, options.lef)
    except (OSError, ValueError, CensusError) as error:
        print(f"repair_picture: {error}", file=sys.stderr)
        return 1

    margin = 10
    die_width, die_height = floorplan.die[2] - floorplan.die[0], floorplan.die[3] - floorplan.die[1]
    scale = (options.height - 2 * margin) / die_height
    plot_width = int(die_width * scale) + 2 * margin
    canvas = Canvas(plot_width + LEGEND_WIDTH, options.height)
    place = lambda x, y: (margin + int(x * scale), options.height - margin - int(y * scale))  # noqa: E731

    # outline, partitions, band
    x0, y0 = place(0, die_height)
    x1, y1 = place(die_width, 0)
    canvas.box(x0, y0, x1, y1, OUTLINE)
    for box in floorplan.partitions.values():
        left, top = place(box[0], box[3])
        right, bottom = place(box[2], box[1])
        canvas.box(left, top, right, bottom, OUTLINE, PARTITION_FILL)
    _, band = place(0, floorplan.band_top)
    for x in range(x0, x1 + 1, 2):
        canvas.pixel(x, band, BAND_LINE)

    # repeaters
    counts = collections.Counter()
    for group in GROUPS:
        for instance, (_, label) in groups.items():
            if label != group or netlist.cells[instance]["class"] not in REPEATER_CLASSES:
                continue
            canvas.dot(*place(*netlist.cells[instance]["centre"]), COLOURS[group])
            counts[group] += 1

    # legend
    y = margin + 10
    canvas.text(plot_width + 10, y, "repeaters", OUTLINE)
    y += 30
    for group in GROUPS:
        canvas.box(plot_width + 10, y, plot_width + 20, y + 10, COLOURS[group], COLOURS[group])
        canvas.text(plot_width + 28, y - 1, group, OUTLINE)
        canvas.text(plot_width + 28, y + 17, f"{counts[group]}", OUTLINE)
        y += 44

    Path(options.output).write_bytes(canvas.png())
    print(f"repair_picture: {sum(counts.values())} repeaters, {canvas.width} x {canvas.height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
