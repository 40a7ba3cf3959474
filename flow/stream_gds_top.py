# Top GDS stream

import fnmatch
import sys

import klayout.db as db

PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DRAWING_DATATYPE = 0


# Stop with a message and a failing exit code, which a bare SystemExit with text does not give in KLayout
def stop(message):
    print(message)
    sys.exit(1)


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

# Merge the standard cells' layouts into the emptied cells
for path in cell_gds.split():
    layout.read(path)

# Stop where a macro's GDS and this layout hold different cells under one name, since the merge keeps only one
macro_names = set()
for path in macro_gds.split():
    macro = db.Layout()
    macro.read(path)
    macro_tops = [cell.name for cell in macro.top_cells()]
    macro_names.update(macro_tops)
    clashes = []
    for cell in macro.each_cell():
        existing = layout.cell(cell.name)
        if existing is None or existing.is_empty() or cell.name in macro_tops:
            continue
        if existing.dbbox() != cell.dbbox() or existing.child_instances() != cell.child_instances():
            clashes.append(cell.name)
    if clashes:
        stop(f"gds: {path} holds other cells under the names {' '.join(sorted(clashes)[:20])}")

# Merge each macro's layout into its empty abstract, keeping the cells that are already here
macro_options = db.LoadLayoutOptions()
macro_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in macro_gds.split():
    layout.read(path, macro_options)
for name in sorted(macro_names):
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        stop(f"gds: the layout of {name} did not replace its abstract")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    print(f"gds: merged {name} with {cell.child_instances()} instances of its own, placed {placed} times")

# Drop the libraries' unused cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Stop on a cell that found no layout, except those allowed to stay empty
allowed = empty_cells.split()
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
kept_empty = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in allowed)]
missing = [name for name in empty if name not in kept_empty]
if missing:
    stop(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
print(f"gds: {len(kept_empty)} cells without layout kept empty: {' '.join(sorted(kept_empty))}")

# Copy the top's pin shapes to the drawing datatype, so that wires from above reach them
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
