import os
import sys

import klayout.db as db

build = os.environ["BUILD_DIR"]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

design = None
lefs = []
layouts = []
empty = []
with open(os.path.join(build, "gds.files")) as listing:
    for line in listing:
        kind, value = line.split()
        if kind == "design":
            design = value
        elif kind == "lef":
            lefs.append(value)
        elif kind == "gds":
            layouts.append(value)
        else:
            empty.append(value)

# the kit's technology gives the DEF reader its layer map; the LEFs are named with full paths,
# because the technology's own paths count from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top_index = layout.cell(design).cell_index()

# cells from the LEFs are emptied and refilled from their layouts; generated vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# A hardened level's layout brings generated vias of its own, some under the same names as this
# level's and with other shapes; read into the same layout, the two were merged into one cell and
# broke both levels' vias (r41). This level's vias are renamed where a layout brings the name too.
for path in layouts:
    incoming = db.Layout()
    incoming.read(path)
    names = {cell.name for cell in incoming.each_cell()}
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_") and cell.name in names:
            layout.rename_cell(cell.cell_index(), f"{design}_{cell.name}")
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in empty:
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed in {design}")
        errors += 1

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
result.write(os.path.join(build, "final.gds"), writer)
print(f"{design}: {result.cells()} cells written, {errors} errors")
sys.exit(1 if errors else 0)
