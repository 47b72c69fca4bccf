#!/usr/bin/env python3
"""Check a hand-off GDS against its LEF abstract: one top cell of the level's name, with the LEF's outline."""
import argparse
import re
import sys

import klayout.db as db


def lef_outline(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not body:
        sys.exit(f"FAIL {path}: no MACRO {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body[1])
    if not size:
        sys.exit(f"FAIL {path}: MACRO {macro} has no SIZE")
    origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body[1])
    x0, y0 = (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0)
    return -x0 + 0.0, -y0 + 0.0, -x0 + float(size[1]), -y0 + float(size[2])


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--contains", nargs="*", default=[], help="cells that must be merged in with shapes")
parser.add_argument("--tolerance", type=float, default=0.001, help="um")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"FAIL {args.gds}: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"FAIL {args.gds}: top cells {tops}, expected only {args.top}")

for name in args.contains:
    cell = layout.cell(name)
    if cell is None or cell.is_empty() or cell.bbox().empty():
        sys.exit(f"FAIL {args.gds}: cell {name} is missing or has no shapes")

# The kit's SRAM has a LEF and no layout, so its cell stays empty in every GDS.
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
if empty:
    print(f"gds {args.top}: cells without shapes: {' '.join(empty)}")

box = layout.top_cell().dbbox()
gds = (box.left, box.bottom, box.right, box.top)
lef = lef_outline(args.lef, args.top)
print(f"gds {args.top}: {len(list(layout.each_cell()))} cells, bounding box "
      f"({gds[0]:.3f} {gds[1]:.3f}) ({gds[2]:.3f} {gds[3]:.3f}) um, dbu {layout.dbu}")
print(f"lef {args.top}: outline ({lef[0]:.3f} {lef[1]:.3f}) ({lef[2]:.3f} {lef[3]:.3f}) um")
off = max(abs(a - b) for a, b in zip(gds, lef))
if off > args.tolerance:
    sys.exit(f"FAIL {args.gds}: bounding box is {off:.3f} um off the LEF outline")
print(f"PASS {args.top}: GDS bounding box matches the LEF outline within {args.tolerance} um")
