#!/usr/bin/env python3
# ======================================================================
# notes_tables.py  Tables of the integration notes from the views
# ======================================================================
"""Rewrites each block between '.. begin generated: NAME' and
'.. end generated: NAME' in the integration notes."""

import os
import re
import sys

handoff = os.environ["HANDOFF_DIR"]
label = os.environ["HANDOFF_LABEL"]
notes = sys.argv[1]
views = os.path.join(handoff, "views")
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
uncertainty = {"max": 0.26, "min": 0.05}

# Port groups, their budgets and periods, as the specification gives
# them. In func the scan and test inputs are held and rst_n has a plain
# bound, so they are judged in shift only.
groups = [
    ("west inputs, func", "input", r"s_axis_t(data|valid|last|user)", 3.5, 8.70),
    ("west output, func", "output", r"s_axis_tready", 3.5, 8.70),
    ("east input, func", "input", r"m_axis_tready", 4.35, 8.70),
    ("east outputs, func", "output", r"m_axis_t(data|user|valid|last)", 4.35, 8.70),
    ("north input, func", "input", r"mbist_start", 4.35, 8.70),
    ("north outputs, func", "output", r"(status_\w+|scan_out|mbist_done|mbist_fail)", 4.35, 8.70),
    ("every input, shift", "input", r"(s_axis_t\w+|m_axis_tready|rst_n|scan_en|test_mode|scan_in|mbist_start)", 10.0, 40.0),
    ("every output, shift", "output", r"(s_axis_tready|m_axis_t\w+|status_\w+|scan_out|mbist_done|mbist_fail)", 10.0, 40.0),
]

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def read(path):
    with open(path) as handle:
        return handle.read()


# ---------------------------------------------------------------- abstract
lef = read(os.path.join(views, "mummichog_eq.lef"))
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef)
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for match in re.finditer(r"  PIN (\S+)\n    DIRECTION (\w+) ;\n    USE (\w+) ;(.*?)\n  END \1\n", lef, re.S):
    name, direction, use, body = match.groups()
    rects = [(layer, [float(v) for v in rect.split()])
             for layer, block in re.findall(r"LAYER (\S+) ;((?:\s+RECT[^;]+;)+)", body)
             for rect in re.findall(r"RECT\s+([^;]+);", block)]
    pins[name] = (direction, use, rects)
if not pins:
    sys.exit("no pins in the abstract")


def edge(rect):
    x0, y0, x1, y1 = rect
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    sys.exit("pin shape off the edges: %s" % rect)


buses = {}
for name, (direction, use, rects) in pins.items():
    if use != "SIGNAL":
        continue
    base = re.sub(r"\[\d+\]$", "", name)
    side, place = edge(rects[0][1])
    entry = buses.setdefault(base, [direction.lower(), side, set(), [], 0])
    entry[2].add(rects[0][0])
    entry[3].append(place)
    entry[4] += 1
pin_rows = []
for base, (direction, side, layers, places, count) in sorted(buses.items(), key=lambda item: (item[1][1], min(item[1][3]))):
    span = "%.2f" % places[0] if count == 1 else "%.2f to %.2f" % (min(places), max(places))
    pin_rows.append(("``%s``" % base, direction, count, side, ", ".join(sorted(layers)), span))

supply_rows = []
for name in ("VDD", "VSS"):
    direction, use, rects = pins[name]
    xs = sorted(rect[0] for layer, rect in rects)
    supply_rows.append(("``%s``" % name, use.lower(), len(rects), ", ".join(sorted({layer for layer, rect in rects})),
                        "%.2f" % (rects[0][1][2] - rects[0][1][0]), "%.2f to %.2f" % (xs[0], xs[-1])))

keepout = re.search(r"keep-out\n# \(([\d.]+), ([\d.]+)\)-\(([\d.]+), ([\d.]+)\) um", lef)
if not keepout:
    sys.exit("no keep-out in the abstract's header")
kx0, ky0, kx1, ky1 = (float(value) for value in keepout.groups())
crossing = sorted(rect[0] for name in ("VDD", "VSS") for layer, rect in pins[name][2]
                  if rect[0] < kx1 and rect[2] > kx0)
outline_rows = [
    ("die", "%.2f x %.2f um" % (width, height)),
    ("monitor keep-out", "(%.2f, %.2f) to (%.2f, %.2f) um, %.2f x %.2f um" % (kx0, ky0, kx1, ky1, kx1 - kx0, ky1 - ky0)),
    ("TopMetal1 straps across the keep-out", "%d, at x = %.2f to %.2f um" % (len(crossing), crossing[0], crossing[-1])),
]

# ---------------------------------------------------------------- models
models = {}
for corner in corners:
    text = read(os.path.join(views, "mummichog_eq_%s.lib" % corner))
    figures = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            values = [float(v) for block in re.findall(r'values\("([^"]+)"\)', timing) for v in block.split(",")]
            if kind in ("setup_rising", "hold_rising", "min_clock_tree_path", "max_clock_tree_path"):
                figures[(name, kind)] = max(values) if kind != "min_clock_tree_path" else min(values)
            elif kind == "rising_edge":
                tables = re.findall(r'(cell_rise|cell_fall)\(template_\d+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', timing)
                figures[(name, kind)] = tables
    capacitance = dict(re.findall(r'\n    pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([\d.]+);', text))
    models[corner] = (figures, {name: float(value) for name, value in capacitance.items()})


def clock_to_output(tables, load, pick):
    results = []
    for edge_name, index, values in tables:
        xs = [float(v) for v in index.split(",")]
        ys = [float(v) for v in values.split(",")]
        for low in range(len(xs) - 1):
            if xs[low] <= load <= xs[low + 1] or low == len(xs) - 2:
                share = (load - xs[low]) / (xs[low + 1] - xs[low])
                results.append(ys[low] + share * (ys[low + 1] - ys[low]))
                break
    return pick(results)


insertion = {}
for corner in corners:
    rows = read(os.path.join(handoff, "work", "insertion_func_%s.tsv" % corner)).splitlines()
    fields = rows[1].split("\t")
    insertion[corner] = (float(fields[3]), float(fields[4]), float(fields[5]))

insertion_rows = []
for corner in corners:
    figures, capacitance = models[corner]
    late, early, mean = insertion[corner]
    insertion_rows.append((corner, "%.3f" % figures[("clk", "min_clock_tree_path")],
                           "%.3f" % figures[("clk", "max_clock_tree_path")], "%.3f" % mean,
                           "%.3f / %.3f" % (early, late)))

# Slack of each group against its budget, from the models without
# derates: setup at the slow corner, hold at the fast one
budget_rows = []
load = {"s_axis_tready": 0.010}
for title, direction, pattern, budget, period in groups:
    row = [title, "%.2f" % budget, "%.2f" % period]
    for corner, side in (("slow_1p08V_125C", "max"), ("fast_1p32V_m40C", "min")):
        figures, capacitance = models[corner]
        late, early, mean = insertion[corner]
        worst = None
        for (name, kind), value in figures.items():
            if not re.fullmatch(pattern + r"(\[\d+\])?", name):
                continue
            if direction == "input" and side == "max" and kind == "setup_rising":
                slack = period - uncertainty["max"] - budget - late - value
            elif direction == "input" and side == "min" and kind == "hold_rising":
                slack = early - value - uncertainty["min"]
            elif direction == "output" and kind == "rising_edge":
                total = load.get(name, 0.025) + capacitance[name]
                if side == "max":
                    slack = period + late - budget - uncertainty["max"] - clock_to_output(value, total, max)
                else:
                    slack = clock_to_output(value, total, min) - early - uncertainty["min"]
            else:
                continue
            worst = slack if worst is None else min(worst, slack)
        row.append("%+.3f" % worst if worst is not None else "none")
    budget_rows.append(tuple(row))

# ---------------------------------------------------------------- scan chains
chain_rows = []
for line in read(os.path.join(handoff, "scan_summary.tsv")).splitlines()[1:]:
    chain, scan_in, scan_out, length, first, last = line.split("\t")
    chain_rows.append((chain, "``%s``" % scan_in, "``%s``" % scan_out, length,
                       "``%s``" % first.replace("\\", ""), "``%s``" % last.replace("\\", "")))

# ---------------------------------------------------------------- memory test flags
flag_rows = []
for line in read(os.path.join(handoff, "scan_flags.tsv")).splitlines()[1:]:
    flag, memory, instance, chain, position, unload_shift = line.split("\t")
    flag_rows.append(("``%s.fail_q``" % memory, "``%s.u_macro``" % memory, chain, position, unload_shift))

# ---------------------------------------------------------------- blocks
source = "Figures of run %s, generated from its hand-off views (make integration-tables)." % label
blocks = {
    "outline": table(("Quantity", "Value"), outline_rows),
    "pins": table(("Port", "Dir", "Bits", "Edge", "Layer", "Place (um)"), pin_rows),
    "supply": table(("Pin", "Use", "Straps", "Layer", "Width (um)", "Strap x (um)"), supply_rows),
    "insertion": table(("Corner", "Earliest (ns)", "Latest (ns)", "Mean (ns)", "Reference, early / late (ns)"),
                       insertion_rows),
    "budgets": table(("Group", "Budget (ns)", "Period (ns)", "Setup slack, slow (ns)", "Hold slack, fast (ns)"), budget_rows),
    "chains": table(("Chain", "In", "Out", "Length", "First register", "Last register"), chain_rows),
    "flags": table(("Flag", "Macro", "Chain", "Position", "Shift clocks to scan_out"), flag_rows),
}

text = read(notes)
for name, lines in blocks.items():
    pattern = re.compile(r"(\.\. begin generated: %s\n)(.*?)(\.\. end generated: %s\n)" % (name, name), re.S)
    if not pattern.search(text):
        sys.exit("%s: no block '%s'" % (notes, name))
    body = "\n" + source + "\n\n" + "\n".join(lines) + "\n\n"
    text = pattern.sub(lambda match: match.group(1) + body + match.group(3), text)
with open(notes, "w") as handle:
    handle.write(text)
print("Updated %d tables in %s" % (len(blocks), notes))
