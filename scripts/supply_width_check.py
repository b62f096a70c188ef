#!/usr/bin/env python3
# ----------------------------------------------------------------------
# supply_width_check.py : widest metal on M8 and M9
# ----------------------------------------------------------------------

import argparse
import os
import sys

# The kit allows at most 2 um of metal on M8 and M9 (rules M8.W.5 and
# M9.W.5 of the DRC deck, MAXWIDTH 2.0 on M8 in the technology LEF). The
# deck sizes down by 1 um twice and marks only metal wider than 4 um, so
# the stated 2 um is held here.
RULE = "M8.W.5 and M9.W.5 of the kit DRC deck, MAXWIDTH 2.0 of the technology LEF"
MAX_WIDTH_UM = 2.000
AT_RULE_MARGIN_UM = 0.001
SHOWN = 20

# GDS layers of the kit's layer map, all datatypes taken
LAYERS = {"M8": 80, "M9": 90}


def fail(message):
    print(f"FAIL supply_width: {message}")
    sys.exit(1)


try:
    import klayout.db as pya
    import klayout.tl
except ImportError as error:
    fail(f"no KLayout module in {sys.executable} ({error})")


# ======================================================================
# Layout from the DEF
# ======================================================================

def read_layout(def_file, lef_files, tech_file):
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(name) for name in lef_files]
    config.read_lef_with_def = False

    # Macros take their LEF geometry (mode 1), so that the PLL's M8 supply
    # pins are placed. Mode 2 would leave the macros as empty cells.
    config.macro_resolution_mode = 1

    # The reader warns about every blockage layer without a GDS number.
    # Its warnings are silenced, and a layer lost to the map still fails
    # on its empty count below.
    klayout.tl.Logger.set_verbosity(-1)

    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


# ======================================================================
# Width of the merged metal
# ======================================================================

def check_layer(layout, name, number):
    top = layout.top_cell()
    metal = pya.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            metal.insert(top.begin_shapes_rec(index))

    # The reader tags shapes with their net, and a region merges only
    # shapes of the same tags, so the tags are dropped to merge across nets.
    metal.remove_properties()
    merged = metal.merged()
    if merged.is_empty():
        print(f"FAIL supply_width {name}: no shapes on GDS layer {number}")
        return False

    # A polygon no wider than the rule vanishes when sized down by half of
    # it. Sized down by 1 nm less, the polygons exactly at the rule remain.
    half = round(MAX_WIDTH_UM / 2 / layout.dbu)
    half_at_rule = half - round(AT_RULE_MARGIN_UM / layout.dbu)
    over = []
    at_rule = 0
    for polygon in merged.each():
        remnant = pya.Region(polygon).sized(-half)
        if not remnant.is_empty():
            side = max(min(piece.bbox().width(), piece.bbox().height()) for piece in remnant.each())
            over.append((side * layout.dbu + MAX_WIDTH_UM, polygon.bbox()))
        elif not pya.Region(polygon).sized(-half_at_rule).is_empty():
            at_rule += 1

    # Report
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict} supply_width {name}: {len(over)} of {merged.count()} merged polygons "
          f"wider than {MAX_WIDTH_UM:.3f} um")
    over.sort(key=lambda item: (-item[0], item[1].left, item[1].bottom))
    for width, box in over[:SHOWN]:
        corners = [value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)]
        print("    ({:9.3f} {:9.3f}) ({:9.3f} {:9.3f}) um  width {:7.3f} um".format(*corners, width))
    if len(over) > SHOWN:
        print(f"    and {len(over) - SHOWN} more")
    print(f"note supply_width {name}: {at_rule} merged polygons at the rule "
          f"(kept by a size-down of {MAX_WIDTH_UM / 2 - AT_RULE_MARGIN_UM:.3f} um)")
    return not over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF of the block")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF first, then the macro and cell LEFs")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    arguments = parser.parse_args()

    print(f"supply_width: M8 and M9 at most {MAX_WIDTH_UM:.3f} um wide ({RULE})")
    for path in [arguments.def_file, arguments.tech] + arguments.lef:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"{path} is missing or unreadable")

    try:
        layout = read_layout(arguments.def_file, arguments.lef, arguments.tech)
        if layout.top_cell() is None:
            fail(f"{arguments.def_file} gave no top cell")
        passed = [check_layer(layout, name, number) for name, number in LAYERS.items()]
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")

    if all(passed):
        print("PASS supply_width")
        return 0
    print("FAIL supply_width")
    return 1


if __name__ == "__main__":
    sys.exit(main())
