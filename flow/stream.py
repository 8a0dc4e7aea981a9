import os
import re
import sys

import klayout.db as db

environment = os.environ
build = environment["SLICE_BUILD"]
design = environment["SLICE_DESIGN"]

# The kit's .lyt names its technology LEF relative to the DEF's folder, so every LEF is
# given here with its full path; otherwise the vias are lost with a warning only.
technology = db.Technology()
technology.load(environment["SLICE_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [environment["SLICE_TECH_LEF"], *environment["SLICE_CELL_LEFS"].split(),
                                   environment["SLICE_SRAM_LEF"]]

layout = db.Layout()
layout.read(f"{build}/6_final.def", options)
top_index = layout.cell(design).cell_index()

# cells from the kit's GDS in place of their LEF views
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in environment["SLICE_CELL_GDS"].split():
    layout.read(gds)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# The kit ships no GDS for fakeram7_128x64, so the banks stay empty cells.
allowed_empty = re.compile(environment["SLICE_GDS_ALLOW_EMPTY"])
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
if errors:
    sys.exit(f"{errors} errors, no GDS written")

final.write(f"{build}/6_final.gds")
print(f"{build}/6_final.gds: {final.cells()} cells")
