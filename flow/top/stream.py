# GDS of the top: the routed DEF with cell, lane and SRAM layouts merged
import os
import re
import sys

import pya

design = "ec_top"
allowed_empty = re.compile(r"fakeram.*|fakeregfile.*")

tech = pya.Technology()
tech.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = tech.load_layout_options
# The technology file names its LEF relative to the flow's own folder
options.lefdef_config.lef_files = os.environ["TECH_LEFS"].split()

layout = pya.Layout()
layout.read(def_file, options)

# Cells from LEF carry only pins and obstructions, so each is emptied and
# filled from its GDS. A later file's cell replaces an earlier one of the
# same name, since a lane's GDS repeats the standard cells.
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ["GDS_INPUTS"].split():
    layout.read(gds, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

result.write(out)
print(f"gds: {out} written")
