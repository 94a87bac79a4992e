#!/usr/bin/env bash
# ======================================================================
# flag_stuck.sh  Netlist with the fail flag of bank a2 held low
# ======================================================================
# Usage: flag_stuck.sh NETLIST CHAINS_TSV OUT (OUT may be NETLIST itself)
# The data input of u_buf.u_bank_a2.fail_q is tied low.
set -euo pipefail
netlist=$1
chains=$2
out=$3

victim=$(awk -F'\t' 'index($3, "u_buf.u_bank_a2.fail_q") == 1 { print $3 }' "$chains")
python3 - "$netlist" "$out.tmp" "$victim" <<'PY'
import re, sys
source, target, victim = sys.argv[1:]
if not victim:
    sys.exit("no fail flag of u_buf.u_bank_a2 in the scan map")
text = open(source).read()
escaped = "\\" + victim.replace("\\", "") + " "
start = text.find(escaped)
if start < 0:
    sys.exit("register %s not in the netlist" % victim)
end = text.index(";", start)
cell, count = re.subn(r"\.D\([^)]*\)", ".D(1'b0)", text[start:end])
if count != 1:
    sys.exit("register %s has no data input" % victim)
open(target, "w").write(text[:start] + cell + text[end:])
PY
mv "$out.tmp" "$out"
