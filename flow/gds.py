# ============================================================================
# gds.py
# Routed DEF streamed to GDS with the kit's cells
# ============================================================================

# Run as: klayout -zz -rd def_path=IN.def -rd gds_path=OUT.gds -rd top_name=NAME -r flow/gds.py

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["R", "L", "SL"]
macros = ["fakeram7_256x256", "fakeram7_64x256", "fakeram_32x46"]

# ---------------------------------------------------------------- reader
# The LEF paths are given in full, because the platform's technology file
# counts them from the DEF's folder and a wrong one only drops the vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
)
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
if not layout.has_cell(top_name):
    sys.exit(f"gds: {def_path} has no cell {top_name}")

# ---------------------------------------------------------------- kit cells
# The cells read from LEF hold only pins and obstructions. They are emptied
# and filled again from the kit's GDS, which merges by cell name. The
# memories have no GDS and stay empty as black boxes.
kit_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in flavours]
kit_cells = set()
for path in kit_gds:
    library = pya.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and (cell.name in kit_cells or cell.name in macros):
        cell.clear()
for path in kit_gds:
    layout.read(path)

# ---------------------------------------------------------------- checks
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(layout.cell(top_name))

empty = sorted(
    cell.name
    for cell in stream.each_cell()
    if cell.is_empty() and cell.name != top_name and cell.name not in macros
)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}")

stream.write(gds_path)
print(f"gds: wrote {gds_path} with {stream.cells()} cells")
