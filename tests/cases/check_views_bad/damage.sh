#!/usr/bin/env bash
# ======================================================================
# damage.sh  Hand-off views with one timing, pin or cell fault
# ======================================================================
# Usage: damage.sh liberty|lef VIEWS_DIR, damage.sh diode NETLIST_DIR or
# damage.sh flags FLAGS_TSV (changed in place)
# liberty: setup of s_axis_tvalid 0.25 ns later in the slow model
# lef: s_axis_tready moved from Metal3 to Metal4 in the abstract
# diode: the first antenna diode taken out of the supply netlist
# flags: the scan positions of the first two memory test flags swapped
set -euo pipefail
kind=$1
folder=$2

case $kind in
  liberty)
    python3 - "$folder/mummichog_eq_slow_1p08V_125C.lib" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
pin = text.index('pin("s_axis_tvalid")')
setup = text.index("timing_type : setup_rising;", pin)
end = text.index("}\n      }", setup)
block = re.sub(r'values\("([-0-9.]+)"\)',
               lambda m: 'values("%.5f")' % (float(m.group(1)) + 0.25), text[setup:end])
if block == text[setup:end]:
    sys.exit("no setup values of s_axis_tvalid in " + path)
open(path, "w").write(text[:setup] + block + text[end:])
PY
    ;;
  lef)
    python3 - "$folder/mummichog_eq.lef" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
start = text.index("  PIN s_axis_tready\n")
end = text.index("  END s_axis_tready\n", start)
block = text[start:end].replace("LAYER Metal3 ;", "LAYER Metal4 ;")
if block == text[start:end]:
    sys.exit("s_axis_tready is not on Metal3 in " + path)
open(path, "w").write(text[:start] + block + text[end:])
PY
    ;;
  diode)
    python3 - "$folder/mummichog_eq_pg.v" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
start = text.find("\n sg13g2_antennanp ")
if start < 0:
    sys.exit("no antenna diode in " + path)
end = text.index(");\n", start) + 2
open(path, "w").write(text[:start] + text[end:])
PY
    ;;
  flags)
    python3 - "$folder" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
if len(lines) < 3:
    sys.exit("fewer than two flags in " + path)
first, second = lines[1].split("\t"), lines[2].split("\t")
first[3:], second[3:] = second[3:], first[3:]
if first[3:] == second[3:]:
    sys.exit("the first two flags share one position in " + path)
lines[1], lines[2] = "\t".join(first), "\t".join(second)
open(path, "w").write("\n".join(lines) + "\n")
PY
    ;;
  *)
    echo "unknown fault $kind"
    exit 1
    ;;
esac
