#!/usr/bin/env python3
# ==============================================================================
# heatmap_png.py : draw a congestion grid as a PNG
# ==============================================================================

import argparse
import struct
import zlib


def colour(percent):
    """Blue under 50%, through green and yellow to red at 100%, magenta over."""
    if percent > 100.0:
        return (255, 0, 255)
    stops = [(0, (20, 30, 90)), (50, (30, 160, 60)), (75, (240, 220, 30)), (100, (230, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stem", help="grid table and outlines, STEM.csv and STEM.boxes")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--area", type=float, nargs=4, help="x0 y0 x1 y1 in um")
    args = parser.parse_args()

    cells = []
    with open(args.stem + ".csv") as handle:
        next(handle)
        for line in handle:
            x0, y0, x1, y1, value = (float(word) for word in line.split(","))
            cells.append((x0, y0, x1, y1, value))
    boxes = []
    with open(args.stem + ".boxes") as handle:
        for line in handle:
            words = line.split()
            boxes.append((words[0], [float(word) for word in words[1:]]))

    die = next(box for kind, box in boxes if kind == "die")
    x0, y0, x1, y1 = args.area if args.area else die
    width = max(1, int((x1 - x0) * args.scale))
    height = max(1, int((y1 - y0) * args.scale))
    pixels = bytearray(width * height * 3)

    def paint(left, bottom, right, top, rgb):
        columns = range(max(0, int((left - x0) * args.scale)), min(width, int((right - x0) * args.scale) + 1))
        for row in range(max(0, int((y1 - top) * args.scale)), min(height, int((y1 - bottom) * args.scale) + 1)):
            for column in columns:
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(rgb)

    for left, bottom, right, top, value in cells:
        paint(left, bottom, right, top, colour(value))

    # Blocks and macros in grey with white outlines: the map's own figure
    # there only counts the layers that they block.
    for kind, (left, bottom, right, top) in boxes:
        if kind != "block":
            continue
        paint(left, bottom, right, top, (70, 70, 70))
        paint(left, bottom, right, bottom, (255, 255, 255))
        paint(left, top, right, top, (255, 255, 255))
        paint(left, bottom, left, top, (255, 255, 255))
        paint(right, bottom, right, top, (255, 255, 255))

    write_png(args.png, width, height, pixels)
    inside = lambda x, y: any(kind == "block" and box[0] <= x < box[2] and box[1] <= y < box[3] for kind, box in boxes)
    worst = max(value for x0_, y0_, x1_, y1_, value in cells if not inside((x0_ + x1_) / 2, (y0_ + y1_) / 2))
    print("%s: %d x %d pixels, worst gcell %.1f%%" % (args.png, width, height, worst))


if __name__ == "__main__":
    main()
