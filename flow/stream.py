# GDS of the final layout: the DEF with the kit's cell layouts in place of their LEF views.
# The LEF list is given here in full and in absolute paths, since relative ones count from the DEF's folder.
import glob
import os
import sys

import pya

kit = os.environ.get("KIT_DIR", "build/kit")
flow = os.environ.get("FLOW_DIR", "build/flow")
design = "delphinium_mmu"

technology = pya.Technology()
technology.load(f"{kit}/klayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in [f"{kit}/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(f"{kit}/lef/asap7sc7p5t_28_*.lef") + glob.glob(f"{kit}/lef/fakeram*.lef"))]

layout = pya.Layout()
layout.read(flow + "/8_final.def", options)
top = layout.cell(design)

# the LEF views of the cells give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in sorted(glob.glob(f"{kit}/gds/*.gds")):
    layout.read(library)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# The SRAMs have no layout in the kit and stay empty, to be judged as black boxes.
empty = [cell.name for cell in final.each_cell() if cell.is_empty()]
missing = [name for name in empty if not name.startswith("fakeram")]
print(f"cells without layout: {', '.join(empty) or 'none'}")
if missing:
    sys.exit(f"no layout for {', '.join(missing)}")
final.write(flow + "/8_final.gds")
