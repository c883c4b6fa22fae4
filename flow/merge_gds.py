import sys

import klayout.db as db

design = globals()["design"]
lefs = globals()["lefs"].split()
cells = globals()["cells"].split()
layer_map = globals()["technology"]

# READ THE LAYOUT
# The technology gives the layer map and the pin datatype (251). The cells'
# own GDS replaces their LEF abstracts, and the LEF paths are absolute, because
# relative ones count from the DEF's folder.
kit = db.Technology()
kit.load(layer_map)
options = kit.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_layout_files = cells
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(globals()["def"], options)

# CHECK
# A cell that the GDS lacks would stream as an empty cell, with no error.
top = layout.cell(design)
if top is None:
    sys.exit(f"the DEF has no cell {design}")
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
if empty:
    sys.exit(f"{len(empty)} cells have no layout, among them {', '.join(empty[:5])}")

# WRITE
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
# The stream carries no timestamps, so that a rebuild of the same layout gives
# the same file, and a sign-off run of it stays valid.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(globals()["gds"], save)
print(f"wrote {globals()['gds']}: {len(list(top.each_inst()))} instances, {len(list(top.called_cells()))} cells")
