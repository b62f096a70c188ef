.. ----------------------------------------------------------------------
.. run24_release_1_2.rst : release 1.2, both outlines from a clean checkout
.. ----------------------------------------------------------------------

=======================
Run 24: release 1.2
=======================

Release 1.2 was built from a clean clone of commit ``5a695ea`` with an
empty build folder, on 8 threads. ``make finish`` and ``make
OUTLINE=compact finish`` ran side by side, each rebuilding the release
1.1.1 database from the frozen sources and patching it. The release
outline then ran ``make signoff SIGNOFF_FLAGS=--record`` while the compact
outline's views were built beside it, and the compact outline ran ``make
OUTLINE=compact signoff SIGNOFF_FLAGS=--record``. ``make release`` and
``make OUTLINE=compact release`` followed, one at a time, with ``make
chip-top`` for each outline beside them, then ``make handoff-sums`` and
``make images``. ``tb/pending`` held no row, and the locked files were
beside the clone, so ``lock`` was judged.

The release outline's scan shift check failed in its whole run, because
the netlist that the check writes from the patched database held the
fillers and decaps, which the cell models lack. Commit ``2f8a888`` leaves
them out. The clone was moved to that commit, which changes only the
check's script, and ``make scan-shift-check`` rebuilt only the check's
netlist and passed. The compact outline's whole run already used it.

The first release run of the release outline then failed on one planted
fault: the damaged floorplan made the floorplan check fail, but the fault's
command looked for the check's log in the base's build folder, while make
writes it in the patched block's. Commit ``e1c09b8`` corrects the path in
both outlines' configurations, the clone was moved to it, and both release
runs ran from there. The first run's other 31 checks and ten faults passed.

1 Layouts
=========

The release 1.1.1 databases of both outlines rebuilt byte for byte (GDS
``22a7e71b...`` and ``a5832596...``, as in run 22), and the patched final
DEF and synthesis of each equal those of the development build of run 23,
so the views committed from that build are this run's. The build products
were summed by ``make handoff-sums``.

::

  release  kanpur_sst.gds       116574628  916ffad9a590a937dcab8dab554619043bee9c0d6529f71601506d8f0207c83c
  release  kanpur_sst.v          13748392  93a44fe8ec0a8700f4998ea8d02ca402264abb871d0db7e0081f84019cec3b5e
  release  kanpur_sst_ss.spef   130831879  fa93099789da72386f2db212c326af1b22e6d0145dca2f2fcb069e58d4ce1d8c
  compact  kanpur_sst.gds       107802292  11fedb59e5ff02bc63d9bccf08e09637c8abe94dad42648bfaa31137148e2c0e
  compact  kanpur_sst.v          12945495  2341a484c9f44378eff477a5c0347c0bf681234f8a4b01a3e168ea5b09db285f
  compact  kanpur_sst_ss.spef   124334148  b3de200584c38680a20a3f88bcacdf3a1910011fa65b2e32c6acc625c78c4ecf

The TT and FF SPEF files of each outline equal its SS file. The netlists
grew by the 123 cells of the patch, and the GDS and SPEF files by the new
cells and the rerouted nets.

2 Release outline
=================

``make signoff`` built the patched views and ran the whole sign-off command
and every own check in 35 minutes. The command ended as follows.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed, 6 s
  PASS  bench        16 of 16 items passed, 182 s
  PASS  frozen       10 of 10 items passed, 414 s
  PASS  slack        54 of 54 items passed, 417 s
  PASS  equiv        6 of 6 items passed, 429 s
  PASS  crossings    13 of 13 items passed, 443 s
  PASS  rtl          6 of 6 items passed, 491 s
  PASS  gatesim      24 of 24 items passed, 582 s
  PASS  mutants      2 of 2 items passed, 1055 s
  PASS  drc          3 of 3 items passed, 1127 s
  PASS  ir           3 of 3 items passed, 1193 s
  PASS  clocks       21 of 21 items passed, 1368 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kanpur_sst-readback: 30 passed; not applicable: antenna, levels, faults, record

Every other own check passed in that run, among them the supply width
check (0 of 37 merged M8 shapes and 0 of 74 M9 shapes wider than
2.000 um), the drops of 1.692%, 1.512% and 0.605% and the four-state
reset check of the patched RTL. ``make release`` then ended as follows.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed, 8 s
  PASS  slack        54 of 54 items passed, 426 s
  PASS  frozen       10 of 10 items passed, 459 s
  PASS  equiv        6 of 6 items passed, 566 s
  PASS  lvs          7 of 7 items passed, 607 s
  PASS  drc          3 of 3 items passed, 1198 s
  PASS  ir           3 of 3 items passed, 1250 s
  PASS  clocks       21 of 21 items passed, 1457 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       11 of 11 items passed, 311 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst-readback: 32 passed; not applicable: antenna, levels

It took 29 minutes, beside the compact outline's test top. Among the
eleven faults, ``bench_readback_on_frozen_rtl`` failed the bench on the
frozen RTL with the line of run 23, and the floorplan fault printed its
``FAIL macro.buffer_above_pll``.

3 Compact outline
=================

``make OUTLINE=compact signoff`` ran in 35 minutes and ended in SIGNOFF
PASS with 30 checks passed (``frozen`` 10 of 10, ``equiv`` 6 of 6,
``crossings`` 13 of 13, ``gatesim`` 24 of 24, 19 figures recorded), and
every own check passed, the scan shift check among them (32 chains, up to
518 flip-flops). ``make OUTLINE=compact release`` then ended as follows.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed, 10 s
  PASS  slack        54 of 54 items passed, 358 s
  PASS  frozen       10 of 10 items passed, 362 s
  PASS  equiv        6 of 6 items passed, 423 s
  PASS  lvs          7 of 7 items passed, 516 s
  PASS  drc          3 of 3 items passed, 1020 s
  PASS  ir           3 of 3 items passed, 1045 s
  PASS  clocks       21 of 21 items passed, 1474 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       11 of 11 items passed, 279 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst-compact-readback: 32 passed; not applicable: antenna, levels

It took 29 minutes. ``make handoff-sums`` and ``make images`` followed for
both outlines, and the pictures of this run stand in ``runs/`` under the
names ``kanpur_sst-readback_*`` and ``kanpur_sst-compact-readback_*``.

4 Patch against release 1.1.1
=============================

The table compares the patched layouts with release 1.1.1 (run 22). Timing
is in ps, the hold at FF.

========================================  ===================  ===================
Figure                                    Release, 22 to 24    Compact, 22 to 24
========================================  ===================  ===================
cells added, removed, resized, moved      123, 0, 0, 0         123, 0, 0, 0
nets rerouted (``frozen``)                182                  192
setup slack, func SS                      +28.3 to +28.3       +39.5 to +39.5
setup slack, bypass SS                    +764.1 to +765.1     +768.1 to +770.1
setup slack, shift SS                     +3,483.4 to +3,483.4 +3,485.5 to +3,484.5
hold slack, FF                            +2.1 to +2.1         +6.9 to +6.9
core insertion, func SS                   342.0 to 342.1       338.6 to 338.5
control insertion, func SS                297.5 to 300.6       313.2 to 319.2
control insertion, func FF                185.9 to 188.1       196.0 to 200.6
control skew, func SS                     6.9 (not in run 22)  8.9 (not in run 22)
drop VDD / VSS / VDD_PLL                  unchanged            unchanged
power on the workload at SS               141.7 to 141.7 mW    141.0 to 141.0 mW
cells after synthesis                     51,124 to 51,514     51,124 to 51,514
longest scan chain                        501 to 518           501 to 518
========================================  ===================  ===================

The control insertion rose because the 45 new flip-flops hang on six or
seven of the control tree's leaf nets, eight at most on each. It and the
control skew stay far inside their limits. The
bypass setup slack moved with the extraction of the rerouted nets. The
synthesis of the patched RTL has 390 more cells than the base's, because
synthesis maps the whole design again, while the layout gained 123.

5 Eight-copy test tops
======================

``make chip-top`` and ``make OUTLINE=compact chip-top`` rebuilt the test
tops on the views of this run. Each routed every signal net (5,608 of
5,608) with no open and no router violation, found every supply net
joined and ``VDD_PLL`` on its own bumps, and met and agreed in every
neighbour check. The least hold slacks are 6.0 ps (release views) and
29.4 ps (compact views), in shift at FF into the rasterizer, as in run 22.

6 Not covered
=============

The DRC check ran 96 of 480 windows of the release outline and 80 of 396 of
the compact one, the tool's sampling. CI cannot build the patch, which
needs the routed base, so it checks the patched sources, their testbench
and mutants and the base's flow through placement. Every figure rests on
the abstract SRAM models and the project's own PLL views, so each is an
estimate.
