#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

import klayout.db

failed = False


def result(passed, text):
    global failed
    failed = failed or not passed
    print(("PASS " if passed else "FAIL ") + text, flush=True)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of GDS cells that may be empty")
parser.add_argument("--commit", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

# FILES
missing = [name for name in args.files if not os.path.isfile(os.path.join(args.dir, name))]
empty = [name for name in args.files if name not in missing and os.path.getsize(os.path.join(args.dir, name)) == 0]
result(not missing, f"{len(args.files) - len(missing)} of {len(args.files)} files present" + (f"; missing {' '.join(missing)}" if missing else ""))
result(not empty, "no file empty" + (f"; empty {' '.join(empty)}" if empty else ""))

# GDS
# A cell that the merge found no layout for is left empty, so a hardened
# block missing from the merge shows as an empty cell.
if args.gds not in missing and args.gds not in empty:
    layout = klayout.db.Layout()
    layout.read(os.path.join(args.dir, args.gds))
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    hollow = [cell.name for cell in layout.each_cell()
              if cell.bbox().empty() and not (allowed and allowed.fullmatch(cell.name))]
    result(not hollow, f"{layout.cells()} GDS cells, none empty beyond '{args.allow_empty}'" + (f"; empty {' '.join(sorted(hollow))}" if hollow else ""))
    for cell in layout.top_cells():
        blocks = sorted(layout.cell(index).name for index in cell.each_child_cell()
                        if layout.cell(index).child_cells() and not layout.cell(index).bbox().empty())
        print(f"INFO top cell {cell.name}, {cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um, "
              f"blocks merged: {' '.join(blocks) or 'none'}")

# MANIFEST
if failed:
    print("CHECK FAIL")
    sys.exit(1)
with open(os.path.join(args.dir, "MANIFEST.tsv"), "w") as manifest:
    manifest.write(f"# commit {args.commit}, from {args.source}\n")
    manifest.write("file\tbytes\tsha256\n")
    for name in args.files:
        path = os.path.join(args.dir, name)
        manifest.write(f"{name}\t{os.path.getsize(path)}\t{digest(path)}\n")
print(f"INFO wrote MANIFEST.tsv for {len(args.files)} files")
print("CHECK PASS")
