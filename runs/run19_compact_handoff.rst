.. ----------------------------------------------------------------------
.. run19_compact_handoff.rst : compact views at the eight-copy test top
.. ----------------------------------------------------------------------

==============================================
Run 19: compact views at the eight-copy top
==============================================

Run 19 built the hand-off views of the compact outline from the run 18
layout (``make OUTLINE=compact handoff``), copied the text views into
``handoff/compact/`` and placed eight copies at the test top of runs 11 and
12 (``make OUTLINE=compact chip-top``), which reads only the technology
LEF, the cell LEFs, the abstract and the models. The whole sign-off run of
run 18 found the 14 committed views equal to the build.

1 Views
=======

The abstract has the pin shapes below. The PLL ground is three VSS straps
of 4 um, where the release outline has one of 16 um.

::

  abstract_supply: pin shapes SIGNAL M5          177
  abstract_supply: pin shapes SIGNAL M4          524
  abstract_supply: pin shapes POWER M9            19
  abstract_supply: pin shapes GROUND M9           22

The build products were summed by ``make OUTLINE=compact handoff-sums``.

::

  kanpur_sst.gds           107649018  9f0af80499a122bd809bf6190e747a7c1e1e1109065efa19e4e74f92f9da28ac
  kanpur_sst.v              12931139  8e890e9ec149b6f3e72ec5397faeba5f6d4978a75b479e8d7d55c4de4f7965e4
  kanpur_sst_ss.spef       124084107  df261169b31858042a5e2cbbf6754a0f6a02b371f6771653fe1bba2f88378244
  kanpur_sst_tt.spef       124084107  df261169b31858042a5e2cbbf6754a0f6a02b371f6771653fe1bba2f88378244
  kanpur_sst_ff.spef       124084107  df261169b31858042a5e2cbbf6754a0f6a02b371f6771653fe1bba2f88378244

2 Layout of the test top
========================

The first try stopped at the PLL ground check, which looked for a VSS
shape of 16 um and found none in the compact abstract.

::

  layout_top: FAIL PLL ground: 0 of 8 copies with a VSS shape of 16.0 um reached

The test top now takes a copy's PLL ground as the VSS shapes between its
two ``VDD_PLL`` straps that start below their top, puts one bump over all of
them, and requires every one of them to be reached. For the release
abstract the rule finds the same single strap. The second try ended as
follows.

::

  layout_top: PASS signal pins: 5608 pins on 8 copies, 0 without a net to a neighbour
  layout_top: PASS routed nets: 5608 of 5608 routed
  layout_top: PASS wiring: 0 opens or dead ends
  layout_top: PASS router violations: 0 on signal and supply shapes
  layout_top: PASS obstructions: 0 wire or via shapes inside a copy off their own pin
  layout_top: PASS pins reached: 5608 of 5608 pins met by a wire from outside their copy
  layout_top: PASS VDD pins: 136 of 136 M9 shapes reached from the Pad layer
  layout_top: PASS VSS pins: 176 of 176 M9 shapes reached from the Pad layer
  layout_top: PASS VDD_PLL pins: 16 of 16 M9 shapes reached from the Pad layer
  layout_top: PASS PLL ground: 8 of 8 copies with every PLL ground strap reached
  layout_top: PASS VDD_PLL isolation: 8 of 8 copies with VDD_PLL on their own two bumps alone
  layout_top: PASS VDD net: 0 pins of another supply on it
  layout_top: PASS VSS net: 0 pins of another supply on it
  layout_top: PASS power grid: 0 supply nets with unconnected shapes

The new PLL ground check was seen to fail on an abstract whose three PLL
ground straps had been taken out of the VSS pin.

::

  layout_top: FAIL PLL ground: 0 of 8 copies with every PLL ground strap reached

A top whose PLL ground bump covered one strap alone still passed, because
the chip grid's VSS strap on the Pad layer also crosses the top of all
three straps. The check therefore shows that each strap is a pin that the
chip reaches from above, not that the bump alone reaches it.

.. image:: eight_copy_top-compact.png

3 Timing of the neighbours
==========================

The model top ended in ``PASS every neighbour check meets and agrees``. The
least slack of each mode and corner at the top is given below in ps (an
estimate).

======  ======  =============================  ============================
Mode    Corner  Least setup slack              Least hold slack
======  ======  =============================  ============================
func    SS      453.5, ``trap_in0_data[0]``    117.1, ``trap_out0_data[0]``
func    FF      657.0, ``trap_in0_data[0]``    35.0, ``trap_out0_data[0]``
bypass  SS      6,529.6, ``trap_in0_data[0]``  117.2, ``trap_out0_data[0]``
bypass  FF      6,733.3, ``trap_in0_data[0]``  35.2, ``trap_out0_data[0]``
shift   SS      9,572.7, ``trap_in0_data[0]``  104.2, ``trap_out0_data[0]``
shift   FF      9,783.5, ``trap_in0_data[0]``  29.5, ``trap_out0_data[0]``
======  ======  =============================  ============================

The least hold at the top, into the rasterizer in shift at FF, is 29.5 ps
against 6.0 ps for the release views. The models again lose the clock-path
credit that the block takes (20.4 ps there), and the largest rest of the
comparison is 1.7 ps. The flat copies in func at SS read 22.9 to 44.5 ps
better than the models, as the release views did.

4 Not run
=========

The limits of runs 11 and 12 hold here too: copies in R0 only, neighbours
next to the pins, no chip wires in timing, no drop on the chip grid, no
density rules on M5 and Pad and no merged GDS of the top with its DRC and
LVS. The release outline's test top was not run again in this run.
