.. ----------------------------------------------------------------------
.. run14_release.rst : release 1.0 of the block
.. ----------------------------------------------------------------------

==========================
Run 14: release 1.0
==========================

Release 1.0 was made from the clean clone of run 10, whose layout was built
from commit ``d4e3673``. On that layout ``make handoff`` wrote the views,
``make chip-top`` passed the eight-copy test top (runs 11 and 12, rebuilt
from run 10), and ``signoff run signoff/kanpur_sst.toml --release`` ran every
check, the release bars and the eight planted faults of the own checks in
17.5 minutes. ``signoff/pending`` held no row.

1 First attempt
===============

The first release run, at commit ``199969f``, failed one item of the faults
check. The clean copy of the clock-tree fault found no sign-off extraction,
since the copy of the project did not carry it, and the clock-tree script
fell back to estimated wires, which read 93.0 ps of skew at FF.

::

  ERROR faults       7 of 8 items passed, 59 s
          error clock_tree_weak_buffers: the command fails without the fault
  SIGNOFF FAIL kanpur_sst (not signed off): 29 passed; failed: faults

The fault now reads the hand-off copy of the extraction under the block's
build folder, and the clock-tree script stops when named parasitics are
missing rather than estimating the wires (seen to fail on a missing file).

2 Release run
=============

The second release run, at commit ``2e91463`` on the same layout, ended as
follows.

::

  PASS  slack        54 of 54 items passed, 239 s
  PASS  lvs          7 of 7 items passed, 275 s
  PASS  drc          3 of 3 items passed, 590 s
  PASS  ir           3 of 3 items passed, 633 s
  PASS  clocks       21 of 21 items passed, 895 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       8 of 8 items passed, 147 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run's figures with ``runs/signoff.csv``
written by run 10 and found all 21 within 2%. Each of the eight faults of
run 13 failed its own check on the run 10 layout and passed without the
fault. Antenna rules are not judged, since the kit has none, and no view is
listed for the rebuilt check. Every figure rests on the abstract SRAM models
and the project's own PLL views, so each is an estimate.
