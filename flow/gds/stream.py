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
block_cells = globals().get("block_cells", "").split()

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

# Hardened blocks
# The DEF reader places a block before its GDS is read, so a mirrored copy
# is placed by an empty outline: it landed a whole block width west of its
# place (the top's two MY copies). Each block instance is therefore placed
# again from the DEF's COMPONENTS, with the outline of the block's GDS, so
# that its lower-left corner lands on the DEF's location.
# Rotation in degrees, then whether mirrored about the x axis first (klayout's
# order); the floorplan uses only these four.
ORIENTS = {"N": (0, False), "S": (180, False), "FN": (180, True), "FS": (0, True)}


def def_blocks(path, names):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    found = []
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match or match.group(2) not in names:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if not place:
            raise SystemExit(f"error: block {match.group(1)} has no placement in the DEF")
        found.append((match.group(1), match.group(2), int(place.group(1)) / units,
                      int(place.group(2)) / units, place.group(3)))
    return found


if block_cells:
    blocks = def_blocks(def_file, set(block_cells))
    streamed = [inst for inst in top.each_inst() if inst.cell.name in block_cells]
    if len(streamed) != len(blocks):
        raise SystemExit(f"error: the DEF reader placed {len(streamed)} blocks, the DEF has {len(blocks)}")
    for inst in streamed:
        inst.delete()
    for name, cell_name, x, y, orient in blocks:
        cell = layout.cell(cell_name)
        if orient not in ORIENTS:
            raise SystemExit(f"error: block {name} has orientation {orient}, which the stream does not place")
        angle, mirror = ORIENTS[orient]
        turn = pya.DCplxTrans(1.0, angle, mirror, 0.0, 0.0)
        corner = turn * cell.dbbox()
        trans = pya.DCplxTrans(1.0, angle, mirror, x - corner.left, y - corner.bottom)
        placed = top.insert(pya.DCellInstArray(cell.cell_index(), trans))
        box = placed.dbbox()
        if abs(box.left - x) > 1e-6 or abs(box.bottom - y) > 1e-6:
            raise SystemExit(f"error: block {name} lands at {box.left} {box.bottom}, not {x} {y}")
        print(f"block {name} ({cell_name}, {orient}) at {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um")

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
