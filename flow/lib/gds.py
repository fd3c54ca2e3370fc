# GDS merge of a routed block

import re
import sys

import pya

lef_files = lefs.split()
cell_files = cells.split()

# Read the routed DEF with the platform's layer map and every LEF
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)

# Empty the cells that stand for LEF macros, so that the layouts from the GDS files take their place
macros = set()
for path in lef_files:
    with open(path) as lef:
        for line in lef:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macros.add(found.group(1))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

# Merge the cells' own layouts
for path in cell_files:
    print(f"gds: merging {path}")
    layout.read(path)

# Keep only the design's tree, and stop on a used cell with no layout that may not be empty
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)
allowed = re.compile(empty)
missing = []
black_boxes = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
        continue
    if allowed.fullmatch(cell.name):
        black_boxes.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
print(f"gds: left empty as black boxes: {' '.join(sorted(black_boxes))}")

result.write(gds_file)
print(f"gds: wrote {gds_file}")
