#!/bin/sh
# The first spare NAND's A input is taken off its tie net in the routed DEF.
set -e
name=$(grep -o -m1 ' spare_[A-Za-z0-9]*_nand0 ' "$1" | tr -d ' ')
[ -n "$name" ] || { echo "no spare NAND in $1"; exit 1; }
sed "s/ ( $name A )//" "$1" > "$2.part"
cmp -s "$1" "$2.part" && { echo "no connection of $name A in $1"; exit 1; }
mv "$2.part" "$2"
