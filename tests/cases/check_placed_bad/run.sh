#!/usr/bin/env bash
# ======================================================================
# run.sh  The placed-design check must fail on bad input
# ======================================================================
# Two bad inputs made from the good placed database in the build folder:
# the centroid SRAM moved into the keep-out, and a flow setting that
# routes signals up to TopMetal1. Each must make the check exit 1 with
# the expected items failing.
set -euo pipefail
cd "$(dirname "$0")/../../.."

results=build/flow/results/ihp-sg13g2/mummichog_eq/base
work=build/flow/check_placed_bad
mkdir -p "$work"
status=0

expect_failure() {
  local label=$1 items=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "FAIL  $label: the check passed"
    status=1
    return
  fi
  for item in $items; do
    if ! grep -q "^FAIL  $item " "$log"; then
      echo "FAIL  $label: item $item did not fail"
      status=1
      return
    fi
  done
  echo "PASS  $label: $(grep -c '^FAIL' "$log") items failed as expected"
}

# ---------------------------------------------------------------- SRAM in the keep-out
GOOD_ODB=$results/3_place.odb BAD_ODB=$work/macro_in_keepout.odb \
  openroad -no_init -no_splash -threads 1 -exit tests/cases/check_placed_bad/move_macro.tcl > "$work/move_macro.log" 2>&1
expect_failure "SRAM in the keep-out" "keepout_empty macros" "$work/macro_in_keepout.log" \
  env RESULTS_DIR=$results CHECK_ODB=$work/macro_in_keepout.odb \
  openroad -no_init -no_splash -threads 1 -exit flow/check_placed.tcl

# ---------------------------------------------------------------- signals above Metal5
sed 's/^export MAX_ROUTING_LAYER = Metal5/export MAX_ROUTING_LAYER = TopMetal1/' flow/config.mk > "$work/config.mk"
expect_failure "MAX_ROUTING_LAYER = TopMetal1" "routing_layers" "$work/top_layer.log" \
  env RESULTS_DIR=$results CHECK_CONFIG=$work/config.mk \
  openroad -no_init -no_splash -threads 1 -exit flow/check_placed.tcl

exit $status
