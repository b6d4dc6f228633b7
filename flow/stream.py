import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
flow_out = os.environ["FLOW_OUT"]
design = "bethel_doa"
srams = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]

# the technology's LEF paths would count from the DEF's folder, so every LEF is given here by its full path
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_views, "lef", name + ".lef") for name in srams]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(flow_out, "final.def"), options)
top = layout.cell(design)

# cell views
# the LEF abstracts are emptied and the full layouts of the cells and SRAMs read over them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
for name in srams:
    layout.read(os.path.join(sram_views, "gds", name + ".gds"))

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("error: no via cells, so the LEF vias were not found")
    errors += 1
print(f"cells {output.cells()}, via cells {vias}")
if errors:
    sys.exit(1)
output.write(os.path.join(flow_out, "final.gds"))
