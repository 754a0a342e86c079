# ---------------------------------------------------------------------------
# gds.py : KLayout stream-out of the final DEF
# ---------------------------------------------------------------------------

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["L", "R", "SL"]

# ---------------------------------------------------------------------------
# Technology and layer map
# ---------------------------------------------------------------------------

# The platform's technology names its LEF relative to the DEF's folder, and
# a DEF from any other folder then loses its vias with a warning only. The
# LEF files are given here with their full paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.abspath(path) for path in macro_lefs.split()]
)

# ---------------------------------------------------------------------------
# Database and cells
# ---------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The cells come in with their LEF abstracts. Those are emptied and filled
# from the kit's GDS and the macros' own, and vias keep the shapes that the
# DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
for path in macro_gds.split():
    layout.read(path)

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Pin shapes come on datatype 251, which the kit's deck does not read as
# metal. Each is copied to the drawn datatype of its layer.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# ---------------------------------------------------------------------------
# Stream
# ---------------------------------------------------------------------------

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# Macros that the kit ships without a layout may stay empty, by name.
allowed = re.compile(empty_cells) if empty_cells else None
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and not (allowed and allowed.match(cell.name))]
orphans = [cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in empty:
    print(f"ERROR: cell {name} has no layout in the kit's GDS")
for name in orphans:
    print(f"ERROR: cell {name} is placed nowhere")
if empty or orphans:
    sys.exit(1)

# Without time stamps the same database always streams to the same bytes.
stream = pya.SaveLayoutOptions()
stream.gds2_write_timestamps = False
output.write(gds_file, stream)
print(f"{design}: {sum(1 for _ in output.each_cell()) - 1} cells streamed to {gds_file}")
