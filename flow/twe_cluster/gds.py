# Run as: klayout -b -r flow/twe_cluster/gds.py -rd def_file=... -rd gds_file=... -rd lyt=...
#         -rd lefs="TECH CELLS MACROS..." -rd cells="GDS..." -rd blocks="GDS..."
import os
import sys

import pya

def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
# The reader takes relative LEF paths from the DEF's folder.
lefs = [os.path.abspath(lef) for lef in globals()["lefs"].split()]
cell_files = globals()["cells"].split()
block_files = globals()["blocks"].split()

# DEF WITH THE PLATFORM'S LAYER MAP
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placed = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}


def shape_summary(cell):
    return (cell.bbox().to_s(), sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes()))


# CELL LAYOUTS
# Each standard cell that the DEF made from its LEF view is cleared and
# filled from the library's own layout under the same name, as is each
# hardened block from its GDS. The SRAMs have no layout and keep their LEF
# pins. Vias stay as the DEF made them.
library = pya.Layout()
for cell_file in cell_files:
    library.read(cell_file)
blocks = pya.Layout()
for block_file in block_files:
    blocks.read(block_file)
block_names = {cell.name for cell in blocks.top_cells()}

missing = [name for name in placed if "_ASAP7_" in name and library.cell(name) is None]
if missing:
    print("no layout for: " + " ".join(sorted(missing)))
    sys.exit(1)

# A cell of a block that the top also holds must be the same cell. Standard
# cells come from the same library; vias of the same name must match.
for cell in blocks.each_cell():
    if cell.name in block_names or cell.name not in placed:
        continue
    if "_ASAP7_" in cell.name:
        continue
    if shape_summary(cell) != shape_summary(layout.cell(cell.name)):
        print("%s differs between the top and a block" % cell.name)
        sys.exit(1)

for name in placed:
    if library.cell(name) is not None or name in block_names:
        layout.cell(name).clear()

# The cleared cells take the library's shapes, and each block its whole tree.
# A cell of the same name is merged into the one that stands, so the blocks'
# standard cells and vias stay single.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for cell_file in cell_files:
    layout.read(cell_file, merge)
for name in placed:
    cell = layout.cell(name)
    if library.cell(name) is not None and cell.is_empty():
        print("no layout for %s" % name)
        sys.exit(1)
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for block_file in block_files:
    layout.read(block_file, overwrite)

# Library cells that nothing places are dropped again.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

if len(layout.top_cells()) != 1:
    print("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))
    sys.exit(1)

replaced = len([name for name in placed if library.cell(name) is not None])
layout.write(gds_file)
print("%s: %d cells from the library, blocks %s, %d instances in %s" % (
    gds_file, replaced, " ".join(sorted(block_names)), top.child_instances(), top.name))
