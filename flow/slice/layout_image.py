# ============================================================================
# layout_image.py : small layout picture of the routed slice, for klayout -zz
# ============================================================================

import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.set_config("background-color", "#000000")

# Signal metal M2 to M6 and the die outline. M2 and M3 fill the rows at
# this scale, so they are dark and the upper layers are drawn over them.
# The cell layers and the supply pins on M7 would cover the routing.
colours = [
    (20, 0x283c78),
    (30, 0x803030),
    (40, 0x40e040),
    (50, 0xffd020),
    (60, 0xff50ff),
    (235, 0xffffff),
]
view.clear_layers()
for number, colour in colours:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if number == 235 else 0
    view.insert_layer(view.end_layers(), properties)

top = view.cellview(0).cell
box = top.dbbox()
view.zoom_box(box)
width = 800
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
