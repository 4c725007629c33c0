#!/bin/sh
# The SI pin of the first flop of the first chain that starts on a flop is
# taken off its net in the routed DEF, so that flop and the rest of that chain
# leave it.
set -e
python3 - "$1" "$2.part" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
nets = text.index("\nNETS ")
def net_with(pin):
    match = re.search(r"\n    - \S+ [^;]*?" + re.escape(pin) + r"[^;]*;", text[nets:])
    return (nets + match.start(), nets + match.end()) if match else None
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
start, end = span
text = text[:start] + text[start:end].replace(f" ( {si.group(1)} SI )", "", 1) + text[end:]
open(sys.argv[2], "w").write(text)
PY
mv "$2.part" "$2"
