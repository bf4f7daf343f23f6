# Run as: klayout -b -r flow/gds.py -rd def_file=... -rd gds_file=... -rd lyt=...
#         -rd lefs="TECH CELLS..." -rd cells="GDS..." [-rd blocks="GDS..."]
import sys

import pya

def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
lefs = globals()["lefs"].split()
cell_files = globals()["cells"].split()
block_files = globals().get("blocks", "").split()

# DEF WITH THE PLATFORM'S LAYER MAP
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.each_child_cell()}

# CELL LAYOUTS
# Each cell that the DEF made from a LEF view is overwritten by the layout of
# the same name in the library or in a hardened block's GDS, so that cells
# stay instances. Vias stay as the DEF made them. A block's own copies of the
# library cells overwrite them with the same layout.
drawn = set()
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for layout_file in cell_files + block_files:
    names = pya.Layout()
    names.read(layout_file)
    drawn |= {cell.name for cell in names.each_cell()}
    layout.read(layout_file, overwrite)

# Library cells that the design does not use come in as top cells of their own.
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

block_names = set()
for block_file in block_files:
    block = pya.Layout()
    block.read(block_file)
    block_names.add(block.top_cell().name)
missing = sorted(name for name in used if name not in drawn and ("_ASAP7_" in name or name in block_names))
if missing:
    print("no layout for: " + " ".join(missing))
    sys.exit(1)

layout.write(gds_file)
print("%s: %d cells drawn from their libraries, %d instances in %s"
      % (gds_file, len(used & drawn), top.child_instances(), top.name))
