.. ----------------------------------------------------------------------
.. run22_release_1_1_1.rst : release 1.1.1, both outlines from a clean checkout
.. ----------------------------------------------------------------------

==============================
Run 22: release 1.1.1
==============================

Release 1.1.1 was built from a clean clone of commit ``04b108c`` with an
empty build folder, on 8 threads. The release outline ran ``make signoff``
and ``make release``, while the compact outline's stages and views were
built beside it (``make OUTLINE=compact finish handoff``). The compact
outline then ran ``make OUTLINE=compact signoff`` and ``make
OUTLINE=compact release``, one whole run at a time, and ``make chip-top``
and ``make handoff-sums`` followed for both. ``tb/pending`` held no row.

1 Layouts
=========

Both outlines rebuilt byte for byte against the development build of run
21: the final DEF and the merged GDS of each are equal, and the finished
database before the supply stage equals the final DEF of release 1.1 (run
20). The build products were summed by ``make handoff-sums``.

::

  release  kanpur_sst.gds       116422582  22a7e71b05146c4cd1596fbee670911e4dc15ef30d5c4c414b3833b2142ccca3
  release  kanpur_sst.v          13734193  ef20b783a6ff7194cd352eac360b7f52d6a5eb434715a20183935ce9dce5482b
  release  kanpur_sst_ss.spef   130583190  ec51c29b78e7858b585ebe6a1bc797623b13fd901270e2cf4739179280068c7e
  compact  kanpur_sst.gds       107642366  a58325965185b0c1696cebdbca091d863da87d4b1d65d50ec02498280239a740
  compact  kanpur_sst.v          12931139  8e890e9ec149b6f3e72ec5397faeba5f6d4978a75b479e8d7d55c4de4f7965e4
  compact  kanpur_sst_ss.spef   124082995  0738c175e98f06e53ee759fb6b185f1a33964d5436325172c347c1303424edad

The TT and FF SPEF files of each outline equal its SS file. The GDS files
differ from release 1.1 in the supply metal above M8, and the SPEF files in
the capacitance of the nets under it (run 21, section 4). The netlists are
those of release 1.1.

2 Release outline
=================

``make signoff`` rebuilt every stage, built the hand-off views and ran the
whole sign-off command and every own check in 42.3 minutes. The command
ended as follows.

::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  rebuilt      14 of 14 items passed, 5 s
  PASS  slack        54 of 54 items passed, 241 s
  PASS  frozen       22 of 22 items passed, 279 s
  PASS  gatesim      24 of 24 items passed, 549 s
  PASS  drc          3 of 3 items passed, 866 s
  PASS  ir           3 of 3 items passed, 904 s
  PASS  clocks       21 of 21 items passed, 1060 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst: 30 passed; not applicable: lock, antenna, levels, faults

The clone had no ``../shared`` beside it during this run, so the ``lock``
check found nothing to compare. It passed in the release run below and in
``signoff lock`` on the working copy. Every own check passed, among them
the supply width check (0 of 37 merged M8 shapes and 0 of 74 M9 shapes
wider than 2.000 um), the drops of 1.692%, 1.512% and 0.605% and the core
insertion of 342.0 ps. ``make release`` then ended as follows in
18.6 minutes, with every planted fault caught.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed, 9 s
  PASS  slack        54 of 54 items passed, 301 s
  PASS  frozen       22 of 22 items passed, 333 s
  PASS  lvs          7 of 7 items passed, 441 s
  PASS  ir           3 of 3 items passed, 734 s
  PASS  drc          3 of 3 items passed, 745 s
  PASS  clocks       21 of 21 items passed, 919 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       10 of 10 items passed, 187 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst: 32 passed; not applicable: antenna, levels

3 Compact outline
=================

``make OUTLINE=compact signoff`` found the stages and views built and ran
the whole sign-off command and every own check in 22.3 minutes.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed, 4 s
  PASS  slack        54 of 54 items passed, 225 s
  PASS  frozen       22 of 22 items passed, 264 s
  PASS  gatesim      24 of 24 items passed, 489 s
  PASS  drc          3 of 3 items passed, 677 s
  PASS  ir           3 of 3 items passed, 841 s
  PASS  clocks       21 of 21 items passed, 978 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst-compact: 31 passed; not applicable: antenna, levels, faults

Every own check passed, among them the supply width check (0 of 34 M8
shapes and 0 of 69 M9 shapes wider than 2.000 um), the drops of 1.415%,
1.420% and 0.605% and the core insertion of 338.6 ps. ``make
OUTLINE=compact release`` ended as follows in 17.9
minutes.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed, 5 s
  PASS  slack        54 of 54 items passed, 231 s
  PASS  frozen       22 of 22 items passed, 262 s
  PASS  lvs          7 of 7 items passed, 348 s
  PASS  drc          3 of 3 items passed, 615 s
  PASS  ir           3 of 3 items passed, 744 s
  PASS  clocks       21 of 21 items passed, 872 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       10 of 10 items passed, 187 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst-compact: 32 passed; not applicable: antenna, levels

4 Eight-copy test tops
======================

``make chip-top`` and ``make OUTLINE=compact chip-top`` rebuilt the test
tops on the views of this run. Each routed every signal net (5,608 of
5,608) with no open and no router violation, reached every M9 shape of the
copies from the Pad layer, found every PLL ground strap reached and
``VDD_PLL`` on its own two bumps in 8 of 8 copies, and met and agreed in
every neighbour check. The least hold slacks are 6.0 ps (release views) and
29.4 ps (compact views), in shift at FF into the rasterizer.

5 Not covered
=============

The DRC check ran 96 of 480 windows of the release outline and 80 of 396 of
the compact one, the tool's sampling. The stated 2.000 um width of M8 and
M9 rests on the project's width check and on the layer-only deck run of run
21. Every figure rests on the abstract SRAM models and the project's own
PLL views, so each is an estimate.
