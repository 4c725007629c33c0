#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# A project row in the pending list reads TAGS/CHECK/ITEM or TAGS/CHECK/ITEM@PIN
# and its reason. TAGS is a comma-separated list of check tags, each of which
# may hold wildcards. A FAIL line of that check at that tag is open when it
# names the item (its underscores read as spaces) and, for ITEM@PIN, names the
# pin as its worst with exactly one pin over the limit.

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--tag", required=True)
parser.add_argument("--check", required=True)
parser.add_argument("--pending", required=True)
args = parser.parse_args()

rows = []
with open(args.pending) as pending:
    for line in pending:
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        match = re.fullmatch(r"([^/]+)/([a-z_]+)/([a-z_]+)(?:@(\S+))?", fields[0])
        if not match:
            continue
        tags, check, item, pin = match.groups()
        if check == args.check and any(fnmatch.fnmatchcase(args.tag, tag) for tag in tags.split(",")):
            rows.append((fields[0], item.replace("_", " "), pin))


def covering_row(line):
    for key, item, pin in rows:
        if item not in line:
            continue
        if pin and not (f"at {pin}," in line and re.search(r"; 1 over ", line)):
            continue
        return key
    return None


with open(args.log) as log:
    lines = [line.rstrip("\n") for line in log]
failures = [line for line in lines if line.startswith("FAIL ")]
verdicts = [line for line in lines if line.startswith("CHECK ")]
if verdicts != ["CHECK FAIL"] or not failures:
    print(f"FAIL {args.check} at {args.tag}: no single failing verdict with FAIL lines to match")
    sys.exit(1)

uncovered = 0
for line in failures:
    key = covering_row(line)
    if key:
        print(f"OPEN {line[5:]} (pending: {key})")
    else:
        print(line)
        uncovered += 1
print("CHECK FAIL" if uncovered else "CHECK OPEN")
sys.exit(1 if uncovered else 0)
