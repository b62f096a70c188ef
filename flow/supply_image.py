# ----------------------------------------------------------------------
# supply_image.py : top supply metal around the PLL corner
# ----------------------------------------------------------------------

# Run as klayout -zz -r flow/supply_image.py -rd def_file=... -rd out=...
# -rd tech=... -rd lefs="..." -rd window="x0 y0 x1 y1" -rd caption=...

import klayout.lay as lay
import klayout.db as pya

# ======================================================================
# Layout from the DEF
# ======================================================================

# Macros take their LEF geometry, so that the PLL's supply pins on M8
# and its outline are drawn.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/5)"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ======================================================================
# Layers shown
# ======================================================================

SHOWN = [
    # layer, datatype, name, colour, stipple
    (80, 0, "M8", 0x3060d0, 5),
    (80, 251, "M8 pin", 0x3060d0, 5),
    (90, 0, "M9", 0xd04040, 9),
    (85, 0, "V8", 0x202020, 0),
    (235, 5, "outline", 0x40a040, 1),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for number, datatype, name, colour, stipple in SHOWN:
    layer = layout.find_layer(number, datatype)
    if layer is None:
        continue
    node = lay.LayerProperties()
    node.source = f"{number}/{datatype}@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    node.width = 1
    view.insert_layer(view.end_layers(), node)

# Window and caption
x0, y0, x1, y1 = (float(value) for value in window.split())
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image_with_options(out, 1200, int(1200 * (y1 - y0) / (x1 - x0)), 0, 0, 0, pya.DBox(x0, y0, x1, y1), False)
print(f"supply_image: wrote {out} for {caption}")
