# Culion-L2 top GDS: the final DEF, the kit's cells and the bank's own GDS.
# Run as: klayout -zz -r stream.py -rd def_file=... -rd gds_file=...
#   -rd design=culion_l2 -rd tech_file=PLATFORM.lyt -rd lef_files='...'
#   -rd cell_gds='...' -rd block_gds='...' -rd allow_empty=REGEX

import re
import sys

import pya

# Layer map and reader settings of the platform
# The technology file names its LEF by a path relative to the DEF, so the
# LEFs are given here in full, or the vias of the DEF would be lost.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells from LEF
# Every cell that the DEF places (kit cells and the bank) arrives with its
# LEF outline only. It is emptied and marked a ghost, so that the first GDS
# that defines it fills it, and any later one is skipped. Via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    cell.ghost_cell = True

# The bank comes first: its GDS also holds the kit cells that it uses,
# the same as the kit's own, and these must not be drawn twice.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in block_gds.split() + cell_gds.split():
    print(f"stream: reading {path}")
    layout.read(path, gds_options)

# Top cell and what it uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.name == design or not cell.is_empty():
        continue
    if allowed is not None and allowed.match(cell.name):
        print(f"stream: {cell.name} has no layout, as allowed")
    else:
        print(f"stream: ERROR {cell.name} has no layout")
        errors += 1
for cell in result.top_cells():
    if cell.name != design:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

result.write(gds_file)
print(f"stream: wrote {gds_file} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
