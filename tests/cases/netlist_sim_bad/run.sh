#!/usr/bin/env bash
# ======================================================================
# run.sh  The netlist simulations must fail on bad input
# ======================================================================
# Bad netlists made from the good one: every flop reset tied off (the
# reset test must see unknown controls), and one scan path cut in the
# middle of its chain (the shift test must miss the pattern), and a memory
# test fail flag held low (the memory test must miss its macro's fault).
set -euo pipefail
cd "$(dirname "$0")/../../.."

netlist=${1:-build/flow/results/ihp-sg13g2/mummichog_eq/base/6_final.v}
chains=${2:-build/flow/results/ihp-sg13g2/mummichog_eq/base/scan_chains.tsv}
work=build/netlist_sim/bad
mkdir -p "$work"
status=0

# ---------------------------------------------------------------- no reset
tests/cases/netlist_sim_bad/no_reset.sh "$netlist" "$work/no_reset.v"
if flow/netlist_sim.sh reset "$work/no_reset.v" > "$work/no_reset.log" 2>&1; then
  echo "FAIL  reset test passed without any reset"
  status=1
else
  echo "PASS  reset test fails without any reset"
fi

# ---------------------------------------------------------------- cut chain
# The scan input of the middle register of chain 3 is tied low.
tests/cases/netlist_sim_bad/cut_chain.sh "$netlist" "$chains" "$work/cut_chain.v"
if flow/netlist_sim.sh scan "$work/cut_chain.v" "$chains" > "$work/cut_chain.log" 2>&1; then
  echo "FAIL  scan test passed with chain 3 cut"
  status=1
else
  echo "PASS  scan test fails with chain 3 cut"
fi

# ---------------------------------------------------------------- stuck flag
# The fail flag of bank a2 never sets, so its fault run must miss it.
tests/cases/netlist_sim_bad/flag_stuck.sh "$netlist" "$chains" "$work/flag_stuck.v"
if flow/netlist_sim.sh mbist "$work/flag_stuck.v" "$chains" > "$work/flag_stuck.log" 2>&1; then
  echo "FAIL  memory test passed with the a2 fail flag held low"
  status=1
else
  echo "PASS  memory test fails with the a2 fail flag held low"
fi

exit $status
