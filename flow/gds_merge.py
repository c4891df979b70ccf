# GDS of the final layout: the DEF's wiring with the kit's cell layouts merged in
# Run by klayout -zz -rd def=... -rd gds=... -rd tech=... -rd lefs="..." -rd cells="..." -rd empty=REGEX

import re
import sys

import pya

def_path = globals()["def"]
out_path = globals()["gds"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
allow_empty = re.compile(globals()["empty"])

technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Cell outlines from LEF are emptied, and the kit's layouts fill them by name.
# Vias stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_files:
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not allow_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    print("GDS cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# Only the design's tree goes out; the cell files carry cells that nothing uses.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(out_path)
print("GDS %s: top %s, %d cells" % (out_path, top.name, result.cells()))
