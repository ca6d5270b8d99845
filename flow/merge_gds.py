import sys

import pya

# SETTINGS FROM THE COMMAND LINE
# design, output, tech, layer_map, lefs, cells and top come from -rd.
lef_files = lefs.split()
cell_files = cells.split()

# DEF WITH THE LEF ABSTRACTS
# The LEF paths are given whole, so that the vias do not depend on the folder
# that the DEF is read from.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = layer_map
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"{design} has no cell {top}")

# CELL AND MACRO LAYOUTS
# Each cell that the LEFs described is emptied, and the GDS of the kit is
# read over it. Via cells of the DEF keep their shapes.
abstracts = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith(config.via_cellname_prefix):
        abstracts.append(cell.name)
        cell.clear()

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_files:
    layout.read(path, gds_options)

missing = [name for name in abstracts if layout.cell(name).is_empty()]
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# PIN SHAPES
# Any part of a top-level pin shape that the drawing datatype of its metal
# does not cover yet is drawn there too, so that the decks see the metal.
pin_datatype = 2
drawing_datatype = 0
added = 0
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    pins = pya.Region(top_cell.shapes(layout.layer(info)))
    drawing_layer = layout.layer(info.layer, drawing_datatype)
    uncovered = pins - pya.Region(top_cell.shapes(drawing_layer))
    top_cell.shapes(drawing_layer).insert(uncovered)
    added += uncovered.count()

# ONE TOP CELL
# The kit's libraries bring their unused cells along.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
if len(layout.top_cells()) != 1:
    sys.exit("the merged layout has more than one top cell")

# The GDS carries no write time, so that the same DEF gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"{output}: {len(abstracts)} cells from {len(cell_files)} libraries, top {top}, {added} pin shapes drawn")
