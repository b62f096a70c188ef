.. ----------------------------------------------------------------------
.. run21_supply_grid.rst : top supply metal held to 2 um
.. ----------------------------------------------------------------------

======================================
Run 21: top supply metal held to 2 um
======================================

The kit states a maximum width of 2.000 um on M8 and M9 (deck rules M8.W.5
and M9.W.5, and ``MAXWIDTH 2.0`` on M8 in the technology LEF). The deck
itself sizes a layer down by 1 um twice, so it marks only metal wider than
4 um. Release 1.1 drew every core M9 strap 4.0 um wide in both outlines,
and the release outline carried the PLL ground on one strap of 16 um, which
the deck marks (run 17). M8 straps were 2.000 um, at the rule.

Run 21 redrew the top supply metal of both outlines on the finished
database of release 1.1 as a metal-only stage (``flow/supply.tcl``, make
target ``supply``), judged it with the project's width check, the kit deck
and the sign-off command's ``frozen`` and ``ir`` checks, and ran the whole
sign-off command on each outline with ``--record``. The development build
ran on 8 threads in one build folder.

1 Grid
======

The stage removes every VDD and VSS shape on M9, every via from M8 to M9
on those nets and their M9 pins, and draws the grid below. M8, the
``VDD_PLL`` straps and everything under them stay as they are.

================================  ===========================  ===========================
Item                              Release 1.1                  Release 1.1.1
================================  ===========================  ===========================
Core straps, each net             4.0 um at 12.5 um            2.0 um at 6.25 um
Spacing VDD to VSS                2.25 um                      1.125 um
PLL ground                        1 x 16.0 um (compact 3 x 4)  3 x 2.0 um on VSS columns
PLL ground to core VSS            one bridge of 4 um           three straight columns     
Straps, release (VDD / VSS)       19 / 18                      36 / 36
Straps, compact (VDD / VSS)       17 / 17                      34 / 33
Via arrays M8 to M9, release      560, 334,366 cuts            1,086, 312,837 cuts
Via arrays M8 to M9, compact      468, 274,544 cuts            908, 261,395 cuts
================================  ===========================  ===========================

The VSS columns stand on the PLL centreline (x = 21.088 um), so the three
PLL ground straps at x = 14.838, 21.088 and 27.338 um continue three core
VSS straps down over the PLL to its ground pins on M8. Columns that reach
the PLL halo stop at y = 37.088 um, as before. A strap is drawn only where
M8 straps of its net lie under it, so every strap lands on M8. Each
crossing of an M8 strap or PLL pin with a strap of its net gets the largest
array of 40 nm cuts at a 114 nm pitch that keeps 20 nm of both metals round
it (17 x 17 on a 2 x 2 um crossing, 14 x 17 on a PLL pin), and the via's
metal is the crossing itself, so no via widens a strap. The cut area falls
by 6.4% (release) and 4.8% (compact), because two arrays of 17 columns
replace one of 35.

The stages before it rebuilt release 1.1 byte for byte: ``finish.def`` and
``final.v`` of both outlines equal the final DEF and netlist of run 20
(``5decaf22...`` and ``94686ef7...`` for the DEFs). The M8 wires of the
final DEF equal those of ``finish.def`` (31 and 28 segments).

2 Width and deck
================

``make supply_width_check`` reads every shape on M8 and M9 of the final
DEF, pins and via metal included, merges each layer across nets and sizes
it down by 1.000 um. It was run on release 1.1 and on the new grid.

::

  release 1.1   FAIL supply_width M9: 37 of 39 merged polygons wider than 2.000 um
                    (   13.088     7.764) (   29.088   193.059) um  width  16.000 um
  compact 1.1   FAIL supply_width M9: 36 of 38 merged polygons wider than 2.000 um
  release 1.1.1 PASS supply_width M8: 0 of 37 merged polygons wider than 2.000 um
                PASS supply_width M9: 0 of 74 merged polygons wider than 2.000 um
  compact 1.1.1 PASS supply_width M8: 0 of 34 merged polygons wider than 2.000 um
                PASS supply_width M9: 0 of 69 merged polygons wider than 2.000 um

A first version merged nothing across nets, because the DEF reader tags
each shape with its net and a region merges only shapes of equal tags. It
reported 1,160 polygons on M9 of the new grid, most of them via metal. The
tags are now dropped before the merge. The planted fault
``supply_width_wide_strap`` widens one VDD strap to 4 um in the final DEF,
and the check then fails on it.

The kit deck was run unchanged on a GDS that holds only M8, V8 and M9 of
the whole merged layout (about 30 s each). It gave 0 markers on both
outlines of release 1.1.1 and exactly one on release 1.1, the PLL ground
strap of the release outline.

::

  release 1.1    M9.W.5  1
  release 1.1.1  none
  compact 1.1.1  none

Clips of the full GDS through the same deck gave markers of the cell
layers at the clip edges, and V8.W.1 only on cut arrays that a clip edge
cut through, so the layer-only run stands for the top metal.

3 Drop
======

``make bump-sites`` derived the bump sites again from the new straps, and
the ``ir`` check ran alone on each outline. Each pad is still fed as 5
points along one strap under it, which is now 2 um wide, so the drop of the
release outline rose.

==================  ======================  ======================  ======================
Net                 Release 1.1 (run 20)    Release 1.1.1           Compact 1.1.1
==================  ======================  ======================  ======================
VDD                 1.16%                   1.69%                   1.42% (1.51%)
VSS                 1.24%                   1.51%                   1.42% (1.27%)
VDD_PLL             0.61%                   0.61%                   0.61% (0.61%)
Pads past the edge  none                    none                    VDD 4.1 um east, VSS 1.0 um east (VDD 5.7 um west)
==================  ======================  ======================  ======================

Compact figures of release 1.1 are in parentheses. The worst point of both
outlines is the high elastic buffer of a lane at the west edge
(``u_lane_input1.u_buffer_high``, 10.7 mV at (16.06, 108.96) um in the
release outline).

The compact outline was tried with every pad inside the die edge (``make
OUTLINE=compact bump-sites BUMP_OVERHANG=0``, 15 VDD and 13 VSS pads). It
dropped 4.31% on VDD and 3.21% on VSS at the west elastic buffers, against
2%, so design review finding C5 stays open and the compact outline keeps
its pads that reach past the edge.

4 Frozen and parasitics
=======================

The ``frozen`` check alone compared the final DEF with ``finish.def`` of
release 1.1, built by make. It holds the netlist, placement, base layers,
clock tree, ports, pins, pin order, outline and every layer from M1 to V7.
It passed 22 of 22 items, with 0 cells added, removed, resized or moved and
2 nets rerouted (VDD and VSS). A first table also held M8, and failed on
the new vias' metal on M8 (``layer/M8: 2 changes``), so M8 is left to the
wire comparison of section 1.

The sign-off extraction of the new layout differs from release 1.1's,
because the extractor takes the capacitance of M7 wires to the metal above
them. In each corner 8,188 of 68,135 nets changed, 303 of them by more than
1% and none by more than 4.8%, and the total stayed at 110.123 pF. Clock
arrivals of the hand-off clock reports moved by at most 0.2 ps, the budget
registers of the SDC views changed to nearby ones, and the arc lists of the
models are unchanged.

5 Whole runs
============

With the views built again (``make handoff``, ``make handoff-views``),
``make signoff SIGNOFF_FLAGS=--record`` and the same for the compact
outline ran the whole sign-off command and every own check, one outline at
a time, in 20.7 and 20.4 minutes. Both ended as below, and every own check
passed, the supply width check among them.

::

  PASS  frozen       22 of 22 items passed, 303 s
  PASS  drc          3 of 3 items passed, 697 s
  PASS  ir           3 of 3 items passed, 734 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kanpur_sst: 30 passed; not applicable: antenna, levels, faults, record

  PASS  frozen       22 of 22 items passed, 254 s
  SIGNOFF PASS kanpur_sst-compact: 30 passed; not applicable: antenna, levels, faults, record

The figures that moved against release 1.1 are given below.

================================  ==================  ==================
Figure                            Release             Compact
================================  ==================  ==================
Setup slack, func SS              +28.4 to +28.3 ps   +39.6 to +39.5 ps
Hold slack, worst (FF)            +2.1 to +2.1 ps     +6.9 to +6.9 ps
Hold slack, shift SS              +14.6 to +16.4 ps   unchanged
Core insertion, func SS           342.2 to 342.0 ps   338.7 to 338.6 ps
Core skew, func SS                61.4 to 61.3 ps     54.1 to 54.1 ps
================================  ==================  ==================

The eight-copy test top (``make chip-top``) passed on the new views of both
outlines with every M9 shape reached from the Pad layer, the PLL ground and
the ``VDD_PLL`` isolation in 8 of 8 copies, and least hold slacks of 6.0 ps
(release) and 29.4 ps (compact).

6 Not covered
=============

The width check covers M8 and M9 only, the layers whose stated maximum
the deck leaves open. The layer-only deck run does not cover the V7
landing rules on M8, which the change leaves alone. Every figure rests on
the abstract SRAM models and the project's own PLL views, so each is an
estimate.
