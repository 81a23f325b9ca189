#!/usr/bin/env python3
# =============================================================================
# views_check_gds.py : hand-off GDS against the level's LEF
# =============================================================================

"""Usage: views_check_gds.py GDS LEF TOP [--empty CELL ...] [--placed PARENT/CELL=N ...]"""

import argparse
import re
import sys

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("top")
parser.add_argument("--empty", nargs="*", default=[])
parser.add_argument("--placed", nargs="*", default=[])
args = parser.parse_args()

failures = []

# Outline
with open(args.lef) as lef:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read(), re.MULTILINE)
if not size:
    sys.exit(f"views-check {args.top} GDS: FAIL, no SIZE in {args.lef}")
lef_box = klayout.db.DBox(0, 0, float(size.group(1)), float(size.group(2)))

layout = klayout.db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"views-check {args.top} GDS: FAIL, top cells {tops}")
top = layout.cell(args.top)
box = top.dbbox()
if not box.to_itype(layout.dbu) == lef_box.to_itype(layout.dbu):
    failures.append(f"outline {box} differs from the LEF's {lef_box}")

# Cells with and without a layout
for cell in layout.each_cell():
    if cell.name in args.empty and not cell.bbox().empty():
        failures.append(f"{cell.name} is not empty")
    if cell.name not in args.empty and cell.bbox().empty():
        failures.append(f"{cell.name} has no layout")

# Placements in each parent
counts = []
for rule in args.placed:
    parent, child, expected = re.fullmatch(r"(\S+)/(\S+)=(\d+)", rule).groups()
    if not layout.has_cell(parent) or not layout.has_cell(child):
        failures.append(f"no cell {parent} or {child}")
        continue
    child_index = layout.cell(child).cell_index()
    placed = sum(instance.size() for instance in layout.cell(parent).each_inst()
                 if instance.cell_index == child_index)
    counts.append(f"{placed} {child} in {parent}")
    if placed != int(expected):
        failures.append(f"{placed} {child} in {parent}, expected {expected}")

verdict = "FAIL, " + "; ".join(failures) if failures else "pass"
print(f"views-check {args.top} GDS: {verdict}. Top cell {args.top}, outline "
      f"{box.width():.3f} x {box.height():.3f} um, LEF {lef_box.width():.3f} x "
      f"{lef_box.height():.3f} um, {', '.join(counts)}, empty: {', '.join(args.empty)}")
sys.exit(1 if failures else 0)
