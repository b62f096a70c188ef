.. ----------------------------------------------------------------------
.. run12_eight_copy_top.rst : abstract routed at an eight-copy test top
.. ----------------------------------------------------------------------

=====================================
Run 12: abstract at an eight-copy top
=====================================

The chip places kanpur-sst eight times from its LEF abstract. Run 12 wrote
the abstract from the final layout of run 08 and placed, supplied and routed
eight copies of it at a test top that reads nothing but the technology LEF,
the cell LEFs and that abstract. Both were made by ``make BUILD_DIR=build/chip_top
chip-top-layout`` in ``build/chip_top``, which copies the final database and
reruns no layout stage.

1 Abstract
==========

The abstract written before this run closed every layer over the outline, M9
included, and its VSS pin held the 18 core straps only. The 16 um PLL ground
strap lay under the M9 obstruction. The writer has no option for either, so
its draft is now edited from the routed database. The M9 obstruction is
dropped, because M9 holds supply straps alone, and the metal of each supply
net on M9 that no pin covered is added to that net's pin. The edited abstract
is refused if a layer below M9 is not closed over the outline, a PLL keep-out
is not obstructed, a signal pin does not reach the outline or supply metal
lies outside its pin. The pins are listed below.

==========  ======  ==========  ==================================================
Pin         Layer   Shapes      Place
==========  ======  ==========  ==================================================
signal      M4      263         west edge, 260 inputs and 3 outputs
signal      M4      261         east edge, 259 outputs and 2 inputs
signal      M5      177         south edge, 103 inputs and 74 outputs
VDD         M9      19          one port, the core straps
VSS         M9      18 + 3      two ports, the core straps and the PLL ground
                                strap (16.0 x 21.6 um) with its bridge
VDD_PLL     M9      2           two ports, the bump straps (1.6 x 21.6 um)
==========  ======  ==========  ==================================================

Each of M1 to M8 and the six threshold layers has one obstruction over the
whole outline, and M9 has none. The PLL keep-out of the block (M1 to M5 over
0 to 46.088 by 0 to 36.088 um) lies inside these obstructions, which the
writer checks. Signal pins lie inside the closed layers at the outline, and
the router enters them from outside.

2 Test top
==========

The top holds two rows of four copies, all in R0, on a die of 1,032.912 x
460.080 um. The copies stand 20.196 um apart, with a 24 um strip south of
each row for the south neighbours. Every signal pin of every copy has a net
of its own to one neighbour cell placed 2 um outside its edge, a buffer that
drives each input or loads each output, and a register clocked by each of
``trap_in_clk``, ``trap_out_clk`` and ``axi_clk``. That makes 5,608 nets,
5,584 buffers and 24 registers. Signals route on M2 to M7.

The chip grid is drawn on the Pad layer above M9. Per row, 14 straps of 4 um
alternate between VSS and VDD at 12.5 um, starting 3 um above the VDD_PLL
bumps, and 10 vertical M9 straps in the gaps between the columns join the two
rows. Each copy has a net ``channelN_VDD_PLL`` with two Pad bumps of its own
on its two straps, and a VSS bump on its PLL ground strap. Vias from the kit's
Pad to M9 rule join each bump-layer shape to the M9 shapes of its own net
that it crosses, 2,220 in all.

3 Results
=========

Global and detailed routing ran on every net, no subset, in under a second
each on three threads. The checks of the top ended as follows.

::

  layout_top: PASS signal pins: 5608 pins on 8 copies, 0 without a net to a neighbour
  layout_top: PASS routed nets: 5608 of 5608 routed
  layout_top: PASS wiring: 0 opens or dead ends
  layout_top: PASS router violations: 0 on signal and supply shapes
  layout_top: PASS obstructions: 0 wire or via shapes inside a copy off their own pin
  layout_top: PASS pins reached: 5608 of 5608 pins met by a wire from outside their copy
  layout_top: PASS VDD pins: 152 of 152 M9 shapes reached from the Pad layer
  layout_top: PASS VSS pins: 168 of 168 M9 shapes reached from the Pad layer
  layout_top: PASS VDD_PLL pins: 16 of 16 M9 shapes reached from the Pad layer
  layout_top: PASS PLL ground: 8 of 8 copies with a VSS shape of 16.0 um reached
  layout_top: PASS VDD_PLL isolation: 8 of 8 copies with VDD_PLL on their own two bumps alone
  layout_top: PASS VDD net: 0 pins of another supply on it
  layout_top: PASS VSS net: 0 pins of another supply on it
  layout_top: PASS power grid: 0 supply nets with unconnected shapes

The isolation check holds for each copy when its ``VDD_PLL`` net has its own
pin alone, exactly two bumps, vias only on its own straps, no via of another
net on them and 3 um from every other net on the Pad layer. The grid checker
found every shape of VDD, VSS and the eight ``VDD_PLL`` nets connected. In a
separate session the top's DEF was read by the open layout tool that draws
the pictures, and its DRC check found no violation either.

The checks were seen to fail on bad inputs, as the table shows.

=======================================================  ================================================
Bad input                                                Checks that failed
=======================================================  ================================================
abstract written before this run, at the same top        PLL ground, 0 of 8 copies
the writer's draft, unedited                             M9 obstructed, 6 VSS shapes outside the pin
draft with one pin off the edge and M3 left open         M3 closure, M3 keep-out, pin off the outline
top with a wire across a copy and a VDD shape on a       wiring, router violations (4), obstructions,
``VDD_PLL`` bump                                         VDD_PLL isolation (7 of 8), power grid
=======================================================  ================================================

The open tool's DRC check found the wire across the copy as a short with the
copy but not the VDD shape on the bump, so the isolation rests on the
router's check and the project's own.

The picture shows the top with the Pad straps over the copies and each
copy's three bumps at its southwest corner. It was drawn from the top's DEF
by ``scripts/chip_top/layout_image.tcl``.

.. image:: eight_copy_top.png

4 Not run
=========

The following was not run or not checked:

* Timing of the interfaces, which is done with the Liberty models elsewhere.
* Mirrored or rotated copies. The abstract was placed in R0 only.
* The supply pins of the neighbour cells, which stay unconnected, and their
  rows, which have no rails.
* The neighbours stand next to the pins, so the route shows pin access, not
  the congestion of a chip's channels.
* The density rules of M5 and Pad, which the router does not check, antenna
  rules, which the kit lacks, and the drop on the chip grid.
* A merged GDS of the top, its DRC deck and LVS.

Rebuilt from run 10
===================

``make chip-top`` wrote the abstract of the run 10 layout and built the same
top from it. All 14 checks of the top passed again: 5,608 of 5,608 signal
nets routed with no router violation, every pin reached from outside its
copy, the PLL ground strap reached in 8 of 8 copies, and ``VDD_PLL`` on its
own two bumps alone in 8 of 8 copies.
