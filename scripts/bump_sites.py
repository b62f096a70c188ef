#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bump_sites.py : supply bump feed points from the power grid
# ----------------------------------------------------------------------

import argparse
import itertools
import math
import pathlib
import re
import sys

CORE_NETS = ("VDD", "VSS")
PLL_NET = "VDD_PLL"
GROUND_NETS = ("VSS",)
TOP_LAYER = "M9"
CROSS_LAYER = "M8"
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
POINTS_PER_PAD = 5
MIN_SPACING_UM = 1.5 * PAD_UM


def fail(message):
    print(f"FAIL bump_sites: {message}", file=sys.stderr)
    sys.exit(1)


# ======================================================================
# Supply straps from the DEF
# ======================================================================

class Strap:
    def __init__(self, layer, width, start, end):
        self.layer = layer
        self.vertical = start[0] == end[0]
        self.width = width
        if self.vertical:
            self.at = start[0]
            self.low, self.high = sorted((start[1], end[1]))
        else:
            self.at = start[1]
            self.low, self.high = sorted((start[0], end[0]))

    def covers(self, position):
        return self.low <= position <= self.high


def read_def(path, nets):
    text = pathlib.Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no units, die area or special nets")
    scale = 1.0 / int(units.group(1))
    die_box = [int(value) * scale for value in die.groups()]

    straps = {net: [] for net in nets}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in straps:
            continue
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            wire = re.match(r"\s*(\S+)\s+(\d+)", segment)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            if not wire or int(wire.group(2)) == 0 or len(points) < 2:
                continue
            layer = wire.group(1)
            width = int(wire.group(2)) * scale
            previous = None
            for x, y in points:
                point = (previous[0] if x == "*" else int(x) * scale,
                         previous[1] if y == "*" else int(y) * scale)
                if previous is not None and (point[0] == previous[0]) != (point[1] == previous[1]):
                    straps[head.group(1)].append(Strap(layer, width, previous, point))
                previous = point
    return die_box, straps


# ======================================================================
# Pads and their feed points
# ======================================================================

def pad_points(strap, centre, column=()):
    """Points along a top-layer strap under one pad, clipped to the metal of
    that strap's centreline (a strap and the pieces that extend it)."""
    step = PAD_UM / POINTS_PER_PAD
    offsets = [(index + 0.5) * step - PAD_UM / 2 for index in range(POINTS_PER_PAD)]
    pieces = [strap] + [piece for piece in column if piece.layer == strap.layer
                        and piece.vertical == strap.vertical and piece.at == strap.at]
    points = []
    for offset in offsets:
        along = centre + offset
        if any(piece.covers(along) for piece in pieces):
            points.append((strap.at, along) if strap.vertical else (along, strap.at))
    return points


def pad_inside(die_box, x, y, overhang):
    inset = PAD_UM / 2 - overhang
    return (die_box[0] + inset <= x <= die_box[2] - inset
            and die_box[1] + inset <= y <= die_box[3] - inset)


def strap_under(straps, x, y):
    for strap in straps:
        if strap.layer == TOP_LAYER and strap.vertical and strap.at == x and strap.covers(y):
            return strap
    return None


def strap_step(positions):
    gaps = sorted(b - a for a, b in zip(positions, positions[1:]))
    if not gaps:
        return 1
    return max(1, round(BUMP_PITCH_UM / gaps[len(gaps) // 2]))


def place_core_bumps(net, straps, die_box, taken, overhang, rows=None):
    """Pads on every STEP-th vertical top strap of the net, in the phase that
    puts the most pads on the block and farthest from those already placed.
    Without given rows, the rows are the net's own horizontal straps below,
    so that its pads sit over strap crossings."""
    # Short straps over a macro, such as the split PLL ground, stand off
    # the core pitch and are left out of the columns.
    height = die_box[3] - die_box[1]
    columns = sorted({s.at for s in straps if s.layer == TOP_LAYER and s.vertical
                      and s.high - s.low >= height / 2})
    if not columns:
        fail(f"{net} has no vertical {TOP_LAYER} straps")
    column_step = strap_step(columns)
    if rows is None:
        rows = sorted({s.at for s in straps if s.layer == CROSS_LAYER and not s.vertical})
        row_step = strap_step(rows)
    else:
        row_step = 1
    centre = ((die_box[0] + die_box[2]) / 2, (die_box[1] + die_box[3]) / 2)

    best = None
    for column_phase, row_phase in itertools.product(range(column_step), range(row_step)):
        sites = []
        for x in columns[column_phase::column_step]:
            for y in rows[row_phase::row_step]:
                if not (strap_under(straps, x, y) and pad_inside(die_box, x, y, overhang)):
                    continue
                if all(math.dist((x, y), other) >= MIN_SPACING_UM for other in taken):
                    sites.append((x, y))
        if not sites:
            continue
        spacing = min((math.dist(site, other) for site in sites for other in taken), default=0.0)
        mean = (sum(x for x, _ in sites) / len(sites), sum(y for _, y in sites) / len(sites))
        score = (len(sites), round(spacing, 3), -math.dist(mean, centre))
        if best is None or score > best[0]:
            best = (score, sites)
    if best is None:
        fail(f"no {net} pad fits on the block")

    return [((x, y), pad_points(strap_under(straps, x, y), y, straps))
            for x, y in sorted(best[1], key=lambda site: (site[1], site[0]))]


def place_pll_bumps(straps):
    """One pad at the middle of each of the PLL supply's top straps."""
    bumps = []
    for strap in sorted((s for s in straps if s.layer == TOP_LAYER), key=lambda s: s.at):
        middle = (strap.low + strap.high) / 2
        if strap.high - strap.low < PAD_UM:
            fail(f"{PLL_NET} strap at {strap.at:.3f} is shorter than a pad")
        site = (strap.at, middle) if strap.vertical else (middle, strap.at)
        bumps.append((site, pad_points(strap, middle)))
    return bumps


def place_pll_ground_bump(straps, pll_bumps):
    """One ground pad on the widest ground strap between the PLL supply
    straps, nearest their middle and lowest over the PLL, as low as the
    spacing to the PLL supply pads allows."""
    low, high = sorted(x for (x, _), _ in pll_bumps)
    between = [s for s in straps if s.layer == TOP_LAYER and s.vertical and low < s.at < high]
    if not between:
        return None
    middle = (low + high) / 2
    strap = max(between, key=lambda s: (s.width, -abs(s.at - middle), -s.low))
    column = [s for s in straps if s.layer == TOP_LAYER and s.vertical and s.at == strap.at]
    y = strap.low
    for (x, py), _ in pll_bumps:
        across = abs(strap.at - x)
        if across < MIN_SPACING_UM:
            y = max(y, py + math.sqrt(MIN_SPACING_UM ** 2 - across ** 2))
    y = math.ceil(y * 100) / 100
    points = pad_points(strap, y, column)
    if len(points) < POINTS_PER_PAD:
        fail(f"the PLL ground pad at ({strap.at:.3f}, {y:.3f}) is not over its strap")
    return (strap.at, y), points


# ======================================================================
# Output
# ======================================================================

def toml_lines(net, bumps):
    lines = [f"sources.{net} = ["]
    for (x, y), points in bumps:
        lines.append(f"  # pad at ({x:.3f}, {y:.3f})")
        for px, py in points:
            lines.append(f'  ["{TOP_LAYER}", {px:8.3f}, {py:8.3f}],')
    lines.append("]")
    return lines


def write_vsrc(directory, net, bumps, supply):
    voltage = 0.0 if net in GROUND_NETS else supply
    size = PAD_UM / POINTS_PER_PAD
    path = pathlib.Path(directory) / f"{net}.vsrc"
    with path.open("w") as out:
        for _, points in bumps:
            for x, y in points:
                out.write(f"{x:.3f}, {y:.3f}, {size:.3f}, {voltage:.3f}\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF with the power grid")
    parser.add_argument("--vsrc", metavar="DIR", help="also write NET.vsrc source files for analyze_power_grid")
    parser.add_argument("--supply", type=float, default=0.63, help="supply voltage in the source files")
    parser.add_argument("--overhang", type=float, default=0.0,
                        help="how far a pad may reach past the die edge, at most half a pad, in um")
    arguments = parser.parse_args()

    if not 0.0 <= arguments.overhang <= PAD_UM / 2:
        fail(f"an overhang of {arguments.overhang} um leaves the pad centre outside the die")
    if not pathlib.Path(arguments.def_file).is_file():
        fail(f"{arguments.def_file} does not exist")
    die_box, straps = read_def(arguments.def_file, CORE_NETS + (PLL_NET,))

    all_bumps = {}
    taken = []
    all_bumps[PLL_NET] = place_pll_bumps(straps[PLL_NET])
    if len(all_bumps[PLL_NET]) != 2:
        fail(f"{PLL_NET} has {len(all_bumps[PLL_NET])} {TOP_LAYER} straps, two bump sites expected")
    taken += [site for site, _ in all_bumps[PLL_NET]]
    # The PLL returns its current on the core ground, through a pad of its own.
    pll_ground = place_pll_ground_bump(straps[GROUND_NETS[0]], all_bumps[PLL_NET])
    if pll_ground:
        taken.append(pll_ground[0])
    # The first net's pads sit over its strap crossings, and the second
    # net's rows lie half a pitch away from them.
    rows = None
    for net in CORE_NETS:
        all_bumps[net] = place_core_bumps(net, straps[net], die_box, taken, arguments.overhang, rows)
        if pll_ground and net in GROUND_NETS:
            all_bumps[net].insert(0, pll_ground)
        taken += [site for site, _ in all_bumps[net]]
        placed = sorted({y for (_, y), _ in all_bumps[net]})
        rows = sorted({round(y + sign * BUMP_PITCH_UM / 2, 3) for y in placed for sign in (-1, 1)})

    # Printed nets
    print(f"# Feed points written by scripts/bump_sites.py from {arguments.def_file}:")
    print(f"# {BUMP_PITCH_UM:g} um bumps on each net, {PAD_UM:g} um pads as "
          f"{POINTS_PER_PAD} points along the {TOP_LAYER} strap under each.")
    if arguments.overhang > 0:
        print(f"# A pad may reach {arguments.overhang:g} um past the die edge.")
    for net in CORE_NETS + (PLL_NET,):
        bumps = all_bumps[net]
        for line in toml_lines(net, bumps):
            print(line)
        points = sum(len(points) for _, points in bumps)
        print(f"note bump_sites: {net} {len(bumps)} pads, {points} points", file=sys.stderr)
        if arguments.vsrc:
            pathlib.Path(arguments.vsrc).mkdir(parents=True, exist_ok=True)
            write_vsrc(arguments.vsrc, net, bumps, arguments.supply)
    return 0


if __name__ == "__main__":
    sys.exit(main())
