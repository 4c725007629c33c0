#!/bin/sh
# The first spare group's first inverter is taken out of the routed DEF.
set -e
name=$(grep -o -m1 ' spare_[A-Za-z0-9]*_inv0 ' "$1" | tr -d ' ')
[ -n "$name" ] || { echo "no spare inverter in $1"; exit 1; }
awk -v name="$name" '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
  inside && $1 == "-" && $2 == name { next }
  { print }' "$1" > "$2.part"
mv "$2.part" "$2"
