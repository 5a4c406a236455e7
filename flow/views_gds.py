import sys

import klayout.db as db

if len(sys.argv) != 5:
    sys.exit("usage: views_gds.py GDS TOP WIDTH_UM HEIGHT_UM")
path, top_name, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

# The layout must read whole, hold the design as its one top cell, and span
# the abstract's outline.
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit(f"FAIL: top cells {tops}, not {top_name} alone")
box = layout.top_cell().dbbox()
if box.empty() or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    sys.exit(f"FAIL: {top_name} spans {box}, not {width} x {height} um")
print(f"Loaded gds view {path.split('/')[-1]}: {top_name}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells")
