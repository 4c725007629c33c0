#!/usr/bin/env python3
"""Draws the region of a change on a routed top as a PNG.

Standard cells are light blue and slices grey, fill is left white. The
spares that the stage's list names as used are red, with a black outline;
the nets whose routing differs between the start DEF and the changed DEF are
drawn in dark green over the rest, along their wires' centre lines. The
region is the box around the used spares and those wires, with a margin.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_plan  # noqa: E402
from spare_picture import write_png  # noqa: E402

WHITE = (255, 255, 255)
GREY = (150, 150, 150)
CELL = (190, 215, 240)
USED = (210, 30, 30)
WIRE = (0, 120, 40)
BLACK = (0, 0, 0)


def read_nets(path):
    """Net name to the text of its NETS entry."""
    nets, name, text, inside = {}, None, [], False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                name, text = words[1], []
            if name is not None:
                text.append(line)
                if line.rstrip().endswith(";"):
                    nets[name] = "".join(text)
                    name = None
    if not nets:
        sys.exit(f"hold_base_picture: no NETS section in {path}")
    return nets


def segments(text):
    """Centre-line segments ((x0, y0), (x1, y1)) of a net's routing."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    out, last, index, routing = [], None, 0, False
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            last, routing = None, True
        elif not routing:
            pass
        elif word == "RECT":
            index += 10
            continue
        elif word == "(":
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                out.append((last, (x, y)))
            last = (x, y)
            close = words.index(")", index)
            index = close + 1
            continue
        index += 1
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the routed DEF that the change starts from")
    parser.add_argument("--def", dest="def_file", required=True, help="the changed routed DEF")
    parser.add_argument("--edits", required=True, help="the stage's list of spares used and pins edited")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--scale", type=float, required=True, help="pixels per um")
    parser.add_argument("--margin", type=float, default=10.0, help="um around the change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    with open(args.edits) as edits:
        for line in edits:
            words = line.rstrip("\n").split("\t")
            if words[0] == "used":
                used.add(words[1])
    if not used:
        sys.exit(f"hold_base_picture: no used spare in {args.edits}")
    cell_sizes = spare_plan.read_lef_sizes(args.lef)
    sizes = dict(cell_sizes, **spare_plan.read_lef_sizes(args.macro_lef))
    units, _, components = spare_plan.read_def(args.def_file)
    before, after = read_nets(args.start), read_nets(args.def_file)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    wires = [segment for name in changed for segment in segments(after.get(name, ""))]
    boxes = {}
    for name, master, x, y, _ in components:
        if master in sizes:
            w, h = sizes[master]
            boxes[name] = (master, x, y, x + w * units, y + h * units)
    missing = sorted(used - set(boxes))
    if missing:
        sys.exit(f"hold_base_picture: used spares not in the DEF: {missing}")
    xs = [b[1] for n, b in boxes.items() if n in used] + [b[3] for n, b in boxes.items() if n in used]
    ys = [b[2] for n, b in boxes.items() if n in used] + [b[4] for n, b in boxes.items() if n in used]
    for (x0, y0), (x1, y1) in wires:
        xs += [x0, x1]
        ys += [y0, y1]
    margin = args.margin * units
    left, bottom, right, top = min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin
    width = int((right - left) / units * args.scale) + 1
    height = int((top - bottom) / units * args.scale) + 1
    pixels = bytearray(WHITE * (width * height))

    def point(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            row = (height - 1 - py) * width
            pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    def to_px(x, y):
        return int((x - left) / units * args.scale), int((y - bottom) / units * args.scale)

    def box(x0, y0, x1, y1, colour, outline=None):
        px0, py0 = to_px(x0, y0)
        px1, py1 = to_px(x1, y1)
        for py in range(max(py0, 0), min(py1, height - 1) + 1):
            for px in range(max(px0, 0), min(px1, width - 1) + 1):
                edge = px in (px0, px1) or py in (py0, py1)
                point(px, py, outline if outline and edge else colour)

    for name, (master, x0, y0, x1, y1) in boxes.items():
        if x1 < left or x0 > right or y1 < bottom or y0 > top or name in used:
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box(x0, y0, x1, y1, CELL if master in cell_sizes else GREY)
    for (x0, y0), (x1, y1) in wires:
        (px0, py0), (px1, py1) = to_px(x0, y0), to_px(x1, y1)
        steps = max(abs(px1 - px0), abs(py1 - py0), 1)
        for step in range(steps + 1):
            px = round(px0 + (px1 - px0) * step / steps)
            py = round(py0 + (py1 - py0) * step / steps)
            for dx in (0, 1):
                for dy in (0, 1):
                    point(px + dx, py + dy, WIRE)
    for name in sorted(used):
        _, x0, y0, x1, y1 = boxes[name]
        grow = 0.5 * units
        box(x0 - grow, y0 - grow, x1 + grow, y1 + grow, USED, BLACK)
    for px in range(width):
        point(px, 0, BLACK)
        point(px, height - 1, BLACK)
    for py in range(height):
        point(0, py, BLACK)
        point(width - 1, py, BLACK)
    write_png(args.out, width, height, pixels)
    print(f"change picture: {len(used)} used spares, {len(changed)} changed nets, {len(wires)} wire segments, "
          f"region {(right - left) / units:.1f} x {(top - bottom) / units:.1f} um on {width} x {height} pixels in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
