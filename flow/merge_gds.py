# ----------------------------------------------------------------------
# merge_gds.py : final DEF streamed out with the cell layouts
# ----------------------------------------------------------------------

import re
import sys

import pya

# ======================================================================
# Layout from the DEF
# ======================================================================

# The kit's technology file gives the layer map. Its LEF paths count
# from its own folder, so the LEFs are named here in full, and macros are
# left as empty cells for the cell layouts to fill.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ======================================================================
# Cell layouts
# ======================================================================

for name in gds.split():
    layout.read(name)

# Only the SRAM abstracts and the PLL may stay without a layout.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top.cell_index())
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
print("merge_gds: cells without layout: " + " ".join(empty))
if missing:
    print("merge_gds: no layout for " + " ".join(missing))
    sys.exit(1)

# ======================================================================
# Top cell alone
# ======================================================================

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# No time stamps, so that a rebuild of the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print("merge_gds: wrote %s, %d cells" % (out, merged.cells()))
