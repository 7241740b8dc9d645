#!/usr/bin/env python3
"""Picture of a changed layout with the cells that its start lacks."""

import argparse
import re
import struct
import sys
import zlib

import numpy


def components(path):
    """Placed instances of a DEF with master and origin, and the die's units and size."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
        found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return units, die, found


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--macro", action="append", default=[], help="master drawn as a box")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    _, _, start = components(arguments.start)
    units, die, final = components(arguments.final)
    scale = arguments.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.full((height, arguments.width, 3), 255, dtype=numpy.uint8)

    def spot(x, y, colour, size):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        image[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = colour

    # Macros as grey boxes of a fixed size per master, from the final layout
    boxes = {"ddc_tuner": (1332.96, 710.64), "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}
    for name, (master, x, y) in final.items():
        if master in boxes:
            width, depth = boxes[master]
            left = int((x - die[0]) * scale)
            right = int((x + width * units - die[0]) * scale)
            top = height - 1 - int((y + depth * units - die[1]) * scale)
            bottom = height - 1 - int((y - die[1]) * scale)
            image[max(top, 0):bottom, max(left, 0):right] = (215, 215, 215)

    # Start cells light, new cells dark red and larger
    new = 0
    for name, (master, x, y) in final.items():
        if master.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)", master):
            if name in start:
                spot(x, y, (150, 180, 220), 0)
    for name, (master, x, y) in final.items():
        if master.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)", master) and name not in start:
            spot(x, y, (200, 0, 0), 2)
            new += 1
    write_png(arguments.out, image)
    print(f"eco_picture: {new} new cells drawn into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
