#!/usr/bin/env bash
# ======================================================================
# netlist_sim.sh  Icarus runs of a gate-level netlist
# ======================================================================
# Usage: flow/netlist_sim.sh scan|reset|mbist NETLIST [SCAN_CHAINS_TSV]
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

# ---------------------------------------------------------------- memory test
# A clean run and one fault on each macro, each followed by an unload of
# the fail flags. The SRAM models are the testbench's, which inject the
# faults of tests/cases/mbist_faults.stim.hex. Fault 8m there is class m
# on macro m, so the seven runs take the seven classes in turn.
if [[ $test == mbist ]]; then
  if [[ ! -s $chains ]]; then
    echo "MBIST FAIL: $chains not found"
    exit 1
  fi
  lengths=$(awk -F'\t' 'NR > 1 { count[$1]++ } END { for (c in count) printf "+length%d=%d ", c, count[c] }' "$chains")
  flags=$(awk -F'\t' '
    BEGIN { split("u_buf.u_bank_a0 u_buf.u_bank_a1 u_buf.u_bank_a2 u_buf.u_bank_b0 u_buf.u_bank_b1 u_buf.u_bank_b2 u_cstore.u_sram", memory, " ") }
    NR > 1 {
      name = $3
      gsub(/\\/, "", name)
      for (flag = 1; flag <= 7; flag++) {
        prefix = memory[flag] ".fail_q"
        if (substr(name, 1, length(prefix)) == prefix && substr(name, length(prefix) + 1) ~ /^($|[$[])/) {
          found[flag]++
          place[flag] = sprintf("+flag%d_chain=%d +flag%d_position=%d", flag - 1, $1, flag - 1, $2)
        }
      }
    }
    END {
      for (flag = 1; flag <= 7; flag++) {
        if (found[flag] != 1) { print "fail flag of " memory[flag] " found " found[flag] + 0 " times" > "/dev/stderr"; exit 1 }
        printf "%s ", place[flag]
      }
    }' "$chains") || { echo "MBIST FAIL: fail flags not in $chains"; exit 1; }

  iverilog -g2012 -o "$work/sim" -s mbist_netlist_tb tb/mbist_fault_pkg.sv tests/netlist/mbist_netlist_tb.sv \
    "$netlist" tb/eq_sram_models.sv "$work/sg13g2_stdcell.v" "$sram_core" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; exit 1; }

  runs=(clean 0 8 16 24 32 40 48)
  for run in "${runs[@]}"; do
    fault=""
    [[ $run == clean ]] || fault="+fault=$run"
    # shellcheck disable=SC2086
    vvp -n "$work/sim" $lengths $flags $fault > "$work/run_$run.log" 2>&1 &
    while (( $(jobs -rp | wc -l) >= 4 )); do
      wait -n
    done
  done
  wait

  status=0
  for run in "${runs[@]}"; do
    result=$(grep -E '^MBIST (PASS|FAIL)' "$work/run_$run.log" | tail -1)
    echo "run $run: ${result:-MBIST FAIL: no verdict, see $work/run_$run.log}"
    [[ $result == "MBIST PASS" ]] || status=1
  done
  if (( status == 0 )); then
    echo "MBIST PASS: ${#runs[@]} runs, one clean and one with a fault on each macro"
  else
    echo "MBIST FAIL"
  fi
  exit $status
fi

echo "unknown test $test"
exit 1
