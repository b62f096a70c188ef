.. ----------------------------------------------------------------------
.. run16_release_1_0_1.rst : release 1.0.1 from a clean checkout
.. ----------------------------------------------------------------------

==================================
Run 16: release 1.0.1
==================================

Release 1.0.1 was built from a clean clone of commit ``0fa697f`` with an
empty build folder, at 8 threads. ``make signoff`` rebuilt every stage to
GDS, built the hand-off views, ran the whole sign-off command and every own
check in 41 minutes. ``make handoff`` then found nothing to build, and
``make release`` (``signoff run signoff/kanpur_sst.toml --release`` into
``build/signoff_release``) ran every check with the release bars, the nine
planted faults and the committed views in 20 minutes.
``signoff/pending`` held no row.

1 First attempt
===============

The first attempt, on a clean clone of commit ``8f6b5d6``, passed ``make
signoff`` and then ran the release into the default folder of the sign-off
run. That run empties the folder first, so the clean copy of the IR fault
found no report of the whole sign-off run to judge, and the faults check
failed.

::

  ERROR faults       8 of 9 items passed, 188 s
          error ir_pll_drop_raised: the command fails without the fault: make: *** [scripts/checks_target.mk:64: ir_check] Error 1
  SIGNOFF FAIL kanpur_sst (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Release 1.0 had run into a folder of its own and never met this. The release
now runs with ``make release``, which writes ``build/signoff_release``, and
the IR fault names the report that it needs. Every other check of the
attempt passed, the rebuilt check with 14 of 14 views and the record check
with 21 of 21 figures, and the bench fault failed the testbench as planned.

2 Layout
========

The RTL, constraints and scripts of the layout stages are those of run 10,
apart from the date that the ECO stage gives its copied database, and the
rebuild gave the same layout. The synthesized netlist, the final DEF and the
final netlist are byte for byte those of the rebuild of run 15, which were
byte for byte those of run 10. The merged GDS now carries no time stamps, so
it differs from run 10's in its header alone.

3 Whole sign-off run and own checks
===================================

The hand-off views were written from a run of the ``parasitics`` check alone,
and the whole sign-off run then compared the 14 committed views with them.

::

  PASS  rebuilt      14 of 14 items passed, 5 s
  PASS  bench        16 of 16 items passed, 141 s
  PASS  slack        54 of 54 items passed, 294 s
  PASS  gatesim      24 of 24 items passed, 518 s
  PASS  power        4 of 4 items passed, 623 s
  PASS  mutants      2 of 2 items passed, 716 s
  PASS  ir           3 of 3 items passed, 782 s
  PASS  clocks       21 of 21 items passed, 1027 s
  N/A   faults       9 faults are planted only at a release; no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed with the figures of run 10, and the IR check with
those of run 15.

::

  PASS func/slow core insertion: 342.2 ps (limit 350) from u_pll/clk_out ... over 15959 sinks, 20 on macros
  PASS func/slow core skew: 61.4 ps (limit 80)
  PASS func/slow control insertion: 297.5 ps (limit 420)
  PASS slvt_share: 10.87% SLVT (7187 of 66116, limit 25%)
  PASS utilization: 54.64% (target 53% +/- 2 points, 0 unplaced)
  PASS ir_drop VDD_PLL: 0.605% (limit 2%), 3.81 mV at u_pll
  PASS shapes.no_contact: 0 shapes of other nets touch VDD_PLL (5 near it)
  PASS: control outputs known after reset in mode func bypass shift
  PASS: 32 chains, 128 bits checked on each

4 Release run
=============

The release run on the same build ended as follows. Each planted fault
failed its own check, or the testbench, and passed without the fault.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed, 10 s
  PASS  bench        16 of 16 items passed, 151 s
  PASS  slack        54 of 54 items passed, 284 s
  PASS  lvs          7 of 7 items passed, 356 s
  PASS  gatesim      24 of 24 items passed, 436 s
  PASS  power        4 of 4 items passed, 683 s
  PASS  mutants      2 of 2 items passed, 700 s
  PASS  drc          3 of 3 items passed, 738 s
  PASS  ir           3 of 3 items passed, 810 s
  PASS  clocks       21 of 21 items passed, 998 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       9 of 9 items passed, 172 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst: 31 passed; not applicable: frozen, antenna, levels

The fault of the carry record check, the IR fault and the mutants check read
as follows.

::

  pass bench_record_y_bottom: caught by bench:run/test=workload: BENCH FAIL, after: 294000 ERROR
       carry record at set 1 way 0 row 20: y_bottom is 'h446, expected 'h447
  pass ir_pll_drop_raised: the command exited with 2 and printed 'FAIL ir_drop VDD_PLL'
  all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
  control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The record check found every one of its 21 figures within 2% of
``runs/signoff.csv``, with power at 141.72 mW as recorded by run 15 and the
other figures as recorded by run 10.

5 Build products
================

The views that stay build products were written by ``make handoff`` and
summed by ``make handoff-sums``. The three SPEF files are equal, since the
kit has one set of extraction rules.

::

  kanpur_sst.gds           116518802  037c39282f87beffc2238d02ebc5e823d7d2dfa6113af0ee90d5964e5ef464a9
  kanpur_sst.v              13734193  ef20b783a6ff7194cd352eac360b7f52d6a5eb434715a20183935ce9dce5482b
  kanpur_sst_ss.spef       130580631  b5f52cd577c651e8996eb0cc15622aff5331ba84b2a8d91ce6522e5d533bae98
  kanpur_sst_tt.spef       130580631  b5f52cd577c651e8996eb0cc15622aff5331ba84b2a8d91ce6522e5d533bae98
  kanpur_sst_ff.spef       130580631  b5f52cd577c651e8996eb0cc15622aff5331ba84b2a8d91ce6522e5d533bae98

The same sums came from the development build of the same layout, whose
views were timed on another extraction run.

6 Before and after
==================

The figures of release 1.0 and release 1.0.1 are compared below.

==================================  ==================  ==================
Figure                              Release 1.0 (14)    Release 1.0.1 (16)
==================================  ==================  ==================
checks passed, release run          30                  31
faults planted and caught           8 of 8              9 of 9
committed views judged (rebuilt)    none                14 of 14
drawn mutants caught                29 of 30            30 of 30
setup slack, func, SS               +28.4 ps            +28.4 ps
hold slack, FF                      +2.1 ps             +2.1 ps
power, workload at SS               145.7 mW            141.7 mW
static drop, VDD_PLL                1.21%               0.61%
==================================  ==================  ==================

The eight-copy test top (``make chip-top``) was not run again. The abstract,
the func SS and shift FF models and the func SDC were compared with the views
of release 1.0 and differ only in their banners, and the other views were not
compared, so runs 11 and 12 stand for the views by that comparison alone. The DRC check again ran 96 of its 480 windows, as the
command samples them. Every figure rests on the abstract SRAM models and the
project's own PLL views, so each is an estimate.
