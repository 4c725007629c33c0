#!/usr/bin/env python3
"""Checks a level's spare-cell groups on its routed DEF (release 1.4).

Each group of the level's spare plan must be complete, of the planned mix
and threshold; every logic input of a spare must hang on its group's own
tie cell of the planned level, and every output be open; each spare flop's
clock must be on a leaf net of the tree that no other spare flop is on; no
tie net may have more than 20 loads; and every placed standard cell must
lie within the target distance (Manhattan, to a group's middle) of a
complete group. Prints PASS and FAIL lines and ends with CHECK PASS or
CHECK FAIL.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_plan  # noqa: E402

TIE_FANOUT_LIMIT = 20
TREE_CELLS = ("BUF", "INV", "CKINV", "CLKBUF", "HB")
OUTPUTS = {"SDFHx1": ["QN"], "TIELOx1": ["L"], "TIEHIx1": ["H"]}

failed = False


def result(passed, text):
    global failed
    failed = failed or not passed
    print(("PASS " if passed else "FAIL ") + text, flush=True)


def read_nets(path):
    """Net name -> list of (instance, pin), from the DEF's NETS section."""
    nets = {}
    in_nets = False
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                pending = stripped
            elif pending:
                pending += " " + stripped
            else:
                continue
            if "+" in pending or pending.endswith(";"):
                words = pending.split("+", 1)[0].rstrip(";").split()
                name = words[1].replace("\\", "")
                pins = []
                for index, word in enumerate(words):
                    if word == "(" and index + 2 < len(words):
                        pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
                nets[name] = pins
                pending = ""
    if not nets:
        raise SystemExit("no NETS section in " + path)
    return nets


def cell_of(master):
    return master.split("_ASAP7_")[0]


EDIT_FIELDS = {"used": 4, "cut": 3, "connect": 3, "tied": 3}


def read_edits(path):
    """The edit list's lines as (line number, kind, fields); lines that do not
    parse are returned apart as (line number, text)."""
    edits = []
    unparsed = []
    with open(path) as edit_file:
        for number, line in enumerate(edit_file, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            if EDIT_FIELDS.get(kind) != len(fields) or not all(fields) or \
                    (kind != "used" and "/" not in fields[1]):
                unparsed.append((number, line))
            else:
                edits.append((number, kind, fields[1:]))
    return edits, unparsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--groups", required=True, help="the spare plan's table (groups.tsv)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True, help="largest distance in um")
    parser.add_argument("--used", help="edit list of a metal-only change, whose used spares may leave their "
                        "ties and drive logic; a group counts for the distance only while every kind in it is unused")
    args = parser.parse_args()

    sizes = spare_plan.read_lef_sizes(args.lef)
    units, rows, components = spare_plan.read_def(args.def_file)
    nets = read_nets(args.def_file)
    masters = {name: master for name, master, *_ in components}
    places = {name: (x, y) for name, master, x, y, _ in components}

    # The plan's table: the level's groups and any that the plan added.
    groups = []
    with open(args.groups) as group_file:
        header = group_file.readline().split("\t")
        if header[:2] != ["group", "threshold"]:
            raise SystemExit("not a spare plan's table: " + args.groups)
        for line in group_file:
            if line.strip():
                name, vt = line.split("\t")[:2]
                groups.append((name, vt))
    result(len(groups) > 0, f"groups planned: {len(groups)}")

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # EDIT LIST
    used = {}
    if args.used:
        edits, unparsed = read_edits(args.used)
        result(not unparsed, f"edit list lines that do not parse: {len(unparsed)} {unparsed[:3]}")
        for number, kind, fields in edits:
            if kind == "used":
                name, master, group = fields
                used[name] = (number, master, group)
        wrong = []
        for name, (number, master, group) in sorted(used.items()):
            if name not in masters:
                wrong.append(f"line {number}: {name} does not exist")
            elif masters[name] != master:
                wrong.append(f"line {number}: {name} is {masters[name]}, not {master}")
            elif not name.startswith(f"spare_{group}_") or group not in dict(groups):
                wrong.append(f"line {number}: {name} is not a spare of group {group}")
        result(bool(used) and not wrong,
               f"used spares in {args.used}: {len(used)}, not as listed: {len(wrong)} {wrong[:3]}")
        # Spare pins as the list reports them
        disagree = []
        for number, kind, fields in edits:
            if kind == "used" or not fields[0].startswith("spare_"):
                continue
            inst, pin = fields[0].rsplit("/", 1)
            on_net = pin_net.get((inst, pin)) == fields[1]
            if on_net != (kind != "cut"):
                disagree.append(f"line {number}: {kind} {fields[0]} {fields[1]}")
        result(not disagree, f"edit list lines on spare pins that disagree with the DEF: {len(disagree)} {disagree[:3]}")

    def driver(net):
        for inst, pin in nets.get(net, ()):
            master = masters.get(inst, "")
            if (cell_of(master), pin) in (("TIELOx1", "L"), ("TIEHIx1", "H")):
                return inst
            if master.startswith(TREE_CELLS) and pin == "Y":
                return inst
        return None

    # GROUPS: complete, planned mix and threshold
    planned = set()
    complete = {}
    by_vt = {}
    kinds = {}
    for group, vt in groups:
        missing = []
        wrong = []
        taken = []
        for role, cell, low, high in spare_plan.GROUP_MIX:
            name = f"spare_{group}_{role}"
            planned.add(name)
            want = spare_plan.master_name(cell, vt)
            if name not in masters:
                missing.append(name)
            elif masters[name] != want:
                wrong.append(f"{name} is {masters[name]}, not {want}")
            count = kinds.setdefault(cell, [0, 0])
            if name in used:
                taken.append(name)
                count[1] += 1
            elif name in masters:
                count[0] += 1
        good = not missing and not wrong
        result(good, f"group {group} ({vt}): {len(spare_plan.GROUP_MIX) - len(missing)} of "
               f"{len(spare_plan.GROUP_MIX)} cells" + (f", {len(taken)} used" if taken else "")
               + (f"; missing {missing[:3]}" if missing else "") + (f"; {wrong[:3]}" if wrong else ""))
        # A group whose last spare of a kind is used no longer counts for the
        # distance, though its middle stays where the plan put it.
        unused_kinds = {cell for role, cell, *_ in spare_plan.GROUP_MIX if f"spare_{group}_{role}" not in used}
        full = unused_kinds == {cell for _, cell, *_ in spare_plan.GROUP_MIX}
        if good and not full:
            print(f"INFO group {group} lacks an unused {', '.join(sorted({c for _, c, *_ in spare_plan.GROUP_MIX} - unused_kinds))}")
        if good and full:
            by_vt[vt] = by_vt.get(vt, 0) + 1
            cells = [f"spare_{group}_{role}" for role, *_ in spare_plan.GROUP_MIX]
            x0 = min(places[c][0] for c in cells)
            x1 = max(places[c][0] + sizes[masters[c]][0] * units for c in cells)
            y0 = min(places[c][1] for c in cells)
            y1 = max(places[c][1] + sizes[masters[c]][1] * units for c in cells)
            complete[group] = ((x0 + x1) / 2, (y0 + y1) / 2)
    print("INFO complete groups by threshold: " + ", ".join(f"{vt} {count}" for vt, count in sorted(by_vt.items())))
    stray = sorted(name for name in masters if name.startswith("spare_") and name not in planned)
    result(not stray, f"spare cells outside the plan: {len(stray)} {stray[:3]}")
    print("INFO spares by kind: " + ", ".join(
        f"{cell} {unused_count} unused {used_count} used" for cell, (unused_count, used_count) in kinds.items()))

    # TIES AND OPEN OUTPUTS
    untied = []
    driven = []
    idle = []
    for group, vt in groups:
        for role, cell, low, high in spare_plan.GROUP_MIX:
            name = f"spare_{group}_{role}"
            if name not in masters:
                continue
            if name in used:
                outputs = [pin_net.get((name, pin)) for pin in OUTPUTS.get(cell, ["Y"])]
                if not any(net and len(nets[net]) > 1 for net in outputs):
                    idle.append(name)
                continue
            for level, pins, tie in (("low", low, f"spare_{group}_tielo"), ("high", high, f"spare_{group}_tiehi")):
                for pin in pins:
                    net = pin_net.get((name, pin))
                    if net is None or driver(net) != tie:
                        untied.append(f"{name}/{pin} ({net or 'open'}, not on {tie})")
            for pin in OUTPUTS.get(cell, ["Y"]):
                net = pin_net.get((name, pin))
                if cell.startswith("TIE"):
                    continue
                if net is not None and len(nets[net]) > 1:
                    driven.append(f"{name}/{pin} drives {net}")
    result(not untied, f"spare logic inputs not on their group's tie of the planned level: {len(untied)} {untied[:3]}")
    result(not driven, f"spare outputs that drive a net: {len(driven)} {driven[:3]}")
    if args.used:
        result(not idle, f"used spares whose output drives nothing: {len(idle)} {idle[:3]}")

    # SPARE FLOPS ON LEAVES
    leaves = {}
    bad_clock = []
    for group, vt in groups:
        for role, cell, *_ in spare_plan.GROUP_MIX:
            name = f"spare_{group}_{role}"
            if cell != "SDFHx1" or name not in masters:
                continue
            net = pin_net.get((name, "CLK"))
            source = driver(net) if net else None
            if source is None or not masters[source].startswith(TREE_CELLS):
                bad_clock.append(f"{name}/CLK ({net or 'open'})")
            else:
                leaves.setdefault(net, []).append(name)
    shared = {net: flops for net, flops in leaves.items() if len(flops) > 1}
    result(not bad_clock, f"spare flops whose clock is not on a leaf net of the tree: {len(bad_clock)} {bad_clock[:3]}")
    result(not shared, f"leaf nets with more than one spare flop: {len(shared)} {list(shared.items())[:2]}")
    print(f"INFO {sum(len(f) for f in leaves.values())} spare flops on {len(leaves)} leaf nets")

    # TIE FANOUT
    worst_tie = (0, None)
    over = []
    for net, pins in nets.items():
        tie = driver(net)
        if tie is None or not cell_of(masters[tie]).startswith("TIE"):
            continue
        loads = len(pins) - 1
        if loads > worst_tie[0]:
            worst_tie = (loads, net)
        if loads > TIE_FANOUT_LIMIT:
            over.append(f"{net} ({loads})")
    result(not over and worst_tie[1] is not None,
           f"tie nets over {TIE_FANOUT_LIMIT} loads: {len(over)} {over[:3]}; most loads {worst_tie[0]} on {worst_tie[1]}")

    # DISTANCE
    worst = (0.0, None)
    if complete:
        for name, master, x, y, _ in components:
            if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")) or \
                    (name.startswith("spare_") and name not in used):
                continue
            width, height = sizes[master]
            cx, cy = x + width * units / 2, y + height * units / 2
            distance = min(abs(cx - gx) + abs(cy - gy) for gx, gy in complete.values()) / units
            if distance > worst[0]:
                worst = (distance, name)
    result(bool(complete) and worst[1] is not None and worst[0] <= args.target,
           f"largest distance from a placed standard cell to a complete group: {worst[0]:.1f} um "
           f"({worst[1]}), target {args.target:.0f} um"
           + (f", {len(complete)} of {len(groups)} groups with every kind unused" if args.used else ""))

    print("CHECK FAIL" if failed else "CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
