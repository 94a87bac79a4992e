#!/usr/bin/env bash
# ======================================================================
# run.sh  The routed-design check must fail on bad input
# ======================================================================
# A copy of the routed database gets a slice register moved 10 um, a
# Metal1 signal wire across the keep-out and two TopMetal2 straps 2 um
# apart. The check must exit 1 with exactly those items failing.
set -euo pipefail
cd "$(dirname "$0")/../../.."

results=build/flow/results/ihp-sg13g2/mummichog_eq/base
good=${1:-$results/6_final.odb}
work=build/flow/check_routed_bad
mkdir -p "$work"

GOOD_ODB=$good BAD_ODB=$work/damaged.odb SITES=$results/slice_sites.tsv \
  openroad -no_init -no_splash -threads 1 -exit tests/cases/check_routed_bad/damage.tcl > "$work/damage.log" 2>&1

if env RESULTS_DIR=$results CHECK_ODB=$work/damaged.odb FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
     openroad -no_init -no_splash -threads 1 -exit flow/check_routed.tcl > "$work/check.log" 2>&1; then
  echo "FAIL  the check passed on the damaged database"
  exit 1
fi
status=0
for item in slices keepout layers topmetal2; do
  if ! grep -q "^FAIL  $item " "$work/check.log"; then
    echo "FAIL  item $item did not fail"
    status=1
  fi
done
[[ $status == 0 ]] && echo "PASS  slices, keepout, layers and topmetal2 failed as expected"
exit $status
