# Stream the routed DEF to GDS with the kit's cell layouts (klayout -zz -r)
import re
import sys

import pya

# Variables given with -rd
design = globals()["design"]
def_file = globals()["def_file"]
out_file = globals()["out_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
allow_empty = re.compile(globals()["allow_empty"])

# The LEF paths are given in full, because the technology file's own paths
# count from the DEF's folder and a miss only warns, dropping the vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell views from LEF are cleared and replaced by the kit's GDS. Vias that
# the DEF reader builds keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A hardened partition's GDS brings the kit cells it uses as well: each cell
# read again replaces the one before, so no shape is doubled.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files:
    layout.read(path, gds_options)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# Cells without a layout
# The register files ship no GDS, so they stay empty and are only reported.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.cell_index() != result_top.cell_index():
        if allow_empty.fullmatch(cell.name):
            print(f"note: {cell.name} has no GDS and is left empty")
        else:
            print(f"error: {cell.name} has no GDS")
            errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

result.write(out_file)
print(f"{out_file}: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
