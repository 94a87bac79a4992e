#!/usr/bin/env bash
# ======================================================================
# netlist_sim.sh  Icarus runs of a gate-level netlist
# ======================================================================
# Usage: flow/netlist_sim.sh scan|reset NETLIST [SCAN_CHAINS_TSV]
set -euo pipefail
cd "$(dirname "$0")/.."

test=$1
netlist=$2
chains=${3:-build/flow/results/ihp-sg13g2/mummichog_eq/base/scan_chains.tsv}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/verilog
sram_core=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
work=build/netlist_sim/$test
mkdir -p "$work"

if [[ ! -s $netlist ]]; then
  echo "NETLIST FAIL: $netlist not found"
  exit 1
fi

# ---------------------------------------------------------------- cell models
# The kit's flops have no delay, so a register behind a deeper branch of
# the clock tree would take its neighbour's new value. A run-time copy
# gives every flop and latch output 1 ns.
sed -E 's/^(\s*)(buf|not) \((Q|Q_N|int_fwire_IQN), int_fwire_IQ\);/\1\2 #1 (\3, int_fwire_IQ);/' \
  "$kit/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
grep -q 'buf #1 (Q, int_fwire_IQ)' "$work/sg13g2_stdcell.v"

models=("$work/sg13g2_stdcell.v" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram_core")

# ---------------------------------------------------------------- scan shift
if [[ $test == scan ]]; then
  if [[ ! -s $chains ]]; then
    echo "SCAN FAIL: $chains not found"
    exit 1
  fi
  lengths=$(awk -F'\t' 'NR > 1 { count[$1]++ } END { for (c in count) printf "+length%d=%d ", c, count[c] }' "$chains")
  iverilog -g2012 -o "$work/sim" -s scan_shift_tb tests/netlist/scan_shift_tb.sv "$netlist" "${models[@]}" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; exit 1; }
  # shellcheck disable=SC2086
  vvp -n "$work/sim" $lengths | tee "$work/run.log"
  grep -q '^SCAN PASS' "$work/run.log"
  exit 0
fi

# ---------------------------------------------------------------- reset, four-state
if [[ $test == reset ]]; then
  iverilog -g2012 -o "$work/sim" -s reset_xcheck_tb tests/netlist/reset_xcheck_tb.sv "$netlist" "${models[@]}" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; exit 1; }
  vvp -n "$work/sim" | tee "$work/run.log"
  grep -q '^RESET PASS' "$work/run.log"
  exit 0
fi

echo "unknown test $test"
exit 1
