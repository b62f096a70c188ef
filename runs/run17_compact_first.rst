.. ----------------------------------------------------------------------
.. run17_compact_first.rst : first build of the compact outline
.. ----------------------------------------------------------------------

==========================================
Run 17: first build of the compact outline
==========================================

Run 17 built the compact outline (``make OUTLINE=compact signoff``) from the
netlist of the frozen RTL, on 8 threads, with the scripts of release 1.0.1
and the outline derived at 62% starting utilization and 1.2:1. The
synthesized netlist was byte for byte that of run 10. The floorplan gave a
die of 215.568 x 179.820 um (38,763.4 um2) and a core utilization of 61.9%,
and every floorplan and scan item passed on the placed layout.

1 Placement
===========

The placed layout reached 63.7% of the core (cells, taps, macros and the PLL
with its halo). Its setup slack at SS, with ideal clocks and before any
timing repair, is compared below with run 10 at the same stage.

=====================================  ===============  ===============
Figure                                 Run 10           Run 17
=====================================  ===============  ===============
worst setup slack                      -29.1 ps         -80.0 ps
total negative slack                   -66.1 ps         -803.8 ps
failing endpoints                      7                35
placed cell area                       23,833 um2       23,777 um2
=====================================  ===============  ===============

The worst paths of run 10 at this stage were the output valid of lane 0
and a carry writer probe. Those of run 17 run from the set register of the
lookup (``set2_q``) through the set select of the read data to the way 3
compare registers (``whole3_q``, ``exact3_q``), which read as follows.

::

  u_seam_unit.u_lookup_unit.whole3_q[8]$_DFF_P_/D   -80.03 (VIOLATED)
  u_seam_unit.u_lookup_unit.exact3_q[8]$_DFF_P_/D   -76.65 (VIOLATED)
  u_seam_unit.u_lookup_unit.whole3_q[5]$_DFF_P_/D   -76.26 (VIOLATED)

The path got worse because the select net fans out to 512 read-data
multiplexers between the carry table columns. In run 10 the placement left
it a chain of strong inverters. In the denser compact core it reached its
loads through one ``BUFx3`` with 14 loads and a ``BUFx2`` with 14 more
(slews of 139 and 147 ps), which added about 200 ps. The paths of both runs
are repaired only after the clock tree, and the clock tree stage of run 17
ended at +15.4 ps setup and +6.2 ps hold, against +25.4 and +6.3 in run 10.

2 Route
=======

Global routing ended without overflow, and the detailed route without a
router marker. After the ECO stage the flow read +20.0 ps setup and +8.6 ps
hold, and core clock insertion from 287.3 to 348.7 ps.

3 Sign-off
==========

The whole sign-off run ended as follows.

::

  FAIL  drc          3 of 4 items passed, 798 s
          fail rule/M9.W.5: 1 of 'Max. width of M9 : 2000nm' at (21.09, 32.63) in kanpur_sst; stock blocks have none
  FAIL  ir           1 of 3 items passed, 893 s
          fail drop/VDD: 3.6557 % (at most 2), 23 mV at u_lane_input0.u_buffer_high.u_macro (16.06, 162.048)
          fail drop/VSS: 2.8938 % (at most 2), 18.2 mV at u_lane_input0.u_buffer_high.u_macro (16.06, 161.664)
  PASS  clocks       21 of 21 items passed, 1205 s
  SIGNOFF FAIL kanpur_sst-compact (not signed off): 26 passed; failed: ir, drc, rebuilt, record

The rebuilt check failed because no compact view was committed yet, and the
record check because ``runs/signoff.csv`` held no compact row. Slack passed
in every mode and corner, and every own check passed except the IR check,
which gave the same drops. The clock-tree check read the core insertion as
follows.

::

  PASS func/slow core insertion: 348.2 ps (limit 350) from u_pll/clk_out to u_seam_unit.u_carry_table.u_set1_way1_high.u_macro/clk over 15959 sinks, 20 on macros
  PASS func/slow core skew: 59.4 ps (limit 80)

4 Diagnosis and fixes
=====================

The outline was reviewed with these results (design review, section 5),
and three causes were found.

* The IR drop. At 215.568 um a fifth pad column misses the die by about
  1 um on each net. ``scripts/bump_sites.py`` then took the phase farthest
  from the PLL pads, which left the elastic buffers at the west edge 36 um
  from their nearest VDD and VSS pads. A run of the ``ir`` check alone on
  the same layout, with pads allowed to reach half their width past the die
  edge (18 VDD and 15 VSS pads), dropped 1.51% on VDD and 1.27% on VSS.
* The DRC marker. The PLL ground strap on M9 is 16 um wide, and the deck's
  width rule marks any M9 wider than 4 um. The marker lies where that strap
  rises out of the PLL halo to the core strap.
* The clock insertion. The clock pin of ``u_set1_way1_high`` was hung on the
  best of its nearest leaves, all of which left it 44 to 56 ps after its
  target of 289.7 ps, because the extra buffer and the macro pin cost more
  than those leaves led the target. The latest core register arrived at
  337.3 ps.

A trial that moved the tree root from west of carry table column 0 to the
channel east of it gave 337.4 ps at the clock tree stage against 335.6 ps,
so the root stayed where it was.

5 Release outline
=================

The release outline has the same 16 um PLL ground strap. Its whole sign-off
runs never drew the deck windows over it, and a run of the ``drc`` check
alone with ``--seed 2`` did not either. A clip of the release GDS over
(5, 0) to (40, 40) um, run through the same deck, gave the marker below.

::

  M9.W.5  polygon: (15.088,9.764;15.088,33.888;27.088,33.888;27.088,9.764)

The release layout must rebuild byte for byte, so it keeps the strap, and
the marker is listed as a weakness of the release outline. Every figure
here rests on the abstract SRAM models and the project's own PLL views, so
each is an estimate.
