#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

DUMP_SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
STAGES = ["1_synth", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "4_1_cts", "5_1_grt", "6_final"]
REPAIR_DESIGN_PREFIXES = ("load_slew", "max_length", "max_cap", "wire", "split", "fanout")


class Missing(Exception):
    pass


# LOGS
# Each step's log must hold the command that the table reads it for.
REQUIRED = {
    "2_1_floorplan": [r"^Repair tie"],
    "2_3_floorplan_tapcell": [r"TAP-0005"],
    "3_3_place_gp": [r"^global_placement ", r"^Perform port buffering"],
    "3_4_place_resized": [r"^repair_design"],
    "4_1_cts": [r"^clock_tree_synthesis", r"CTS-0018", r"^repair_timing"],
    "5_1_grt": [r"^repair_design", r"^repair_timing"],
    "5_2_route": [r"^detailed_route"],
    "5_3_fillcell": [r"DPL-0001"],
}


def read_logs(folder):
    logs = {}
    for stage, patterns in REQUIRED.items():
        path = folder / f"{stage}.log"
        if not path.is_file():
            raise Missing(f"no log {path}")
        text = path.read_text(errors="replace")
        for pattern in patterns:
            if not re.search(pattern, text, re.M):
                raise Missing(f"{path} has no line matching '{pattern}'")
        logs[stage] = text
    return logs


def total(text, pattern):
    return sum(int(found.replace(",", "")) for found in re.findall(pattern, text))


# SAVED STEPS
def dump(odb, out, laypnr):
    if not odb.is_file():
        raise Missing(f"no database {odb}")
    environment = dict(os.environ, COUNT_ODB=str(odb), COUNT_OUT=str(out))
    run = subprocess.run([laypnr, "-no_init", "-threads", "4", "-exit", str(DUMP_SCRIPT)],
                         env=environment, capture_output=True, text=True)
    if run.returncode != 0 or not out.is_file():
        raise Missing(f"could not read {odb}: {run.stderr.strip() or run.stdout[-400:]}")
    cells = {}
    with open(out) as lines:
        for line in lines:
            name, master, role = line.split()
            cells[name] = (master, role)
    if not cells:
        raise Missing(f"{odb} holds no instances")
    return cells


def prefix(name):
    match = re.match(r"([a-z_]+?)\d+$", name)
    return match.group(1) if match else ""


def classify(name, master, stage):
    if "_ASAP7_" not in master:
        return "macro"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TIE"):
        return "ties"
    if stage == "1_synth":
        return "synth"
    kind = prefix(name)
    if kind in ("input", "output"):
        return "ports"
    if kind == "hold":
        return {"4_1_cts": "hold_tree", "5_1_grt": "hold_grt"}.get(stage, "route")
    if name.startswith(("clkbuf", "clkload")) or "clock" in name:
        return "clock"
    if stage == "3_3_place_gp":
        return "placement_timing"
    if stage == "3_4_place_resized":
        return "placement_repair"
    if stage == "4_1_cts":
        return "setup_tree"
    if stage == "5_1_grt":
        return "grt_repair" if kind in REPAIR_DESIGN_PREFIXES else "setup_grt"
    return "route"


def count(build, laypnr):
    designs = sorted(path.name for path in (build / "logs" / "asap7").glob("*") if path.is_dir())
    if len(designs) != 1:
        raise Missing(f"expected one design under {build}/logs/asap7, found {designs or 'none'}")
    design = designs[0]
    logs = read_logs(build / "logs" / "asap7" / design / "base")
    results = build / "results" / "asap7" / design / "base"

    with tempfile.TemporaryDirectory() as scratch:
        steps = {stage: dump(results / f"{stage}.odb", Path(scratch) / f"{stage}.txt", laypnr) for stage in STAGES}

    final = steps["6_final"]
    first = {}
    for stage in STAGES:
        for name in steps[stage]:
            first.setdefault(name, stage)
    kept = {}
    for name, (master, role) in final.items():
        group = classify(name, master, first[name])
        kept[group] = kept.get(group, 0) + 1

    synth = steps["1_synth"]
    synth_cells = sum(1 for master, role in synth.values() if "_ASAP7_" in master)
    flop_inverters = sum(1 for master, role in synth.values() if role in ("qn", "d"))
    new_at = {stage: [name for name in steps[stage] if first[name] == stage] for stage in STAGES}
    placement_timing = sum(1 for name in new_at["3_3_place_gp"]
                           if classify(name, steps["3_3_place_gp"][name][0], "3_3_place_gp") == "placement_timing")
    clock_hooks = sum(1 for name in new_at["4_1_cts"] if not name.startswith(("clkbuf", "clkload"))
                      and classify(name, steps["4_1_cts"][name][0], "4_1_cts") == "clock")
    rebuilt = {stage: sum(1 for name in new_at[stage] if prefix(name) in ("remap", "clone")) for stage in ("4_1_cts", "5_1_grt")}

    place, tree, grt, route = logs["3_4_place_resized"], logs["4_1_cts"], logs["5_1_grt"], logs["5_2_route"]
    gpl = logs["3_3_place_gp"]
    routed = re.search(r"^repair_(routed_)?timing", route, re.M)

    def limits(text):
        parts = [f"{total(text, pattern):,} {label}" for pattern, label in (
            (r"RSZ-0034\] Found (\d+)", "slew"), (r"RSZ-0036\] Found (\d+)", "capacitance"),
            (r"RSZ-0035\] Found (\d+)", "fanout"), (r"RSZ-0037\] Found (\d+)", "long wire"))
            if total(text, pattern)]
        extra = [f"{total(text, pattern):,} {label}" for pattern, label in (
            (r"RSZ-9914\] (\d+) nets", "near a limit"), (r"RSZ-9972\] Found (\d+)", "into or over blocks (noise)"),
            (r"RSZ-9970\] Found (\d+)", "ahead of resets or into blocks (noise)")) if total(text, pattern)]
        return "nets: " + ", ".join(parts + extra) if parts or extra else "nothing found"

    rows = [
        ("Synthesis", f"logic and registers; {flop_inverters:,} inverters at QN-only flops",
         synth_cells, synth_cells - kept.get("synth", 0), kept.get("synth", 0)),
        ("Tie cells", "constant pins", total(logs["2_1_floorplan"], r"RSZ-0042\] Inserted (\d+) tie")
         + total(gpl, r"RSZ-9919\] Added (\d+)"), None, kept.get("ties", 0)),
        ("Taps and endcaps", "physical only", total(logs["2_3_floorplan_tapcell"], r"TAP-000[45]\] Inserted (\d+)"),
         None, kept.get("taps", 0)),
        ("Port buffers", "ports", total(gpl, r"RSZ-002[78]\] Inserted (\d+)"), None, kept.get("ports", 0)),
        ("Timing-driven global placement", "setup, fanout, slew", placement_timing, None, kept.get("placement_timing", 0)),
        ("Placement repair", limits(place), total(place, r"RSZ-0038\] Inserted (\d+)"), None,
         kept.get("placement_repair", 0)),
        ("Clock tree and clock hooks", f"clock; {clock_hooks} from the hooks",
         total(tree, r"CTS-0018\]\s+Created (\d+)") + clock_hooks, None, kept.get("clock", 0)),
        ("Setup repair after the tree", f"setup; {rebuilt['4_1_cts']:,} cells of rebuilt logic",
         total(tree, r"RSZ-0040\] Inserted (\d+)") + rebuilt["4_1_cts"], total(tree, r"RSZ-0059\] Removed (\d+)"),
         kept.get("setup_tree", 0)),
        ("Hold repair after the tree", "hold", total(tree, r"RSZ-0032\] Inserted (\d+)"), None, kept.get("hold_tree", 0)),
        ("Repair after global route", limits(grt), total(grt, r"RSZ-0038\] Inserted (\d+)"), None,
         kept.get("grt_repair", 0)),
        ("Setup repair after global route", f"setup; {rebuilt['5_1_grt']:,} cells of rebuilt logic",
         total(grt, r"RSZ-0040\] Inserted (\d+)") + rebuilt["5_1_grt"], total(grt, r"RSZ-0059\] Removed (\d+)"),
         kept.get("setup_grt", 0)),
        ("Hold repair after global route", "hold", total(grt, r"RSZ-0032\] Inserted (\d+)"), None, kept.get("hold_grt", 0)),
        ("Repair after detailed route", "setup, hold" if routed else "not run",
         total(route, r"RSZ-00(?:40|32)\] Inserted (\d+)"), None, kept.get("route", 0)),
        ("Fillers and decaps", "physical only", total(logs["5_3_fillcell"], r"DPL-0001\] Placed (\d+)"), None,
         kept.get("fill", 0)),
    ]
    placed = len(final) - kept.get("fill", 0) - kept.get("taps", 0) - kept.get("macro", 0)
    accounted = sum(row[4] for row in rows if row[1] != "physical only")
    if accounted != placed:
        raise Missing(f"the rows hold {accounted:,} placed cells, the final database {placed:,}")
    rows.append(("Placed cells", "without fill, taps and macros", None, None, placed))
    removed_buffers = total(gpl, r"RSZ-0026\] Removed (\d+)")
    return design, synth_cells, placed, removed_buffers, rows


def table(design, synth_cells, placed, removed_buffers, rows):
    number = lambda value: "" if value is None else f"{value:,}"
    lines = [f".. list-table:: {design}: {synth_cells:,} cells synthesized, {placed:,} placed "
             f"({removed_buffers:,} synthesis buffers taken out before placement)",
             "   :header-rows: 1", "   :widths: 26 44 10 10 10", "",
             "   * - Step", "     - Serves", "     - Added", "     - Taken out", "     - In the final netlist"]
    for step, serves, added, removed, final in rows:
        lines += [f"   * - {step}", f"     - {serves}", f"     - {number(added)}", f"     - {number(removed)}",
                  f"     - {number(final)}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells added by each layout step, as an RST table.")
    parser.add_argument("builds", nargs="+", type=Path, help="a level's build folder (build/LEVEL)")
    parser.add_argument("--laypnr", default=os.environ.get("LAYPNR", "laypnr"))
    options = parser.parse_args()
    tables = []
    for build in options.builds:
        try:
            tables.append(table(*count(build.resolve(), options.laypnr)))
        except Missing as missing:
            print(f"count_added_cells: {missing}", file=sys.stderr)
            sys.exit(1)
    print("\n\n".join(tables))


if __name__ == "__main__":
    main()
