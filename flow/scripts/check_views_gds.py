import re
import sys

import klayout.db as db

# GDS OF A LEVEL, READ BACK
# One top cell named after the level, as large as the LEF's macro, holding
# the cells that it must hold, and no empty cell but those allowed.
gds, lef, level, required, allowed_empty = sys.argv[1:6]

layout = db.Layout()
layout.read(gds)
failures = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    failures.append(f"top cells {tops}, not [{level}]")

size = re.search(rf"MACRO {level}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef).read(), re.S)
if not size:
    failures.append(f"{lef} gives no size for {level}")
elif level in tops:
    box = layout.cell(level).dbbox()
    width, height = float(size[1]), float(size[2])
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        failures.append(f"{level} is {box.width():.3f} by {box.height():.3f} um, the LEF {width} by {height}")

for name in required.split():
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        failures.append(f"no cell {name} with shapes")

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not (allowed_empty and re.fullmatch(allowed_empty, cell.name))]
if empty:
    failures.append(f"{len(empty)} empty cells: {' '.join(sorted(empty)[:10])}")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"PASS: {gds}, {layout.cells()} cells, top {level} of {width} by {height} um")
