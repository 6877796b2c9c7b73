# KLayout sets design, lefs, gds, tech, empty and out from its -rd options.
import fnmatch
import sys

import pya

# LEF/DEF reader settings, layer map included, from the platform's technology file
technology = pya.Technology.create_technology("merge")
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# The LEFs are named here with full paths, because the technology file counts its own from the DEF's folder.
config.lef_files = lefs.split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# Cell layouts replace the LEF views that the DEF reader made of the same names.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, cell_options)

# Library cells that the design does not use came in with the cell layouts.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# A cell left with nothing but its LEF view has no layout, which only the allowed macros may lack.
allowed = empty.split()
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    drawn = cell is not None and any(not cell.bbox_per_layer(layer).empty()
                                     for layer in layout.layer_indexes()
                                     if layout.get_info(layer).datatype == 0 and layout.get_info(layer).layer < 100)
    if not drawn and not any(fnmatch.fnmatch(name, pattern) for pattern in allowed):
        missing.append(name)
if missing:
    print("cells without a layout: " + " ".join(missing))
    sys.exit(1)

# no time stamps, so that the same DEF gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("wrote %s: top %s, %d cells used" % (out, top.name, len(used)))
