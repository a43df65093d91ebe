import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
# optional: the instances whose names start with this prefix are drawn in a colour of their own
highlight = sys.argv[3] if len(sys.argv) > 3 else None
platform = os.environ["PLATFORM_DIR"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *[f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")],
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeram7_256x32.lef",
]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (100/0)"
config.produce_placement_blockages = True
config.instance_property_name = 1
config.macro_resolution_mode = 1
config.placement_blockage_layer = "PLACEMENT_BLK (31/0)"
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# a plain picture: cells, taps, macros, the keep-out and the die
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("vps")
layers = {
    "die": picture.layer(1, 0),
    "cell": picture.layer(2, 0),
    "tap": picture.layer(3, 0),
    "macro": picture.layer(4, 0),
    "keepout": picture.layer(5, 0),
    "highlight": picture.layer(6, 0),
}
highlighted = 0
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        kind = "macro"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith("FILLER"):
        continue
    elif "_ASAP7_75t_" in name:
        kind = "cell"
        if highlight is not None and str(instance.property(1)).startswith(highlight):
            kind = "highlight"
            highlighted += 1
    else:
        continue
    canvas.shapes(layers[kind]).insert(instance.bbox())
blockage = placed.find_layer(31, 0)
if blockage is not None:
    canvas.shapes(layers["keepout"]).insert(db.Region(top.begin_shapes_rec(blockage)))

styles = {
    1: (0x000000, 0xffffff, 1),
    2: (0x2f6fb0, 0x2f6fb0, 0),
    3: (0x9a9a9a, 0x9a9a9a, 0),
    4: (0x404040, 0xc8c8c8, 0),
    5: (0xd02020, 0xf0b0b0, 0),
    6: (0xff8000, 0xff8000, 0),
}
if highlight is not None and highlighted == 0:
    sys.exit(f"layout_image: no instance named {highlight}* in {def_file}")
scratch = image_file + ".gds"
picture.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
for info in view.each_layer():
    frame, fill, dither = styles[info.source_layer]
    info.frame_color = frame
    info.fill_color = fill
    info.dither_pattern = dither
    info.width = 1
view.zoom_fit()
box = top.dbbox()
width = 520
view.save_image(image_file, width, int(width * box.height() / box.width()))
os.remove(scratch)
