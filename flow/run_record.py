#!/usr/bin/env python3
# ======================================================================
# run_record.py  Tables of a finished run for its record
# ======================================================================
"""Prints reStructuredText tables for a run record from the flow's logs,
its final netlist and a sign-off report folder.

    python3 flow/run_record.py WORK_HOME SIGNOFF_DIR
"""

import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"run_record: {message}", file=sys.stderr)
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ---------------------------------------------------------------- inputs
if len(sys.argv) != 3:
    fail("usage: run_record.py WORK_HOME SIGNOFF_DIR")
work = Path(sys.argv[1])
signoff = Path(sys.argv[2])
logs = work / "logs/ihp-sg13g2/mummichog_eq/base"
results = work / "results/ihp-sg13g2/mummichog_eq/base"
report_file = signoff / "report.json"
for path in (logs, results / "6_final.v", report_file):
    if not path.exists():
        fail(f"{path} not found")
report = json.loads(report_file.read_text())
figures = report.get("figures", {})

# ---------------------------------------------------------------- stage times
elapsed = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")
rows = []
total = 0.0
for log in sorted(logs.glob("*.log")):
    seconds = None
    for line in log.read_text(errors="replace").splitlines():
        match = elapsed.match(line)
        if match:
            hours = int(match.group(1) or 0)
            seconds = hours * 3600 + int(match.group(2)) * 60 + float(match.group(3))
    if seconds is None:
        continue
    total += seconds
    rows.append((log.stem, f"{seconds / 60:.1f}"))
rows.append(("total", f"{total / 60:.1f}"))
print("Wall time of each stage, from the flow's logs (minutes):\n")
print(table(("Stage", "Minutes"), rows))

# ---------------------------------------------------------------- worst paths
def worst_path(report_path):
    text = report_path.read_text(errors="replace")
    best = None
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            value = float(slack.group(1))
            if best is None or value < best[2]:
                best = (start.group(1), end.group(1), value)
    if best is None:
        fail(f"no path in {report_path}")
    return best


rows = []
for mode in ("func", "shift"):
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        folder = signoff / "timing" / mode / corner
        for kind, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            path = folder / name
            if not path.exists():
                fail(f"{path} not found")
            start, end, slack = worst_path(path)
            rows.append((mode, corner, kind, f"``{start}``", f"``{end}``", f"{slack:+.3f}"))
print("\nWorst path of each mode, corner and check, from sign-off's reports (ns):\n")
print(table(("Mode", "Corner", "Check", "Start", "End", "Slack"), rows))

# ---------------------------------------------------------------- cells
# Counted in the final DEF, which holds every placed cell, diodes included
def_file = results / "6_final.def"
if not def_file.exists():
    fail(f"{def_file} not found")
counts = {}
hold = 0
clock = 0
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
in_components = False
for line in def_file.read_text().splitlines():
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if not in_components:
        continue
    match = component.match(line)
    if not match:
        continue
    name, master = match.groups()
    counts[master] = counts.get(master, 0) + 1
    if name.startswith("hold"):
        hold += 1
    if master.startswith("sg13g2_buf_") and re.match(r"(clkbuf|delaybuf|clkleaf|clktrunk|sramclk)", name):
        clock += 1
physical = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")
rows = [
    ("cells, fill and taps left out", sum(v for k, v in counts.items() if not k.startswith(physical))),
    ("delay cells (sg13g2_dlygate*)", sum(v for k, v in counts.items() if k.startswith("sg13g2_dlygate"))),
    ("hold buffers (named hold*)", hold),
    ("clock-tree buffers", clock),
    ("antenna diodes", counts.get("sg13g2_antennanp", 0)),
    ("SRAM macros", sum(v for k, v in counts.items() if k.startswith("RM_"))),
]
for key, label in (("placed_cells", "routed cells (sign-off)"), ("cell_area_um2", "cell area, um2 (sign-off)"),
                   ("utilisation_pct", "utilization, % (sign-off)"), ("die_area_um2", "die area, um2"),
                   ("ir_drop_pct", "static IR drop, % (worst rail)"), ("power_mw", "power, mW"),
                   ("drc_violations", "DRC markers"), ("router_violations", "router violations"),
                   ("clock_skew_ns", "clock skew, ns (sign-off)"), ("clock_latency_ns", "clock latency, ns (sign-off)")):
    if key not in figures:
        fail(f"figure {key} missing from {report_file}")
    value = figures[key]
    rows.append((label, f"{value:.3f}" if isinstance(value, float) and not value.is_integer() else int(value)))
print("\nCells and sign-off figures:\n")
print(table(("Quantity", "Value"), rows))
print(f"\nSign-off verdict: {report.get('verdict')}")
