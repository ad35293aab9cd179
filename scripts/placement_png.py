#!/usr/bin/env python3
# Placement picture from the nextpnr SVG

import argparse
import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" '
                  r'stroke="(#[0-9A-Fa-f]+)" fill="([^"]+)"/>')
VIEW = re.compile(r'viewBox="0 0 ([\d.]+) ([\d.]+)"')

# Palette: no bel, no bel used, then eight shades of the used share
PALETTE = [(255, 255, 255), (225, 225, 225)] + [(255 - 12 * level, 200 - 25 * level, 200 - 25 * level)
                                                for level in range(1, 9)]


def png(width, height, rows):
    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data +
                struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    return (b"\x89PNG\r\n\x1a\n" +
            chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)) +
            chunk(b"PLTE", b"".join(bytes(colour) for colour in PALETTE)) +
            chunk(b"IDAT", zlib.compress(raw, 9)) +
            chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the used bels of a nextpnr placement SVG as a small PNG")
    parser.add_argument("svg")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--block", type=int, default=8, help="pixels per shaded block, about one tile")
    args = parser.parse_args()

    text = open(args.svg).read()
    view = VIEW.search(text)
    if not view:
        print(f"placement_png: {args.svg} has no viewBox")
        return 1
    scale = args.width / float(view.group(1))
    height = int(float(view.group(2)) * scale) + 1
    columns = args.width // args.block
    rows = height // args.block + 1

    # Count the bels and the used ones in each block of the picture
    total = [[0] * columns for _ in range(rows)]
    used = [[0] * columns for _ in range(rows)]
    for match in RECT.finditer(text):
        x, y, w, h = (float(value) for value in match.group(1, 2, 3, 4))
        if w > float(view.group(1)) / 2:
            continue
        column = min(int((x + w / 2) * scale) // args.block, columns - 1)
        row = min(int((y + h / 2) * scale) // args.block, rows - 1)
        total[row][column] += 1
        used[row][column] += match.group(6) != "none"
    placed = sum(map(sum, used))
    if placed == 0:
        print(f"placement_png: {args.svg} shows no placed cell")
        return 1

    # Shade each block by its used share
    pixels = []
    for row in range(rows):
        line = []
        for column in range(columns):
            if total[row][column] == 0:
                level = 0
            elif used[row][column] == 0:
                level = 1
            else:
                level = 2 + min(7, 8 * used[row][column] // total[row][column])
            line += [level] * args.block
        pixels += [line] * args.block
    width = columns * args.block
    height = rows * args.block

    with open(args.png, "wb") as handle:
        handle.write(png(width, height, pixels))
    print(f"placement_png: {placed} used bels drawn into {args.png} ({width}x{height}, "
          f"{args.block}-pixel blocks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
