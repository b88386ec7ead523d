import re
import sys

import pya

# variables given with -rd
platform = globals()["platform"]
design = globals()["design"]
source = globals()["source"]
target = globals()["target"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
allow_empty = re.compile(globals()["allow_empty"])

# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so the
# LEF files are named here in full, or the vias of the routing would be lost.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {source} holds no cell {design}")

# cells from their drawn layouts
# The LEF views are cleared and the kit's GDS fills the cells of the same names. Vias stay as
# the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_files:
    layout.read(path)

children = [layout.cell(index) for index in top.each_child_cell()]
empty = sorted(cell.name for cell in children if cell.is_empty() and not cell.name.startswith("VIA"))
missing = [name for name in empty if not allow_empty.fullmatch(name)]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
if empty:
    print(f"gds: black boxes without layout: {', '.join(empty)}")

# the design alone, without the kit's unused cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(target)
print(f"gds: wrote {target} with {result.cells()} cells")
