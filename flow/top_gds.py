import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--top", required=True)
parser.add_argument("--macro", action="append", default=[])
parser.add_argument("output")
arguments = parser.parse_args()

# lef paths count from the def's folder, and a lef that is not found there
# costs only a warning, so they are given whole. A macro without its lef has
# no size, and a mirrored one then lands a whole height off
for path in arguments.lef:
    if not os.path.isfile(path):
        sys.exit(f"GDS FAIL: no lef {path}")
technology = kdb.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = kdb.Layout()
layout.read(arguments.definition, options)
top_index = layout.cell(arguments.top).cell_index()

# cells keep the def's vias and lose their lef abstracts, which the gds replaces
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    print(f"merge {path}")
    layout.read(path)

final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in final.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name}: allowed, no gds given")
        else:
            print(f"GDS FAIL: cell {cell.name} has no gds")
            errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"GDS FAIL: orphan cell {cell.name}")
        errors += 1
# every via that the def's wiring names must have come through as a cell
keywords = {"NEW", "ROUTED", "FIXED", "COVER", "SHAPE", "RECT", "MASK", "VIRTUAL", "STYLE"}
with open(arguments.definition) as handle:
    wiring = handle.read()
wiring = wiring[wiring.find("\nSPECIALNETS"):]
used = {name for name in re.findall(r"\)\s+([A-Za-z_][\w$]*)", wiring) if name not in keywords}
cells = {cell.name for cell in final.each_cell()}
lost = sorted(name for name in used if f"VIA_{name}" not in cells and name not in cells)
if lost:
    print(f"GDS FAIL: {len(lost)} vias of the def have no cell, first {lost[0]}")
    errors += 1
vias = sum(1 for name in cells if name.startswith("VIA_"))

# each macro's drawing must cover exactly the box that the def places it in
with open(arguments.definition) as handle:
    text = handle.read()
components = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
placed = re.compile(r"- \S+ (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \w+")
wanted = sorted((master, int(x), int(y)) for master, x, y in placed.findall(components)
                if master in arguments.macro)
drawn = sorted((inst.cell.name, inst.bbox().left, inst.bbox().bottom)
               for inst in final.cell(arguments.top).each_inst() if inst.cell.name in arguments.macro)
if not wanted:
    print("GDS FAIL: no macro placement read from the def")
    errors += 1
elif wanted != drawn:
    moved = [item for item in drawn if item not in wanted]
    print(f"GDS FAIL: {len(moved)} macros drawn off their def place, first {moved[0] if moved else '-'}")
    errors += 1
else:
    print(f"{len(drawn)} macros at their def places")

final.write(arguments.output)
print(f"{arguments.output}: {final.cells()} cells, {vias} via cells")
sys.exit(1 if errors else 0)
