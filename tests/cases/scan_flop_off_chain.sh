#!/bin/sh
# The SI pin of the first flop on chain 0 (after the port's buffers) is
# taken off its net in the routed DEF, so that flop and the rest of chain 0
# leave the chain.
set -e
python3 - "$1" "$2.part" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
nets = text.index("\nNETS ")
def net_with(pin):
    match = re.search(r"\n    - \S+ [^;]*?" + re.escape(pin) + r"[^;]*;", text[nets:])
    return (nets + match.start(), nets + match.end()) if match else None
span = net_with("( PIN scan_in[0] )")
for _ in range(8):
    if span is None:
        sys.exit("chain 0 not found")
    si = re.search(r"\( (\S+) SI \)", text[span[0]:span[1]])
    if si:
        break
    buffer = re.search(r"\( (\S+) A \)", text[span[0]:span[1]])
    span = net_with(f"( {buffer.group(1)} Y )") if buffer else None
else:
    sys.exit("no SI pin on chain 0")
start, end = span
text = text[:start] + text[start:end].replace(f" ( {si.group(1)} SI )", "", 1) + text[end:]
open(sys.argv[2], "w").write(text)
PY
mv "$2.part" "$2"
