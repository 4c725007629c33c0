#!/bin/sh
# An unused spare flop is put on a chain in the routed DEF: on the first
# chain that starts on a flop, the net into that flop's SI (after the port's
# buffers) drives the spare's SI in its place, the spare's SI leaves its tie
# net, and the spare's QN drives that flop's SI on a new net. A spare flop is
# unused while its SI is on its group's low tie net, which leaves out any
# that a metal-only change has joined to a chain.
set -e
python3 - "$1" "$2.part" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
nets = text.index("\nNETS ")
def net_with(pin):
    match = re.search(r"\n    - \S+ [^;]*?" + re.escape(pin) + r"[^;]*;", text[nets:])
    return (nets + match.start(), nets + match.end()) if match else None
spare = None
for flop in re.finditer(r"\n    - (spare_(\S+)_ff\d) SDFH", text[:nets]):
    span = net_with(f"( {flop.group(1)} SI )")
    if span and text.startswith(f"\n    - spare_{flop.group(2)}_low ", span[0]):
        spare = flop.group(1)
        break
if not spare:
    sys.exit("no unused spare flop")
tie = text.find(f" ( {spare} SI )", nets)
text = text[:tie] + text[tie + len(f" ( {spare} SI )"):]
# the first chain whose port reaches a flop's SI through buffers alone (at
# the top, some chains go straight into a slice)
si = None
for chain in range(64):
    span = net_with(f"( PIN scan_in[{chain}] )")
    for _ in range(8):
        if span is None:
            break
        si = re.search(r"\( (\S+) SI \)", text[span[0]:span[1]])
        if si:
            break
        buffer = re.search(r"\( (\S+) A \)", text[span[0]:span[1]])
        span = net_with(f"( {buffer.group(1)} Y )") if buffer else None
    if si:
        break
if not si:
    sys.exit("no chain reaches a flop's SI from its port")
first = si.group(1)
start, end = span
text = text[:start] + text[start:end].replace(f" ( {first} SI )", f" ( {spare} SI )", 1) + text[end:]
text = text.replace("\nEND NETS", f"\n    - spare_chain_test ( {spare} QN ) ( {first} SI ) + USE SIGNAL ;\nEND NETS", 1)
count = re.search(r"\nNETS (\d+) ;", text)
text = text.replace(count.group(0), f"\nNETS {int(count.group(1)) + 1} ;", 1)
open(sys.argv[2], "w").write(text)
PY
mv "$2.part" "$2"
