# ============================================================================
# layout_image.py : layout picture of a DEF, for klayout -zz
# ============================================================================

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# Cells, slices, notches and the M9 mesh show; the other metals are hidden.
for layer in view.each_layer():
    name = layer.source.split("/")[0].split(" ")[0]
    if name.startswith(("M", "V")) and name != "M9":
        layer.visible = False

width = 1200
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png_file, width, height)
