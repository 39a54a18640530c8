import os
import re
import sys

import pya


def tcl_value(text, name):
    match = re.search(r"^set %s (\{[^}]*\}|\S+)" % name, text, re.M)
    if not match:
        sys.exit(f"{name} is not set in the technology set-up")
    return match.group(1).strip("{}").split()


setup_text = open(setup).read()
tech_lef = tcl_value(setup_text, "setup_tech_lef")
cell_lefs = tcl_value(setup_text, "setup_cell_lefs")
macro_lefs = tcl_value(setup_text, "setup_macro_lefs")
block_lefs = globals().get("block_lefs", "").split()
block_gds = globals().get("block_gds", "").split()
platform = os.path.dirname(os.path.dirname(tech_lef[0]))

# each cell library's layout lies beside its LEF
cell_gds = []
for lef in cell_lefs:
    name = os.path.basename(lef).replace("_1x_", "_").replace(".lef", ".gds")
    cell_gds.append(os.path.join(platform, "gds", name))

# LEF paths are given whole, because the technology file counts its own from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = tech_lef + cell_lefs + macro_lefs + block_lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"the DEF gives {len(top)} top cells")
top_name = top[0].name

# cells drawn from LEF lose their abstract shapes and take their layout from the GDS;
# the memories have none and stay empty black boxes
lef_cells = set()
for lef in cell_lefs + macro_lefs + block_lefs:
    lef_cells.update(re.findall(r"^MACRO (\S+)", open(lef).read(), re.M))
black_boxes = set()
for lef in macro_lefs:
    black_boxes.update(re.findall(r"^MACRO (\S+)", open(lef).read(), re.M))
for cell in layout.each_cell():
    if cell.name in lef_cells:
        cell.clear()
for path in cell_gds:
    layout.read(path)

# a hardened block brings the kit cells again, and its own copies replace them unchanged
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds:
    layout.read(path, block_options)

# only the top and what it places
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(layout.cell(top_name))
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print(f"ERROR: {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"black box: {cell.name}")
for cell in streamed.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} faults, no GDS written")
# no dates in the library and cell headers, so that the same layout streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
streamed.write(gds, save_options)
print(f"wrote {gds}: {streamed.cells()} cells")
