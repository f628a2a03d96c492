# ==========================================================================
# layout_gds.py : GDS from the final DEF and the kit's cell layouts
# ==========================================================================
# Run as: klayout -zz -r scripts/layout_gds.py -rd layout_def=FILE -rd gds=FILE
#   -rd tech=LYT -rd lefs="A.lef B.lef" -rd cells="A.gds B.gds" -rd top=NAME

import sys

import pya

# The .lyt names its LEF files relative to the DEF's folder, so they are
# given here with full paths, and only its layer map is used.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"FAIL gds: {layout_def} has no cell {top}")
    sys.exit(1)

# Cells read from LEF hold only pins and blockages: empty them, keeping the
# vias, so that the kit's layouts take their place.
via_count = 0
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        via_count += 1
    else:
        cell.clear()
if via_count == 0:
    print("FAIL gds: the DEF brought no vias, so its LEF files were not read")
    sys.exit(1)

for path in cells.split():
    layout.read(path)

# Only the design's own tree is written, which leaves out every unused cell
# of the kit's libraries.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        print(f"FAIL gds: cell {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(1)

output.write(gds)
print(f"gds: {gds} written, {output.cells()} cells, {via_count} via cells")
