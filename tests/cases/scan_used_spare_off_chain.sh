#!/bin/sh
# The SI pin of the first spare flop that the edit list names as used is
# taken off its net in the routed DEF, so that the flop, and the rest of its
# chain, leave the chain that the change joined it to. The list is copied as
# it is.
set -e
[ $# -eq 4 ] || { echo "usage: $0 routed.def edits.tsv faulty.def faulty.tsv"; exit 1; }
flop=$(awk -F '\t' '$1 == "used" && $3 ~ /^SDFH/ { print $2; exit }' "$2")
[ -n "$flop" ] || { echo "no used spare flop in $2"; exit 1; }
awk -v pin=" ( $flop SI )" '/^NETS / { inside = 1 } /^END NETS/ { inside = 0 }
  inside && (at = index($0, pin)) { $0 = substr($0, 1, at - 1) substr($0, at + length(pin)) }
  { print }' "$1" > "$3.part"
cmp -s "$1" "$3.part" && { echo "no connection of $flop SI in $1"; exit 1; }
cp "$2" "$4.part"
mv "$3.part" "$3"
mv "$4.part" "$4"
