#!/usr/bin/env bash
# ======================================================================
# plant.sh  One routed-check fault written over the routed database
# ======================================================================
# FAULT is one of slices, keepout, layers, topmetal2, clock, diode,
# sram_clock, sram_bist_clock or all (damage.tcl). The damaged copy
# replaces 6_final.odb by a rename once it is whole. The file is never
# written in place, since it may be a hard link of another build's.
set -euo pipefail
cd "$(dirname "$0")/../../.."

fault=${1:?usage: plant.sh FAULT}
results=build/flow/results/ihp-sg13g2/mummichog_eq/base
rm -f "$results/6_final.damaged.odb"

FAULT=$fault GOOD_ODB=$results/6_final.odb BAD_ODB=$results/6_final.damaged.odb SITES=$results/slice_sites.tsv \
  openroad -no_init -no_splash -threads 1 -exit tests/cases/check_routed_bad/damage.tcl

mv "$results/6_final.damaged.odb" "$results/6_final.odb"
