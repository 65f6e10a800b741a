# ============================================================================
# layout_image.py : small layout picture of the routed slice, for klayout -zz
# ============================================================================

import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()

# Metal M2 to M6 and the die outline only. The cell layers and the supply
# pins on M7 would cover the routing.
shown = {20, 30, 40, 50, 60, 235}
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown and layer.source_datatype == 0

top = view.cellview(0).cell
box = top.dbbox()
view.zoom_box(box)
width = 800
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
