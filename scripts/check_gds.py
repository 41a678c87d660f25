import os
import re
import sys

import pya

# The SRAMs have no layout in the kit, so their cells are empty by design. Any other empty cell
# means that a cell's GDS was missing at the merge.
allowed_empty = re.compile(r"fakeram")
design = os.environ.get("DESIGN_NAME", "jilin_bsp")

layout = pya.Layout()
layout.read(gds)  # noqa: F821 (set by -rd)
tops = [cell.name for cell in layout.top_cells()]
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not allowed_empty.match(name)]

print(f"views: gds top cell {', '.join(tops)}, {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")
if tops != [design]:
    print(f"views: the top cell of the GDS must be {design} alone, found {tops}")
    sys.exit(1)
# Every shape of the block must lie inside its outline, so the bounding box is the die.
width, height = (float(value) for value in die.split())  # noqa: F821 (set by -rd)
box = layout.top_cell().dbbox()
print(f"views: gds bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != (0.0, 0.0, width, height):
    print(f"views: the GDS bounding box is not the die of {width} x {height} um")
    sys.exit(1)
if unexpected:
    print(f"views: GDS cells without layout: {', '.join(unexpected)}")
    sys.exit(1)
