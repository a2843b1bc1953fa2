# GDS merge of the routed design

import os
import sys

import klayout.db as db

definition, output = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

# Take the reader options and layer map from the platform's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Name every LEF by its full path, since the technology's paths count from the DEF's folder
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
)]
config.read_lef_with_def = False

# Draw the cells from the kit's GDS, never from their LEF
# The register files have no layout, so they stay as empty cells (black boxes).
cells = []
for threshold in ("R", "L", "SL"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{threshold}_220121a.gds"))
    cells.append(library)
config.macro_layouts = cells
config.macro_resolution_mode = 2
print(f"gds: reading {definition} with {sum(library.cells() for library in cells)} kit cells")

# Read the routed design and refuse a cell without layout other than the register files
layout = db.Layout()
layout.dbu = 0.00025
layout.read(definition, options)
top = layout.top_cell()
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeregfile_"))
if empty:
    sys.exit(f"gds: cells without layout: {', '.join(empty[:10])}")
if top.name != "vaf":
    sys.exit(f"gds: top cell is {top.name}, expected vaf")

# Write the merged layout
layout.write(output)
print(f"gds: {output} written, {layout.cells()} cells, top {top.name}")
