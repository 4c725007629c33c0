#!/usr/bin/env python3
"""Draws a level's spare groups over its routed DEF as a PNG.

Macros and slices are grey, standard cells light blue, fill is left white,
RVT groups are red and SLVT groups orange; each group's reach (the target
distance, Manhattan) is outlined in its colour. Reads the spare plan's table
for the groups' thresholds and the DEF for their cells.
"""
import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_plan  # noqa: E402

WHITE = (255, 255, 255)
GREY = (150, 150, 150)
CELL = (190, 215, 240)
COLOURS = {"RVT": (210, 30, 30), "SLVT": (240, 140, 0)}
BLACK = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--groups", required=True, help="the spare plan's table (groups.tsv)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEFs of the macros or blocks")
    parser.add_argument("--target", type=float, required=True, help="reach in um")
    parser.add_argument("--scale", type=float, required=True, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cell_sizes = spare_plan.read_lef_sizes(args.lef)
    sizes = dict(cell_sizes, **spare_plan.read_lef_sizes(args.macro_lef))
    units, rows, components = spare_plan.read_def(args.def_file)
    die_x = max(x + sizes.get(m, (0, 0))[0] * units for _, m, x, _, _ in components)
    die_y = max(y + sizes.get(m, (0, 0))[1] * units for _, m, _, y, _ in components)
    with open(args.def_file) as def_file:
        for line in def_file:
            if line.startswith("DIEAREA"):
                words = line.split()
                die_x, die_y = int(words[6]), int(words[7])
                break
    width = int(die_x / units * args.scale) + 1
    height = int(die_y / units * args.scale) + 1
    pixels = bytearray(WHITE * (width * height))

    def box(x0, y0, x1, y1, colour):
        px0 = max(int(x0 / units * args.scale), 0)
        px1 = min(int(x1 / units * args.scale), width - 1)
        py0 = max(int(y0 / units * args.scale), 0)
        py1 = min(int(y1 / units * args.scale), height - 1)
        for py in range(py0, py1 + 1):
            row = (height - 1 - py) * width
            for px in range(px0, px1 + 1):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    def dot(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            row = (height - 1 - py) * width
            pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    groups = {}
    with open(args.groups) as table:
        table.readline()
        for line in table:
            if line.strip():
                name, vt = line.split("\t")[:2]
                groups[name] = vt

    spares = {}
    for name, master, x, y, _ in components:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if name.startswith("spare_"):
            group = name[len("spare_"):].rsplit("_", 1)[0]
            spares.setdefault(group, []).append((x, y, x + w * units, y + h * units))
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        elif master not in cell_sizes:
            box(x, y, x + w * units, y + h * units, GREY)
        else:
            box(x, y, x + w * units, y + h * units, CELL)
    for group, cells in spares.items():
        colour = COLOURS[groups.get(group, "RVT")]
        x0 = min(c[0] for c in cells)
        y0 = min(c[1] for c in cells)
        x1 = max(c[2] for c in cells)
        y1 = max(c[3] for c in cells)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        half = 1.5 * units
        box(cx - half, cy - half, cx + half, cy + half, colour)
        # the reach, a diamond of the target distance
        reach = args.target * args.scale
        ox, oy = cx / units * args.scale, cy / units * args.scale
        steps = int(4 * reach)
        for step in range(steps):
            t = step / steps * 4
            side, f = int(t), t - int(t)
            dx, dy = [(1 - f, f), (-f, 1 - f), (-(1 - f), -f), (f, -(1 - f))][side]
            dot(int(ox + dx * reach), int(oy + dy * reach), colour)
    for px in range(width):
        dot(px, 0, BLACK)
        dot(px, height - 1, BLACK)
    for py in range(height):
        dot(0, py, BLACK)
        dot(width - 1, py, BLACK)
    write_png(args.out, width, height, pixels)
    print(f"spare picture: {len(spares)} groups on {width} x {height} pixels in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
