#!/usr/bin/env bash
# ======================================================================
# no_reset.sh  Netlist with every flop reset tied off
# ======================================================================
# Usage: no_reset.sh NETLIST OUT (OUT may be NETLIST itself)
set -euo pipefail
sed -E 's/\.RESET_B\([^)]*\)/.RESET_B(1'"'"'b1)/g' "$1" > "$2.tmp"
grep -q "RESET_B(1'b1)" "$2.tmp"
mv "$2.tmp" "$2"
