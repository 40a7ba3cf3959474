# GDS stream of a routed level

import sys

import klayout.db as db

PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DRAWING_DATATYPE = 0

# Read the DEF with the platform's layer map and this run's LEF files
technology = db.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"gds: read {def_file}, {top.child_instances()} instances in {design}")

# Empty the cells that hold LEF abstracts, keeping vias and fill
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# Merge the cells' layouts into the emptied cells, then drop the library's unused cells
for path in cell_gds.split():
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Stop on a cell that found no layout
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
# A SystemExit with text leaves KLayout's exit code at 0, so print and exit with 1.
if empty:
    print(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Copy the block's pin shapes to the drawing datatype, so that wires from above reach them
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == PIN_DATATYPE:
        drawing = layout.layer(info.layer, DRAWING_DATATYPE)
        for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawing).insert(shape)
            copied += 1

# Label the pins on the pin datatype too, as the cells are
labels = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == LABEL_DATATYPE:
        pin_layer = layout.layer(info.layer, PIN_DATATYPE)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            top.shapes(pin_layer).insert(shape)
            labels += 1
print(f"gds: {copied} pin shapes copied to the drawing datatype, {labels} labels")

layout.write(gds)
print(f"gds: wrote {gds}, {sum(1 for _ in layout.each_cell())} cells")
