#!/usr/bin/env bash
# ======================================================================
# run.sh  The view check must fail on bad views
# ======================================================================
# A copy of the hand-off views gets a setup 0.25 ns late in the slow
# model, an input pin on the wrong layer in the abstract, one antenna
# diode fewer in the supply netlist and two memory test flags swapped in
# the scan map. The check, at the slow corner, must exit 1 with exactly
# those items failing.
set -euo pipefail
cd "$(dirname "$0")/../../.."

handoff=${HANDOFF_DIR:-build/flow/handoff}
work=$handoff/check_views_bad
rm -rf "$work"
mkdir -p "$work"
cp -r "$handoff/views" "$work/views"
mkdir "$work/netlists"
cp "$handoff/mummichog_eq.v" "$handoff/mummichog_eq_pg.v" "$work/netlists"
tests/cases/check_views_bad/damage.sh liberty "$work/views"
tests/cases/check_views_bad/damage.sh lef "$work/views"
tests/cases/check_views_bad/damage.sh diode "$work/netlists"
cp "$handoff/scan_flags.tsv" "$work/scan_flags.tsv"
tests/cases/check_views_bad/damage.sh flags "$work/scan_flags.tsv"

if make --no-print-directory check-views HANDOFF_DIR="$handoff" CHECK_VIEWS_DIR="$work/views" \
     CHECK_NETLIST_DIR="$work/netlists" CHECK_SCAN_FLAGS="$work/scan_flags.tsv" CHECK_VIEWS_CORNERS=slow_1p08V_125C > "$work/check.log" 2>&1; then
  echo "FAIL  the check passed on the damaged views"
  exit 1
fi
failed=$(grep -c '^FAIL' "$work/check.log" || true)
status=0
for item in "slow_1p08V_125C setup" "lef_pins" "netlist_pg" "scan_flags"; do
  if ! grep -q "^FAIL  $item " "$work/check.log"; then
    echo "FAIL  item $item did not fail"
    status=1
  fi
done
if [[ $failed != 4 ]]; then
  echo "FAIL  $failed items failed, 4 expected"
  status=1
fi
[[ $status == 0 ]] && echo "PASS  slow setup, lef_pins, netlist_pg and scan_flags failed as expected"
exit $status
