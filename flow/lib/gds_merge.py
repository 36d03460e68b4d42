import os
import sys

import pya


# A message given to sys.exit is lost under klayout -b, which then exits 0.
def fail(message):
    print("gds_merge: " + message)
    sys.exit(1)


# SETTINGS
# Passed with -rd: def, gds, lefs, cells (layouts of the kit's cells and macros),
# tech (the kit's .lyt) and top.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
config.read_lef_with_def = False

# CELL LAYOUTS
# Every instance takes its layout from the GDS of its library, never the LEF
# abstract, so a cell without a GDS is left empty and fails below.
libraries = []
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

# MERGE
layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    fail("no cell %s in %s" % (top, def_file))

empty = []
for index in design.each_child_cell():
    child = layout.cell(index)
    if child.name.startswith(config.via_cellname_prefix):
        continue
    if child.bbox().empty():
        empty.append(child.name)
if empty:
    fail("no layout for %s" % ", ".join(sorted(empty)[:10]))

for index in list(layout.each_top_cell()):
    if index != design.cell_index():
        layout.delete_cell_rec(index)
layout.write(gds_file)
print("gds_merge: wrote %s with %d cells" % (gds_file, layout.cells()))
