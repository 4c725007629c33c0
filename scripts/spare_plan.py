#!/usr/bin/env python3
"""Plans the spare-cell groups of one level on its released routed DEF.

Reads the level's group list (one line a group: name, threshold, anchor and
the reason for its place), the released DEF and the kit's cell LEFs, and puts
each group's cells into the fill of the rows nearest its anchor, so that no
start cell moves. Writes a Tcl plan for the layout stage (cells, their tie
and clock connections, and the fill cells that give way) and a table of the
groups, and prints each group's place and the largest distance from a placed
standard cell to a complete group.

An anchor is either "X,Y" in um on the floorplan's grid, or "cells:PREFIX"
for the middle (median x and y) of the cells whose names start with PREFIX.
"""
import argparse
import re
import statistics
import sys

# GROUP MIX
# role, cell, inputs tied low, inputs tied high. The flops' clocks go to a
# leaf net of the clock tree in the layout stage.
GROUP_MIX = [
    ("ff0", "SDFHx1", ["D", "SI", "SE"], []),
    ("ff1", "SDFHx1", ["D", "SI", "SE"], []),
    ("xnor0", "XNOR2x2", ["A", "B"], []),
    ("aoi0", "AOI22x1", [], ["A1", "A2", "B1", "B2"]),
    ("oai0", "OAI22x1", [], ["A1", "A2", "B1", "B2"]),
    ("mux0", "AO22x1", ["A1", "A2", "B1", "B2"], []),
    ("buf0", "BUFx4", ["A"], []),
    ("nand0", "NAND2x1", [], ["A", "B"]),
    ("nand1", "NAND2x1", [], ["A", "B"]),
    ("nor0", "NOR2x1", [], ["A", "B"]),
    ("nor1", "NOR2x1", [], ["A", "B"]),
    ("inv0", "INVx2", ["A"], []),
    ("inv1", "INVx2", ["A"], []),
    ("tielo", "TIELOx1", [], []),
    ("tiehi", "TIEHIx1", [], []),
]
# Flops and ties are the design's own threshold; gates and the buffer take
# the group's.
FIXED_VT = {"SDFHx1": "R", "TIELOx1": "R", "TIEHIx1": "R"}
VT_SUFFIX = {"RVT": "R", "SLVT": "SL"}
# One free site is kept on each side of a spare, so that pins stay clear of
# their neighbours'.
MARGIN_SITES = 1
# Rows and sites searched on each side of the anchor (5.4 um and 8.1 um).
ROW_REACH = 20
SITE_REACH = 150
# A group's window: 5.2 um by 7 rows (1.9 um), which must hold this many
# times the sites that the group and its margins take.
WINDOW_SITES = 96
WINDOW_ROWS = 7
WINDOW_SHARE = 1.4
# Windows tried in turn, nearest first among those with room, until one
# holds the whole group.
WINDOW_TRIES = 400
# Groups that may be added where the grid leaves cells out of reach.
MAX_ADDED = 4
# M2 tracks of a row (7.5 at 36 nm) that wires may take over a good site.
MAX_M2_TRACKS = 3
MAX_M2_TRACKS_FLOP = 6
# M2 tracks within a row, from its lower edge (nm).
M2_TRACK_OFFSETS = (45, 81, 117, 153, 189, 225)
# Room kept in x between a spare's M2 (its own or a via's) and a held wire
# on the same track, for the end-of-line and corner rules (nm).
EOL_MARGIN = 72
# DEF orientations as the layout database names them.
DB_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


def master_name(cell, vt):
    return f"{cell}_ASAP7_75t_{FIXED_VT.get(cell, VT_SUFFIX[vt])}"


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    """Master -> pin -> M1 rectangles in nm, for the signal pins."""
    pins = {}
    for path in paths:
        macro = pin = None
        use_signal = False
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin, use_signal, layer = words[1], True, None
                elif words[0] == "USE" and pin:
                    use_signal = words[1].rstrip(";") in ("SIGNAL", "CLOCK")
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and use_signal and layer == "M1":
                    x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                    pins.setdefault(macro, {}).setdefault(pin, []).append((x0, y0, x1, y1))
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def read_lef_m2(paths):
    """Master -> M2 rectangles in nm (pins and obstructions)."""
    rects = {}
    for path in paths:
        macro = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, layer = words[1], None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and macro and layer == "M2":
                    x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                    rects.setdefault(macro, []).append((x0, y0, x1, y1))
    return rects


def read_def(path):
    """Components with place and orientation, rows, units."""
    units = None
    rows = []
    components = []
    section = None
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append({"name": words[1], "x": int(words[3]), "y": int(words[4]),
                                 "orient": words[5], "count": int(words[7]), "step": int(words[11])})
                elif line.startswith("COMPONENTS"):
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if not words or words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            if place is None:
                raise SystemExit(f"spare plan: {name} is not placed")
            components.append((name.replace("\\", ""), master, *place))
    if units is None or not rows or not components:
        raise SystemExit("spare plan: the DEF lacks units, rows or components")
    return units, rows, components


def read_low_shapes(path):
    """Boxes of the routed nets' wires, patches and vias on M1 and M2.

    A spare's pins are on M1 and are reached through M2, and the router may
    not move the held wires to reach them: a spare goes where no M1 shape
    lies over it, few M2 shapes cross it, and each pin to be wired keeps an
    M2 track free over it. Boxes are the shapes as drawn: wires 18 nm wide,
    vias' enclosures 36 by 18 nm."""
    shapes = {"M1": [], "M2": []}
    in_nets = False
    half = 9  # half of the 18 nm width of M1 and M2
    with open(path) as def_file:
        for line in def_file:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "+" and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER"):
                words = words[2:]
            elif words[0] == "NEW" and len(words) > 1:
                words = words[1:]
            else:
                continue
            layer = words[0]
            if layer not in ("M1", "M2"):
                continue
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", " ".join(words[1:]))
            coords = []
            for px, py in points[:2]:
                x = int(px) if px != "*" else coords[-1][0]
                y = int(py) if py != "*" else coords[-1][1]
                coords.append((x, y))
            if not coords:
                continue
            x0, y0 = coords[0]
            x1, y1 = coords[-1]
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
            if rect:
                dx0, dy0, dx1, dy1 = map(int, rect.groups())
                shapes[layer].append((x0 + dx0, y0 + dy0, x0 + dx1, y0 + dy1))
            elif len(coords) == 1 and words[-1].startswith("VIA"):
                box = (x0 - 2 * half, y0 - half, x0 + 2 * half, y0 + half)
                shapes[layer].append(box)
                if layer == "M1":
                    shapes["M2"].append(box)
            else:
                shapes[layer].append((min(x0, x1) - half, min(y0, y1) - half,
                                      max(x0, x1) + half, max(y0, y1) + half))
    return shapes


def anchor_point(anchor, components, units, is_std):
    if anchor.startswith("cells:"):
        prefixes = anchor[len("cells:"):].split("|")
        xs, ys = [], []
        for name, master, x, y, _ in components:
            if is_std(master) and any(name.startswith(p) for p in prefixes):
                xs.append(x)
                ys.append(y)
        if not xs:
            raise SystemExit(f"spare plan: no cell matches {anchor}")
        return statistics.median(xs) / units, statistics.median(ys) / units
    x, y = anchor.split(",")
    return float(x), float(y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--target", type=float, required=True, help="largest distance in um")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, rows, components = read_def(args.def_file)

    def is_std(master):
        return master in sizes and not master.startswith(("TAPCELL", "FILLER", "DECAP"))

    low_shapes = read_low_shapes(args.def_file)
    site = rows[0]["step"]
    row_height = round(sizes[master_name("INVx2", "RVT")][1] * units)

    # FREE SITES
    # Fill cells mark the free sites of each row: a run of fill cells is room
    # that the layout may take.
    row_at = {}
    for row in rows:
        row_at.setdefault(row["y"], []).append(row)
    fill_by_row = {}
    for name, master, x, y, orient in components:
        if name.startswith("FILLER_"):
            width = round(sizes[master][0] * units)
            fill_by_row.setdefault(y, []).append((x, x + width, name, orient))
    free = {}
    for y, cells in fill_by_row.items():
        cells.sort()
        runs = []
        for x0, x1, name, orient in cells:
            if runs and runs[-1][1] == x0:
                runs[-1][1] = x1
            else:
                runs.append([x0, x1])
        free[y] = runs
    orient_at = {y: DB_ORIENT[cells[0][3]] for y, cells in fill_by_row.items()}
    row_ys = sorted(free)

    # GOOD SITES
    # A site is good for a spare if fill covers it, no M1 shape of a routed
    # net lies over it, and M2 shapes take at most MAX_M2_TRACKS of the
    # row's tracks there.
    x_origin = min(row["x"] for row in rows)
    count = (max(row["x"] + row["count"] * row["step"] for row in rows) - x_origin) // site
    good = {}
    for y in row_ys:
        sites = bytearray(count)
        for x0, x1 in free[y]:
            for i in range((x0 - x_origin) // site, (x1 - x_origin) // site):
                sites[i] = 1
        good[y] = sites
    first_row = row_ys[0]
    row_of = {y: (y - first_row) // row_height for y in row_ys}
    ys_by_index = {index: y for y, index in row_of.items()}
    m2_tracks = {y: [0] * (count + 1) for y in row_ys}
    for layer, boxes in low_shapes.items():
        for box in boxes:
            i0 = min(max((box[0] - x_origin) // site, 0), count)
            i1 = max(min((box[2] - x_origin + site - 1) // site, count), i0)
            for index in range((box[1] - first_row) // row_height, (box[3] - 1 - first_row) // row_height + 1):
                y = ys_by_index.get(index)
                if y is None:
                    continue
                if layer == "M1":
                    for i in range(i0, i1):
                        good[y][i] = 0
                else:
                    m2_tracks[y][i0] += 1
                    m2_tracks[y][i1] -= 1
    # Flops, with four inputs and an output in 25 sites, take only sites
    # where M2 shapes take at most MAX_M2_TRACKS_FLOP tracks.
    clear = {}
    for y in row_ys:
        level = 0
        sites = good[y]
        flop_sites = bytearray(sites)
        tracks = m2_tracks[y]
        for i in range(count):
            level += tracks[i]
            if level > MAX_M2_TRACKS:
                sites[i] = 0
            if level > MAX_M2_TRACKS_FLOP:
                flop_sites[i] = 0
        clear[y] = flop_sites

    # PIN ACCESS
    # Each pin that will be wired (tied inputs, the tie cells' outputs and
    # the flops' clocks) must keep one M2 track over it free of the held
    # wires for a via, with room on each side.
    lef_pins = read_lef_pins(args.lef)
    # Held M2 shapes by row and by micrometre of x, for quick look-up.
    m2_bins = {}
    for box in low_shapes["M2"]:
        for index in range((box[1] - first_row) // row_height - 1, (box[3] - first_row) // row_height + 2):
            y = ys_by_index.get(index)
            if y is None:
                continue
            bins = m2_bins.setdefault(y, {})
            for b in range(box[0] // 1000, box[2] // 1000 + 1):
                bins.setdefault(b, []).append(box)

    def m2_boxes(y, x0, x1):
        bins = m2_bins.get(y, {})
        for b in range(x0 // 1000, x1 // 1000 + 1):
            yield from bins.get(b, ())

    lef_m2 = read_lef_m2(args.lef)

    def accessible(master, x, y, pins):
        flipped = orient_at[y] == "MX"
        # The cell's own M2 (the flops' and XNOR's pins and obstructions)
        # must keep its spacing from every held wire.
        for rx0, ry0, rx1, ry1 in lef_m2.get(master, ()):
            if flipped:
                ry0, ry1 = row_height - ry1, row_height - ry0
            x0, x1, y0, y1 = x + rx0 - EOL_MARGIN, x + rx1 + EOL_MARGIN, y + ry0 - 9, y + ry1 + 9
            if any(b[0] < x1 and b[2] > x0 and b[1] < y1 and b[3] > y0 for b in m2_boxes(y, x0, x1)):
                return False
            # its line ends also keep clear of wires on the next tracks
            for end in (x + rx0, x + rx1):
                e0, e1 = end - EOL_MARGIN, end + EOL_MARGIN
                if any(b[0] < e1 and b[2] > e0 and b[1] < y1 + 36 and b[3] > y0 - 36 for b in m2_boxes(y, e0, e1)):
                    return False
        for pin in pins:
            reached = False
            for rx0, ry0, rx1, ry1 in lef_pins[master][pin]:
                if flipped:
                    ry0, ry1 = row_height - ry1, row_height - ry0
                for offset in M2_TRACK_OFFSETS:
                    if not ry0 + 9 <= offset <= ry1 - 9:
                        continue
                    t = y + offset
                    x0, x1 = x + rx0 - EOL_MARGIN, x + rx1 + EOL_MARGIN
                    if not any(b[0] < x1 and b[2] > x0 and b[1] < t + 27 and b[3] > t - 27
                               for b in m2_boxes(y, x0, x1)):
                        reached = True
                        break
                if reached:
                    break
            if not reached:
                return False
        return True

    def fits(y, i, width_sites, flop):
        sites = (clear if flop else good).get(y)
        if sites is None or i - MARGIN_SITES < 0 or i + width_sites + MARGIN_SITES > count:
            return False
        return all(sites[i - MARGIN_SITES:i + width_sites + MARGIN_SITES])

    groups = []
    with open(args.groups) as group_file:
        for line in group_file:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, vt, anchor = line.split()[:3]
            if vt not in VT_SUFFIX:
                raise SystemExit(f"spare plan: {name} has threshold {vt}, not RVT or SLVT")
            groups.append((name, vt, anchor))
    if len({name for name, _, _ in groups}) != len(groups):
        raise SystemExit("spare plan: a group name is used twice")

    def coverage(plan):
        """Largest distance in um from a placed standard cell to a group's
        middle, the cell, and its place in um."""
        worst = (0, None, None)
        centres = [c for _, _, _, c in plan]
        for name, master, x, y, orient in components:
            if not is_std(master) or name.startswith("spare_"):
                continue
            width, height = sizes[master]
            cx, cy = x + width * units / 2, y + height * units / 2
            distance = min(abs(cx - gx) + abs(cy - gy) for gx, gy in centres) / units
            if distance > worst[0]:
                worst = (distance, name, (cx / units, cy / units))
        return worst

    # GROUPS
    # Each group takes the window of WINDOW_SITES by WINDOW_ROWS nearest its
    # anchor that holds enough good sites, room for its flops and, tried in
    # turn, the whole group: its cells go, widest first, to the places nearest
    # the window's middle that fit and keep their pins in reach.
    plan = []
    table = []
    queue = list(groups)
    added = 0
    while queue:
        group, vt, anchor = queue.pop(0)
        ax, ay = anchor_point(anchor, components, units, is_std)
        ti = round((ax * units - x_origin) / site)
        tr = round((ay * units - first_row) / row_height - 0.5)
        mix = [(role, master_name(cell, vt), low, high) for role, cell, low, high in GROUP_MIX]
        wired = {role: low + high + {"SDFHx1": ["CLK"], "TIELOx1": ["L"], "TIEHIx1": ["H"]}.get(cell, [])
                 for role, cell, low, high in GROUP_MIX}
        widths = {master: round(sizes[master][0] * units) // site for _, master, _, _ in mix}
        need = sum(widths[master] + 2 * MARGIN_SITES for _, master, _, _ in mix) * WINDOW_SHARE
        flop_width = widths[master_name("SDFHx1", vt)] + 2 * MARGIN_SITES
        flops = sum(1 for _, master, _, _ in mix if master.startswith("SDFH"))
        flop_master = master_name("SDFHx1", vt)
        flop_ok = {}

        def flop_fits(y, i):
            key = (y, i)
            if key not in flop_ok:
                flop_ok[key] = fits(y, i, flop_width - 2 * MARGIN_SITES, True) and \
                    accessible(flop_master, x_origin + i * site, y, wired["ff0"])
            return flop_ok[key]

        # A group looks for room near its anchor, then twice as far; groups
        # added for coverage look twice as far at once.
        placed = None
        misses = {}
        for reach in ((2,) if group.startswith("f") and group[1:].isdigit() else (1, 2)):
            windows = []
            for dr in range(-reach * ROW_REACH, reach * ROW_REACH + 1):
                for di in range(-reach * SITE_REACH, reach * SITE_REACH + 1, 9):
                    ci, cr = ti + di, tr + dr
                    lo = max(ci - WINDOW_SITES // 2, 0)
                    hi = min(max(ci + WINDOW_SITES // 2, 0), count)
                    score = 0
                    flop_room = 0
                    for r in range(cr - WINDOW_ROWS // 2, cr + WINDOW_ROWS // 2 + 1):
                        y = ys_by_index.get(r)
                        if y is not None:
                            score += sum(good[y][lo:hi])
                            i = lo + MARGIN_SITES
                            while i + flop_width - MARGIN_SITES <= hi and flop_room < flops:
                                if clear[y][i] and flop_fits(y, i):
                                    flop_room += 1
                                    i += flop_width
                                else:
                                    i += 1
                    distance = abs(di) * site + abs(dr) * row_height
                    ok = score >= need and flop_room >= flops
                    # the nearest window that has room; else the one with most room
                    rank = -distance if ok else min(flop_room, flops) * 100000 + score - distance / 1000
                    windows.append((ok, rank, score, ci, cr))
            windows.sort(reverse=True)

            # The group's cells, widest first, each at the place nearest the
            # window's middle that fits and keeps its pins in reach; None if one
            # has no place within the reach.
            def place(ci, cr, reach_rows, reach_sites):
                taken = {}
                cells = []
                for role, master, low, high in sorted(mix, key=lambda item: -widths[item[1]]):
                    width_sites = widths[master]
                    best = None
                    for r in range(cr - reach_rows, cr + reach_rows + 1):
                        y = ys_by_index.get(r)
                        if y is None:
                            continue
                        used = taken.get(y, ())
                        for i in range(ci - reach_sites, ci + reach_sites - width_sites + 1):
                            cost = abs(i + width_sites / 2 - ci) * site + abs(r - cr) * row_height
                            if best is not None and cost >= best[0]:
                                continue
                            if any(u0 < i + width_sites + MARGIN_SITES and u1 > i - MARGIN_SITES for u0, u1 in used):
                                continue
                            if fits(y, i, width_sites, master.startswith("SDFH")) and \
                                    accessible(master, x_origin + i * site, y, wired[role]):
                                best = (cost, i, y)
                    if best is None:
                        misses[role] = misses.get(role, 0) + 1
                        return None
                    _, i, y = best
                    taken.setdefault(y, []).append((i - MARGIN_SITES, i + width_sites + MARGIN_SITES))
                    cells.append((role, master, i, y, width_sites, low, high))
                return cells

            for ok, rank, score, ci, cr in windows[:WINDOW_TRIES * reach * reach]:
                placed = place(ci, cr, WINDOW_ROWS // 2 + 2, WINDOW_SITES // 2 + 24)
                if placed:
                    break
            if placed:
                break
        if not placed:
            raise SystemExit(f"spare plan: no window near the anchor of {group} holds the whole group; "
                             f"windows that missed a cell, by its role: {misses}")
        cells = []
        for role, master, i, y, width_sites, low, high in placed:
            for k in range(i - MARGIN_SITES, i + width_sites + MARGIN_SITES):
                good[y][k] = 0
                clear[y][k] = 0
            x = x_origin + i * site
            cells.append((f"spare_{group}_{role}", master, x, y, orient_at[y], width_sites * site, low, high))
        order = {role: index for index, (role, _, _, _) in enumerate(GROUP_MIX)}
        cells.sort(key=lambda cell: order[cell[0].rsplit("_", 1)[1]])
        x0 = min(c[2] for c in cells)
        x1 = max(c[2] + c[5] for c in cells)
        y0 = min(c[3] for c in cells)
        y1 = max(c[3] for c in cells) + row_height
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        plan.append((group, vt, cells, centre))
        table.append((group, vt, anchor, ax, ay, centre[0] / units, centre[1] / units,
                      (x1 - x0) / units, (y1 - y0) / units))
        if queue:
            continue

        # COVERAGE
        # Where the grid's groups, moved to where they fit, leave a placed
        # cell farther than the target, one more group goes to the place
        # nearest that cell, up to MAX_ADDED of them.
        worst = coverage(plan)
        if worst[0] > args.target and added < MAX_ADDED:
            queue.append((f"f{added}", "RVT", "%.2f,%.2f" % worst[2]))
            print("spare plan: %s is %.1f um from the nearest group; group f%d goes beside it"
                  % (worst[1], worst[0], added))
            added += 1

    # FILL THAT GIVES WAY
    # Every fill cell under a spare goes; the stage fills the rest again.
    removed = set()
    for group, vt, cells, centre in plan:
        for name, master, x, y, orient, width, low, high in cells:
            for x0, x1, fill, _ in fill_by_row[y]:
                if x0 < x + width and x1 > x:
                    removed.add(fill)

    worst = coverage(plan)

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/spare_plan.py from %s and %s; do not edit.\n"
                  % (args.def_file, args.groups))
        tcl.write("set spare_fill {\n")
        for fill in sorted(removed):
            tcl.write("  {%s}\n" % fill)
        tcl.write("}\n")
        tcl.write("# group threshold {name master x y orient {tied low} {tied high}}\n")
        tcl.write("set spare_groups {\n")
        for group, vt, cells, centre in plan:
            tcl.write("  {%s %s {\n" % (group, vt))
            for name, master, x, y, orient, width, low, high in cells:
                tcl.write("    {%s %s %d %d %s {%s} {%s}}\n" % (name, master, x, y, orient,
                                                               " ".join(low), " ".join(high)))
            tcl.write("  }}\n")
        tcl.write("}\n")

    with open(args.table, "w") as out:
        out.write("group\tthreshold\tanchor\tanchor_x\tanchor_y\tcentre_x\tcentre_y\twidth\theight\n")
        for row in table:
            out.write("%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\n" % row)

    count = sum(len(cells) for _, _, cells, _ in plan)
    std = sum(1 for name, master, *_ in components if is_std(master))
    for row in table:
        moved = abs(row[3] - row[5]) + abs(row[4] - row[6])
        print("spare plan: %-5s %-4s at (%.1f, %.1f), %.1f um from its anchor %s, %.1f x %.1f um"
              % (row[0], row[1], row[5], row[6], moved, row[2], row[7], row[8]))
    print("spare plan: %d groups, %d cells (%.2f%% of %d standard cells), %d fill cells give way"
          % (len(plan), count, 100.0 * count / std, std, len(removed)))
    print("spare plan: largest distance %.1f um from %s to a group (target %.1f um), %d groups added"
          % (worst[0], worst[1], args.target, added))
    if worst[0] > args.target:
        print("spare plan: FAIL the groups leave cells farther than the target")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
