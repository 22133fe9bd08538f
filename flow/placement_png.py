#!/usr/bin/env python3
# Placement picture
import argparse
import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" '
                  r'height="([\d.]+)" stroke="([^"]+)" fill="([^"]+)"')


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_heat(path, columns, rows):
    heat = [[0] * columns for _ in range(rows)]
    for x, line in enumerate(open(path).read().splitlines()):
        for y, value in enumerate(line.rstrip(",").split(",")):
            if value and int(value) and x < columns and y < rows:
                heat[y][x] = int(value)
    return heat


def main():
    parser = argparse.ArgumentParser(
        description="Draw nextpnr's --placed-svg output as a PNG map of used sites per tile, red by "
                    "density, with the tiles of a router2 congestion map in blue.")
    parser.add_argument("svg")
    parser.add_argument("png")
    parser.add_argument("width", nargs="?", type=int, default=640)
    parser.add_argument("--heat", help="router2 congestion_by_coordinate CSV")
    args = parser.parse_args()
    text = open(args.svg).read()
    header = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if not header:
        sys.exit("placement_png: no viewBox in %s" % args.svg)
    view_width, view_height = float(header.group(1)), float(header.group(2))
    width = args.width
    scale = width / view_width
    height = int(view_height * scale) + 1

    # Count sites and placed cells per tile
    pitch = 50.0
    columns, rows = int(view_width / pitch) + 1, int(view_height / pitch) + 1
    sites = [[0] * columns for _ in range(rows)]
    used = [[0] * columns for _ in range(rows)]
    cells = 0
    for match in RECT.finditer(text):
        x, y, w = (float(match.group(i)) for i in range(1, 4))
        if w > view_width / 2:
            continue
        column, row = int(x / pitch), int(y / pitch)
        sites[row][column] += 1
        if match.group(6) != "none":
            used[row][column] += 1
            cells += 1
    if cells == 0:
        sys.exit("placement_png: no placed cells in %s" % args.svg)
    heat = read_heat(args.heat, columns, rows) if args.heat else [[0] * columns for _ in range(rows)]
    hottest = max(max(row) for row in heat) or 1

    # Shade each tile by the share of its sites in use
    block = max(1, width // columns)
    width, height = columns * block, rows * block
    pixels = []
    for row in range(rows):
        line = []
        for column in range(columns):
            if heat[row][column]:
                level = min(1.0, 0.3 + heat[row][column] / hottest)
                fade = int(220 * (1 - level))
                colour = [fade, fade, 255]
            elif sites[row][column] == 0:
                colour = [255, 255, 255]
            elif used[row][column] == 0:
                colour = [230, 230, 230]
            else:
                level = min(1.0, 2.0 * used[row][column] / sites[row][column])
                fade = int(190 * (1 - level))
                colour = [255, fade, fade]
            line += colour * block
        pixels += [line] * block
    write_png(args.png, width, height, pixels)
    marked = sum(1 for row in heat for value in row if value)
    print("placement_png: %d placed cells and %d congested tiles drawn into %s (%dx%d)"
          % (cells, marked, args.png, width, height))


if __name__ == "__main__":
    main()
