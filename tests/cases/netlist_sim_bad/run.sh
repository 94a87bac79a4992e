#!/usr/bin/env bash
# ======================================================================
# run.sh  The netlist simulations must fail on bad input
# ======================================================================
# Bad netlists made from the good one: every flop reset tied off (the
# reset test must see unknown controls), and one scan path cut in the
# middle of its chain (the shift test must miss the pattern).
set -euo pipefail
cd "$(dirname "$0")/../../.."

netlist=${1:-build/flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v}
chains=${2:-build/flow/results/ihp-sg13g2/mummichog_eq/base/scan_chains.tsv}
work=build/netlist_sim/bad
mkdir -p "$work"
status=0

# ---------------------------------------------------------------- no reset
sed -E 's/\.RESET_B\([^)]*\)/.RESET_B(1'"'"'b1)/g' "$netlist" > "$work/no_reset.v"
if flow/netlist_sim.sh reset "$work/no_reset.v" > "$work/no_reset.log" 2>&1; then
  echo "FAIL  reset test passed without any reset"
  status=1
else
  echo "PASS  reset test fails without any reset"
fi

# ---------------------------------------------------------------- cut chain
# The scan input of the middle register of chain 3 is tied low.
victim=$(awk -F'\t' '$1 == 3 && $2 == 300 { print $3 }' "$chains")
python3 - "$netlist" "$work/cut_chain.v" "$victim" <<'PY'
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
if flow/netlist_sim.sh scan "$work/cut_chain.v" "$chains" > "$work/cut_chain.log" 2>&1; then
  echo "FAIL  scan test passed with chain 3 cut"
  status=1
else
  echo "PASS  scan test fails with chain 3 cut"
fi

exit $status
