import os
import re
import sys

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
macros = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
design = "aligner"

# LEF AND DEF
# The LEF and map paths are given whole, because the technology file would
# look for them beside the DEF and drop the vias with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [f"{sram}/lef/{name}.lef" for name in macros]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{out}/6_final.def", options)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# The abstracts from LEF are emptied and filled again from the cells' GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(f"{platform}/gds/sg13g2_stdcell.gds")
for name in macros:
    layout.read(f"{sram}/gds/{name}.gds")

streamed = pya.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAM layouts hold a few empty placeholder cells of their bit array.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1

# PINS ON DRAWN METAL
# Every pin shape of the top cell must also be drawn metal, or the deck's
# extraction leaves the port open.
copied = 0
for index in streamed.layer_indexes():
    info = streamed.get_info(index)
    if info.datatype != 2:
        continue
    drawing = streamed.find_layer(info.layer, 0)
    if drawing is None:
        drawing = streamed.layer(info.layer, 0)
    pins = pya.Region(top.shapes(index))
    missing = pins - pya.Region(top.shapes(drawing))
    if not missing.is_empty():
        top.shapes(drawing).insert(missing)
        copied += missing.count()
print(f"copied {copied} pin shapes to drawn metal")

streamed.write(f"{out}/6_final.gds")
print(f"wrote {out}/6_final.gds with {sum(1 for _ in streamed.each_cell())} cells")
sys.exit(1 if errors else 0)
