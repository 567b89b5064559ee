#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import FILL_OR_DECAP, TAP, extract  # noqa: E402

MACRO = (150, 170, 200)
OUTLINE = (60, 60, 90)
CELL = (90, 160, 90)
OVER = (220, 30, 30)


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--congestion", required=True, help="the router's congestion report")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    parser.add_argument("--exe", default=os.environ.get("PNR_EXE", "openroad"))
    args = parser.parse_args()
    args.def_file, args.lef = None, []

    facts = extract(args)
    die = facts["die"]
    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(box, color):
        x0, y0, x1, y1 = box
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                row[x] = color

    # MACROS, CELLS AND OVERFLOWED EDGES
    edge = 0.3
    for macro in facts["macros"]:
        x0, y0, x1, y1 = macro["box"]
        fill((x0, y0, x1, y1), MACRO)
        for side in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1),
                     (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
            fill(side, OUTLINE)
    for cell in facts["cells"]:
        if FILL_OR_DECAP.match(cell[0]) or TAP.match(cell[0]):
            continue
        fill((cell[2], cell[3], cell[2] + cell[4], cell[3] + cell[5]), CELL)

    with open(args.congestion) as handle:
        report = handle.read()
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    if "violation type" in report and not boxes:
        raise SystemExit("FAIL congestion map: no box read from the report")
    # Each box is one gcell, about half a micron: draw it larger to be seen.
    for box in boxes:
        x0, y0, x1, y1 = map(float, box)
        fill((x0 - 0.4, y0 - 0.4, x1 + 0.4, y1 + 0.4), OVER)

    write_png(args.png, pixels)
    print(f"{args.png}: {len(boxes)} congested gcells from the report")


if __name__ == "__main__":
    main()
