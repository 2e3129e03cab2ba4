#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return 0 if passed else 1


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--design", required=True)
parser.add_argument("--sizes", nargs="+", required=True, help="files of a width and a height in um, from the LEF and database checks")
args = parser.parse_args()
gds = Path(args.gds)

# READ
if not gds.is_file():
    sys.exit(verdict("gds", False, f"{gds} is missing"))
layout = db.Layout()
try:
    layout.read(str(gds))
except Exception as error:
    sys.exit(verdict("gds", False, f"{gds.name}: {error}"))

# TOP CELL
# The SRAM has no layout in the kit, so its cell stays empty; every other cell must be
# placed under the design's.
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.design]:
    sys.exit(verdict("gds", False, f"{gds.name} has the top cells {', '.join(tops) or 'none'}, {args.design} expected"))
top = layout.cell(args.design)
box = top.dbbox()
if box.empty():
    sys.exit(verdict("gds", False, f"{args.design} is empty"))
layers = sum(1 for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

# OUTLINE
# The stream's box must be the abstract's outline and the database's die, to the database
# unit, or the views would be placed apart.
sizes = []
for name in args.sizes:
    path = Path(name)
    if not path.is_file():
        sys.exit(verdict("gds", False, f"{path} is missing, so the outline can't be compared"))
    sizes.append(tuple(float(word) for word in path.read_text().split()))
over = max(max(abs(box.width() - width), abs(box.height() - height)) for width, height in sizes)
outlines = " and ".join(f"{width:.3f} x {height:.3f} um" for width, height in sizes)
failed = verdict(
    "gds",
    over < 0.0005,
    f"{gds.name}, top cell {args.design} of {layout.cells()} cells on {layers} layers, "
    f"{box.width():.3f} x {box.height():.3f} um against {outlines}; "
    f"empty cells: {', '.join(empty) or 'none'}",
)
sys.exit(failed)
