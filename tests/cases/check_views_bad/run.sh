#!/usr/bin/env bash
# ======================================================================
# run.sh  The view check must fail on bad views
# ======================================================================
# A copy of the hand-off views gets a setup 0.25 ns late in the slow
# model and an input pin on the wrong layer in the abstract. The check,
# at the slow corner, must exit 1 with exactly those items failing.
set -euo pipefail
cd "$(dirname "$0")/../../.."

handoff=${HANDOFF_DIR:-build/flow/handoff}
work=$handoff/check_views_bad
rm -rf "$work"
mkdir -p "$work"
cp -r "$handoff/views" "$work/views"
tests/cases/check_views_bad/damage.sh liberty "$work/views"
tests/cases/check_views_bad/damage.sh lef "$work/views"

if make --no-print-directory check-views HANDOFF_DIR="$handoff" CHECK_VIEWS_DIR="$work/views" \
     CHECK_VIEWS_CORNERS=slow_1p08V_125C > "$work/check.log" 2>&1; then
  echo "FAIL  the check passed on the damaged views"
  exit 1
fi
failed=$(grep -c '^FAIL' "$work/check.log" || true)
status=0
for item in "slow_1p08V_125C setup" "lef_pins"; do
  if ! grep -q "^FAIL  $item " "$work/check.log"; then
    echo "FAIL  item $item did not fail"
    status=1
  fi
done
if [[ $failed != 2 ]]; then
  echo "FAIL  $failed items failed, 2 expected"
  status=1
fi
[[ $status == 0 ]] && echo "PASS  slow setup and lef_pins failed as expected"
exit $status
