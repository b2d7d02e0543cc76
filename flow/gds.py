import pya


# KLayout ends with status 0 on sys.exit, so a fault is raised instead
def fail(message):
    raise RuntimeError(f"gds: {message}")


# LIBRARIES
# Each cell takes its layout from the kit's GDS, read where it lies. A master
# without one would be streamed from its LEF abstract, so it stops the run.
libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
known = {cell.name for library in libraries for cell in library.each_cell()}

# LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layouts = libraries
config.produce_cell_outlines = False
config.dbu = 0.001

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cells()
if len(top) != 1:
    fail(f"expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# CHECKS
masters = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if not name.startswith("VIA_"):
        masters.add(name)
missing = sorted(masters - known)
if missing:
    fail(f"no layout for {len(missing)} masters: {' '.join(missing[:20])}")
print(f"gds: {top.name} with {len(masters)} masters from {len(libraries)} libraries")

# STREAM OUT
# Unused library cells are dropped, so the file holds the top and what it
# instantiates.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and not cell.is_proxy() and cell.parent_cells() == 0:
        layout.delete_cell_rec(cell.cell_index())
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(output, save)
