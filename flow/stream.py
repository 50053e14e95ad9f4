# Palette-EP GDS stream

import json
import os
import sys

import pya

project = os.environ["PROJECT_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
with open(os.path.join(project, "design.json")) as design_file:
    design = json.load(design_file)
top = design["top"]
macros = design["macros"]

# Read the DEF with every LEF named by absolute path, so that no via or cell goes missing
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_views, "lef", macro + ".lef") for macro in macros]
layout = pya.Layout()
print(f"stream: reading {def_file}")
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Replace the LEF abstracts with the cells' layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
cell_gds = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(sram_views, "gds", macro + ".gds") for macro in macros]
for path in cell_gds:
    print(f"stream: merging {path}")
    layout.read(path)

# Keep the top cell's tree only
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_"):
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

# Check that vias, pins and labels landed on their layers
top_cell = result.cell(top)
checks = [("Via1", 19, 0, True), ("Via2", 29, 0, True), ("Via3", 49, 0, True), ("Via4", 66, 0, True),
          ("TopVia1", 125, 0, True), ("Metal2 pin", 10, 2, False), ("Metal3 pin", 30, 2, False),
          ("Metal2 label", 10, 25, False), ("Metal3 label", 30, 25, False), ("TopMetal1 pin", 126, 2, False),
          ("TopMetal1 label", 126, 25, False)]
for name, layer, datatype, nested in checks:
    index = result.find_layer(layer, datatype)
    if index is None:
        count = 0
    elif nested:
        count = 0 if top_cell.begin_shapes_rec(index).at_end() else 1
    else:
        count = top_cell.shapes(index).size()
    print(f"stream: {name} ({layer}/{datatype}) {'present' if nested and count else count}")
    if count == 0:
        print(f"stream: ERROR no {name} shapes")
        errors += 1

result.write(out_file)
print(f"stream: wrote {out_file}")
sys.exit(1 if errors else 0)
