# ============================================================================
# merge_gds.py : final DEF and kit cell layouts into one GDS
# ============================================================================
import re
import sys

import pya

# def_file, gds_file and platform_dir come from klayout -rd
lef_dir = f"{platform_dir}/lef"
tech_lef = f"{lef_dir}/asap7_tech_1x_201209.lef"
cell_lefs = [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
bank_lef = f"{lef_dir}/fakeregfile_128x64.lef"
cell_gds = [f"{platform_dir}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]

# Cells without a drawn view; they stay as the abstract outline and pins.
abstract_only = re.compile(r"^fake")

# ----------------------------------------------------------------------------
# Routed design from DEF
# ----------------------------------------------------------------------------
tech = pya.Technology()
tech.load(f"{platform_dir}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + [bank_lef]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Kit cells in place of their abstracts
# ----------------------------------------------------------------------------
masters = set()
for lef in cell_lefs + [bank_lef]:
    with open(lef) as stream:
        masters.update(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.M))

used = {layout.cell(index).name for index in top.each_child_cell()}
replaced = sorted(name for name in used if name in masters and not abstract_only.match(name))
for name in replaced:
    layout.cell(name).clear()

for gds in cell_gds:
    layout.read(gds)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = [name for name in replaced if layout.cell(name).is_empty()]
if empty:
    print(f"merge_gds: no drawn view for {len(empty)} cells, such as {empty[0]}")
    sys.exit(1)

layout.write(gds_file)
print(f"merge_gds: {len(replaced)} kit cells merged into {gds_file}")
