#!/usr/bin/env bash
# ======================================================================
# raw_reset.sh  Netlist with every flop reset taken from rst_n
# ======================================================================
# Usage: raw_reset.sh NETLIST OUT (OUT may be NETLIST itself)
set -euo pipefail
sed -E 's/\.RESET_B\([^)]*\)/.RESET_B(rst_n)/g' "$1" > "$2.tmp"
grep -q "RESET_B(rst_n)" "$2.tmp"
mv "$2.tmp" "$2"
