# ----------------------------------------------------------------------
# patch_image.py : close view of the cells added by a patch
# ----------------------------------------------------------------------

# Run as klayout -zz -r flow/patch_image.py -rd def_file=... -rd out=...
# -rd tech=... -rd lefs="..." -rd pattern=REGEX -rd caption=...

import re

import klayout.lay as lay
import klayout.db as pya

# ======================================================================
# Layout from the DEF
# ======================================================================

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/5)"
config.instance_property_name = "name"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ======================================================================
# New cells
# ======================================================================

# Each instance whose DEF name matches the pattern gets a box on a layer
# of its own, and the window is their extent plus a margin.
matcher = re.compile(pattern)
marked = layout.layer(1000, 0)
found = pya.Box()
count = 0
for instance in top.each_inst():
    name = instance.property("name")
    if name is None or not matcher.search(str(name).replace("\\", "")):
        continue
    box = instance.bbox()
    top.shapes(marked).insert(box)
    found += box
    count += 1
if count == 0:
    raise SystemExit(f"patch_image: no instance matches {pattern}")

margin = int(3.0 / layout.dbu)
window = found.enlarged(margin, margin).to_dtype(layout.dbu)

# ======================================================================
# Layers shown
# ======================================================================

SHOWN = [
    # layer, datatype, name, colour, stipple
    (235, 5, "cell outline", 0xa0a0a0, 1),
    (20, 0, "M2", 0x80b0e0, 1),
    (30, 0, "M3", 0x90d090, 1),
    (1000, 0, "new cell", 0xd03030, 0),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for number, datatype, name, colour, stipple in SHOWN:
    if layout.find_layer(number, datatype) is None:
        continue
    node = lay.LayerProperties()
    node.source = f"{number}/{datatype}@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(window)
width = 1200
height = max(200, int(width * window.height() / window.width()))
view.save_image_with_options(out, width, height, 0, 0, 0, window, False)
print(f"patch_image: {count} new cells in {window}, wrote {out} for {caption}")
