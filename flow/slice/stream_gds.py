# ============================================================================
# stream_gds.py : routed DEF and cell layouts to GDS, for klayout -zz
# ============================================================================

import re
import sys

import pya

# ---------------------------------------------------------------------------
# Routed DEF with the platform's layer map
# ---------------------------------------------------------------------------
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"stream_gds: ERROR: {def_file} has no cell {design}")
    sys.exit(1)

# Cells come from the kit's layouts. The outlines that the LEF reader drew
# are cleared first, and the vias that it made from the DEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds_file in gds_files.split():
    layout.read(gds_file)

# ---------------------------------------------------------------------------
# Black boxes and stray cells
# ---------------------------------------------------------------------------
# The bank macro has no layout in the kit. Its cell stays empty, so the
# layout checks take it as a black box.
black_box = re.compile(allow_empty)
errors = 0
placed = set(top.called_cells())
for index in placed:
    cell = layout.cell(index)
    if cell.is_empty():
        if black_box.fullmatch(cell.name):
            print(f"stream_gds: black box {cell.name}")
        else:
            print(f"stream_gds: ERROR: {cell.name} has no layout")
            errors += 1

# Cells of the kit's libraries that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

if errors:
    sys.exit(1)

# Without the stream's date stamps, the same layout gives the same bytes, so
# a GDS written again from an unchanged database is the one sign-off judged.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"stream_gds: wrote {out_file} with {len(placed)} cells")
