import re
import sys

import pya

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options

# The technology's own LEF paths count from the DEF's folder, and a DEF
# read from elsewhere silently loses its vias, so the LEFs are given here.
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Cells that the DEF names are empty until their layouts are read into them.
for path in cell_files.split():
    layout.read(path)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
allowed = re.compile(empty_cells) if empty_cells else None
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    sys.stderr.write("cells without a layout: %s\n" % " ".join(sorted(missing)))
    sys.exit(1)

layout.write(output)
print("wrote %s with %d cells" % (output, layout.cells()))
