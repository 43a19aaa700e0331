# ============================================================================
# stream_gds.py    Top DEF to GDS with cell and engine layouts
# ============================================================================

import re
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

# The engine's layout is read on its own and copied into its abstract cell.
# Its vias are renamed first, since the top's DEF may hold vias of the same
# name and another shape. The copy brings its own kit cells, which are then
# swapped for those already read.
engine = pya.Layout()
engine.read(engine_gds)
for cell in list(engine.each_cell()):
    if cell.name.startswith("VIA_"):
        engine.rename_cell(cell.cell_index(), f"{engine_name}_{cell.name}")

target = layout.cell(engine_name)
source = engine.cell(engine_name)
if target is None or source is None:
    print(f"ERROR cell {engine_name} missing in the top or in {engine_gds}")
    sys.exit(1)
target.copy_tree(source)

copies = set()
for instance in target.each_inst():
    name = layout.cell(instance.cell_index).name
    base = re.sub(r"\$\d+$", "", name)
    original = layout.cell(base)
    if base != name and original is not None and not original.is_empty():
        copies.add(instance.cell_index)
        instance.cell_index = original.cell_index()
for index in copies:
    layout.delete_cell(index)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design_name).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name not in allow_empty.split():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not instantiated")
        errors += 1

output.write(out_file)
print(f"wrote {out_file}, {output.cells()} cells")
sys.exit(1 if errors else 0)
