#!/usr/bin/env bash
# ======================================================================
# ci_place.sh  Flow through placement, with its checks, for CI
# ======================================================================
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

results=build/flow/results/ihp-sg13g2/mummichog_eq/base
start=$(date +%s)

stage() {
  echo "== $1 ($(( $(date +%s) - start )) s)"
}

# ---------------------------------------------------------------- flow from a clean folder
stage "synthesis to detailed placement"
make clean-flow
make place > build/flow.log 2>&1 || { tail -40 build/flow.log; exit 1; }

# ---------------------------------------------------------------- constraints
stage "constraints: unmatched objects and check_setup"
make check-constraints

# ---------------------------------------------------------------- sign-off, early
stage "signoff --early"
signoff run signoff/mummichog_eq.toml --early "$results/3_place.odb" --out build/signoff_early

# ---------------------------------------------------------------- placed-design check
stage "placed-design check"
make check-placed

stage "done"
