import sys

import klayout.db as db

path, top, *inside = sys.argv[1:]
layout = db.Layout()
layout.read(path)
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top]:
    sys.exit(f"handoff_gds: {path} has the top cells {top_cells}, not {top} alone")
for name in inside:
    if not layout.has_cell(name):
        sys.exit(f"handoff_gds: {path} holds no cell {name}")
box = layout.top_cell().dbbox()
if box.empty() or box.width() <= 0 or box.height() <= 0:
    sys.exit(f"handoff_gds: {path} is empty")
print(f"handoff_gds: {path}, {top}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
