#!/usr/bin/env bash
# ======================================================================
# cut_chain.sh  Netlist with scan chain 3 cut in the middle
# ======================================================================
# Usage: cut_chain.sh NETLIST CHAINS_TSV OUT (OUT may be NETLIST itself)
# The scan input of register 300 of chain 3 is tied low.
set -euo pipefail
netlist=$1
chains=$2
out=$3

victim=$(awk -F'\t' '$1 == 3 && $2 == 300 { print $3 }' "$chains")
python3 - "$netlist" "$out.tmp" "$victim" <<'PY'
import re, sys
source, target, victim = sys.argv[1:]
text = open(source).read()
escaped = "\\" + victim.replace("\\", "") + " "
start = text.find(escaped)
if start < 0:
    sys.exit("register %s not in the netlist" % victim)
end = text.index(";", start)
cell = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end])
open(target, "w").write(text[:start] + cell + text[end:])
PY
mv "$out.tmp" "$out"
