#!/usr/bin/env python3
# ----------------------------------------------------------------------
# utilization_check.py : starting utilization and die aspect ratio
# ----------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import sys

# Starting utilization and die area bound of each outline
OUTLINES = {
    "release": (53.0, 45224.0),
    "compact": (62.0, 38800.0),
}
UTILIZATION_BAND_PCT = 2.0
TARGET_ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
PLL_MASTER = "channel_pll"
PLL_HALO_UM = 5.0
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")


def fail(message):
    print(f"FAIL utilization_check: {message}")
    sys.exit(1)


# ======================================================================
# Sizes from the LEF files
# ======================================================================

def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z ]+?)\s*;", body)
            if size and kind:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return sizes


# ======================================================================
# Outline and instances from the DEF
# ======================================================================

def read_layout(path):
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or rectangular DIEAREA line")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    rows = []
    for name, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        rows.append((name, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale))
    if not rows:
        fail(f"{path} has no ROW lines")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = []
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section.group(2), re.M):
        status = re.search(r"\+\s+(PLACED|FIXED|COVER)\b", rest)
        components.append((name, master, status.group(1) if status else "UNPLACED"))
    if len(components) != int(section.group(1)):
        fail(f"COMPONENTS declares {section.group(1)} instances, {len(components)} were read")
    return die, rows, components


# ======================================================================
# Utilization
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed DEF")
    parser.add_argument("lefs", nargs="+", help="technology, cell and macro LEF files")
    parser.add_argument("--outline", default=os.environ.get("OUTLINE", "release"), choices=sorted(OUTLINES))
    arguments = parser.parse_args()
    target_pct, area_bound = OUTLINES[arguments.outline]

    path = pathlib.Path(arguments.layout)
    if not path.is_file():
        fail(f"{path} does not exist")
    for lef in arguments.lefs:
        if not pathlib.Path(lef).is_file():
            fail(f"{lef} does not exist")
    sizes = read_sizes(arguments.lefs)
    sites = {}
    for lef in arguments.lefs:
        text = pathlib.Path(lef).read_text(errors="replace")
        for name, width, height in re.findall(r"^SITE (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sites.setdefault(name, (float(width), float(height)))

    die, rows, components = read_layout(path)

    # The core is the box around every row, since rows are cut around the
    # macros and the PLL halo.
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x in rows:
        if site not in sites:
            fail(f"site {site} is in no LEF file")
        width, height = sites[site]
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (count_x - 1) * step_x + width)
        top = max(top, y + count_y * height)
    core_area = (right - left) * (top - bottom)

    cell_area = tap_area = macro_area = pll_area = 0.0
    placed = unplaced = 0
    missing = set()
    for name, master, status in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height, kind = sizes[master]
        if status == "UNPLACED":
            unplaced += 1
        else:
            placed += 1
        if master == PLL_MASTER:
            # The PLL counts with its halo on the two sides that face the
            # core, as in the floorplan's derivation.
            pll_area += (width + PLL_HALO_UM) * (height + PLL_HALO_UM)
        elif kind.startswith("BLOCK"):
            macro_area += width * height
        elif PHYSICAL_ONLY.match(master):
            continue
        elif kind == "CORE WELLTAP":
            tap_area += width * height
        else:
            cell_area += width * height
    if missing:
        fail(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[:3]}")
    if core_area <= 0 or cell_area <= 0:
        fail("empty core or no standard cell")
    if pll_area == 0:
        fail(f"no instance of {PLL_MASTER}")

    utilization = 100.0 * (cell_area + tap_area + macro_area + pll_area) / core_area
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height

    print(f"note utilization_check: {arguments.outline} outline, {path}, {placed} placed and {unplaced} unplaced instances")
    print(f"note utilization_check: die {die_width:.3f} x {die_height:.3f} um, "
          f"core {right - left:.3f} x {top - bottom:.3f} um = {core_area:.1f} um2")
    print(f"note utilization_check: cells {cell_area:.1f} um2, taps {tap_area:.1f} um2, "
          f"macros {macro_area:.1f} um2, PLL with halo {pll_area:.1f} um2")

    failures = 0
    if abs(utilization - target_pct) <= UTILIZATION_BAND_PCT and unplaced == 0:
        verdict = "PASS"
    else:
        verdict = "FAIL"
        failures += 1
    print(f"{verdict} utilization: {utilization:.2f}% (target {target_pct:.0f}% "
          f"+/- {UTILIZATION_BAND_PCT:.0f} points, {unplaced} unplaced)")

    verdict = "PASS" if abs(aspect / TARGET_ASPECT - 1.0) <= ASPECT_TOLERANCE else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} aspect: {aspect:.4f}:1 (target {TARGET_ASPECT}:1 within {100 * ASPECT_TOLERANCE:.0f}%)")

    die_area = die_width * die_height
    verdict = "PASS" if die_area <= area_bound else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} die_area: {die_area:.1f} um2 (at most {area_bound:.0f} um2)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
