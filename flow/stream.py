import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]

# the technology's layer map, with every lef by its full path; relative paths count from the def's folder
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *[f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")],
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeram7_256x32.lef",
]
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)

# cells keep their names and are instances; their abstracts give way to the library layout
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        # the memories have no layout in the kit and stay black boxes
        if cell.name.startswith("fakeram"):
            print(f"stream: {cell.name} has no layout")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
streamed.write(gds_file)
print(f"stream: {gds_file}, {sum(1 for _ in streamed.each_cell())} cells")
