# ============================================================================
# stream_gds.py    DEF to GDS with the kit's cell layouts
# ============================================================================

import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)

# Cell bodies from the LEF are replaced by the kit's layouts; the vias that
# the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds_file in gds_files.split():
    layout.read(gds_file)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design_name).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name != allow_empty:
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not instantiated")
        errors += 1

output.write(out_file)
print(f"wrote {out_file}, {output.cells()} cells")
sys.exit(1 if errors else 0)
