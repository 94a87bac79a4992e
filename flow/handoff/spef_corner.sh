#!/usr/bin/env bash
# ======================================================================
# spef_corner.sh  Extracted parasitics scaled to one corner
# ======================================================================
# Usage: flow/handoff/spef_corner.sh EXTRACTED.spef SCALE OUT.spef
set -euo pipefail

source=$1
scale=$2
target=$3

if [[ ! -s $source ]]; then
  echo "SPEF FAIL: $source not found"
  exit 1
fi
if ! grep -q '^\*C_UNIT 1 PF$' "$source"; then
  echo "SPEF FAIL: $source has no '*C_UNIT 1 PF' line"
  exit 1
fi

# The corner's wire capacitance goes into the unit, as sign-off does.
# The date is left empty so that the file repeats from run to run.
sed -e "s/^\*C_UNIT 1 PF$/*C_UNIT $scale PF/" -e 's/^\*DATE ".*"$/*DATE ""/' "$source" > "$target"
grep -q "^\*C_UNIT $scale PF$" "$target"
grep -q '^\*DATE ""$' "$target"
