import sys

import klayout.db as db

gds_file, design = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"views_check: FAIL {gds_file} has the top cells {tops}, not {design} alone")
    sys.exit(1)

top = layout.cell(design)
shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
box = top.dbbox()
print(f"views_check: gds {design} {box.width():.3f} x {box.height():.3f} um, {shapes} shapes, "
      f"{top.child_instances()} instances, {layout.cells()} cells")
if shapes == 0:
    print(f"views_check: FAIL {design} in {gds_file} holds no shapes")
    sys.exit(1)
