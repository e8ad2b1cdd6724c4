# ============================================================================
# picture.py  Layout picture of a final ASAP7 GDS
# ============================================================================
# Usage: $PYTHON_EXE flow/common/picture.py GDS PNG [WIDTH]

import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Routing layers of the kit's layer map
# Signal layers of the kit's layer map, M1 left out for the cells' own shapes
#          name   layer  colour
layers = [("M2",  20,    0x4060ff),
          ("M3",  30,    0x20b040),
          ("M4",  40,    0xe0a000),
          ("M5",  50,    0xe04040),
          ("M6",  60,    0xa040c0),
          ("M7",  70,    0x20b0b0)]

view = lay.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for name, number, colour in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()

# Size from the die's aspect
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, db.DBox(), False)
print(f"picture: {png}, {width} x {height} pixels")
