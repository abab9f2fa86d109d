# ============================================================================
# gds.py  Stream the final DEF with the kit's cell layouts
# ============================================================================

import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
build = os.environ["BUILD_DIR"]
top_name = os.environ["DESIGN_NAME"]

# LEF paths are given whole, because the technology file counts them from
# the DEF's folder and drops the vias silently when they are not there
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + os.environ["ADDITIONAL_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "14_final.def"), options)
top = layout.cell(top_name)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The LEF views are emptied and replaced by the kit's GDS cells of the same
# names
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + os.environ["ADDITIONAL_GDS"].split()
for path in gds_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# The memories' bit cells have no layout of their own
allowed_empty = os.environ.get("GDS_ALLOW_EMPTY", "")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed_empty and re.match(allowed_empty, cell.name)):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1

result.write(os.path.join(build, "14_final.gds"))
print(f"gds: {sum(1 for _ in result.each_cell())} cells written, {errors} errors")
if errors:
    raise SystemExit(1)
