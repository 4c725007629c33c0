#!/bin/sh
# The first file's digest in the table of hand-off digests is changed in its
# last hex digit, as if that file had come out of the build otherwise.
set -e
awk -F '\t' 'BEGIN { OFS = "\t" }
  !done && !/^#/ && $1 != "level" && NF == 4 {
    last = substr($4, 64, 1); $4 = substr($4, 1, 63) (last == "0" ? "1" : "0"); done = 1 }
  { print }
  END { if (!done) exit 1 }' "$1" > "$2.part"
cmp -s "$1" "$2.part" && { echo "no row changed in $1"; exit 1; }
mv "$2.part" "$2"
