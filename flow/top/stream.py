import os
import re
import sys

import klayout.db as db

environment = os.environ
build = environment["TOP_BUILD"]
design = environment["TOP_DESIGN"]
slice_name = environment["TOP_SLICE"]

# The kit's .lyt names its technology LEF relative to the DEF's folder, so every LEF is
# given here with its full path; otherwise the vias are lost with a warning only.
technology = db.Technology()
technology.load(environment["TOP_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [environment["TOP_TECH_LEF"], *environment["TOP_CELL_LEFS"].split(),
                                   environment["TOP_SLICE_LEF"]]

layout = db.Layout()
layout.read(f"{build}/6_final.def", options)
top_index = layout.cell(design).cell_index()

# cells from the kit's GDS and the routed slice in place of their LEF views; the slice's GDS
# brings the kit cells again, which replace the first copies unchanged
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in environment["TOP_CELL_GDS"].split():
    layout.read(gds, merge)

# The slice's vias are renamed first, so that none can replace a via of the top's own of the same name.
piece = db.Layout()
piece.read(environment["TOP_SLICE_GDS"])
for cell in piece.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{slice_name}_{cell.name}"
renamed = f"{build}/{slice_name}_merge.gds"
piece.write(renamed)
layout.read(renamed, merge)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# The kit ships no GDS for fakeram7_128x64, so the banks inside each slice stay empty cells.
allowed_empty = re.compile(environment["TOP_GDS_ALLOW_EMPTY"])
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allowed_empty.fullmatch(cell.name):
            print(f"empty cell {cell.name}: no GDS in the kit")
        else:
            print(f"error: cell {cell.name} has no GDS")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
slice_cell = final.cell(slice_name)
if slice_cell is None or slice_cell.child_cells() == 0:
    print(f"error: {slice_name} has no layout of its own")
    errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

final.write(f"{build}/6_final.gds")
print(f"{build}/6_final.gds: {final.cells()} cells")
