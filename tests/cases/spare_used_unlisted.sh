#!/bin/sh
# The first spare that the edit list names as used is left out of a copy of
# the list, so that a spare in the logic stands as an unused one. The routed
# DEF is copied as it is.
set -e
[ $# -eq 4 ] || { echo "usage: $0 routed.def edits.tsv faulty.def faulty.tsv"; exit 1; }
line=$(grep -n -m1 '^used	' "$2" | cut -d: -f1)
[ -n "$line" ] || { echo "no used spare in $2"; exit 1; }
sed "${line}d" "$2" > "$4.part"
cp "$1" "$3.part"
mv "$3.part" "$3"
mv "$4.part" "$4"
