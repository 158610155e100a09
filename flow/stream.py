# Stream the final DEF to GDS, with the kit's cell layouts merged in.
# Run as: klayout -zz -rd def_file=... -rd gds_file=... -r flow/stream.py
import glob
import os
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] \
    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")) \
    + [platform + "/lef/fakeram_256x128.lef", platform + "/lef/fakeram7_256x32.lef"]

# The kit's KLayout set-up gives the layer map. Its LEF paths count from the
# DEF's folder, so they are replaced by the full paths above.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options.dup()
config = options.lefdef_config.dup()
config.lef_files = lef_files
config.read_lef_with_def = True
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Only the DEF's own cells and vias stay: the cells from the LEF are cleared
# and replaced by the kit's layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in sorted(glob.glob(platform + "/gds/asap7sc7p5t_28_*_220121a.gds")):
    layout.read(gds)

# The SRAM models have no layout, as in every block that uses them.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)
print("empty SRAM abstracts: " + " ".join(sorted(set(empty))))

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
for cell in result.each_cell():
    if cell.name != top.name and cell.parent_cells() == 0:
        print("orphan cell " + cell.name)
        sys.exit(1)
result.write(gds_file)
print("written " + gds_file)
