.. ----------------------------------------------------------------------
.. run20_release_1_1.rst : release 1.1, both outlines from a clean checkout
.. ----------------------------------------------------------------------

============================
Run 20: release 1.1
============================

Release 1.1 was built from two clean clones of commit ``0dd1d95``, each
with an empty build folder, on 8 threads: one for the release outline
(``make signoff``, ``make handoff``, ``make release``, ``make chip-top``)
and one for the compact outline (the same targets with
``OUTLINE=compact``). ``tb/pending`` held no row.

1 Layouts
=========

Both outlines rebuilt byte for byte. The synthesized netlist, the final DEF,
the final netlist and the merged GDS of the release outline equal those of
run 16, which equal run 10's, and those of the compact outline equal the
development build of run 18. The build products were summed by ``make
handoff-sums``.

::

  release  kanpur_sst.gds      116518802  037c39282f87beffc2238d02ebc5e823d7d2dfa6113af0ee90d5964e5ef464a9
  release  kanpur_sst.v         13734193  ef20b783a6ff7194cd352eac360b7f52d6a5eb434715a20183935ce9dce5482b
  release  kanpur_sst_ss.spef  130580631  b5f52cd577c651e8996eb0cc15622aff5331ba84b2a8d91ce6522e5d533bae98
  compact  kanpur_sst.gds      107649018  9f0af80499a122bd809bf6190e747a7c1e1e1109065efa19e4e74f92f9da28ac
  compact  kanpur_sst.v         12931139  8e890e9ec149b6f3e72ec5397faeba5f6d4978a75b479e8d7d55c4de4f7965e4
  compact  kanpur_sst_ss.spef  124084107  df261169b31858042a5e2cbbf6754a0f6a02b371f6771653fe1bba2f88378244

The TT and FF SPEF files of each outline equal its SS file.

2 Release outline
=================

``make signoff`` rebuilt every stage, built the hand-off views and ran the
whole sign-off command and every own check in 43.7 minutes. The command
ended as follows.

::

  PASS  rebuilt      14 of 14 items passed, 6 s
  PASS  slack        54 of 54 items passed, 313 s
  PASS  gatesim      24 of 24 items passed, 607 s
  PASS  mutants      2 of 2 items passed, 844 s
  PASS  drc          3 of 3 items passed, 874 s
  PASS  ir           3 of 3 items passed, 1029 s
  PASS  clocks       21 of 21 items passed, 1160 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed with the figures of runs 10 and 15, among them the
core insertion of 342.2 ps, the SLVT share of 10.87%, the utilization of
54.64% with a die of 45,223.7 um2, and drops of 1.163%, 1.239% and 0.605%.
``make handoff`` then found nothing to build, and ``make release`` ended
as follows in 20.1 minutes, with every planted fault caught.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed, 9 s
  PASS  slack        54 of 54 items passed, 264 s
  PASS  lvs          7 of 7 items passed, 339 s
  PASS  drc          3 of 3 items passed, 700 s
  PASS  ir           3 of 3 items passed, 715 s
  PASS  clocks       21 of 21 items passed, 1031 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       9 of 9 items passed, 165 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst: 31 passed; not applicable: frozen, antenna, levels

``make chip-top`` rebuilt the eight-copy test top on these views with the
new PLL ground rule. Every layout check passed, the PLL ground and the
``VDD_PLL`` isolation in 8 of 8 copies, and every neighbour check met and
agreed, with the least slack of run 12 (hold +6.0 ps in shift at FF).

3 Compact outline
=================

The first ``make OUTLINE=compact signoff`` rebuilt every stage and the
views and passed every own check but the IR check, but its whole sign-off
run was killed by the system after about 4 minutes. It had run beside the whole
run of the release outline, and the two together took more memory than the
machine has. With no report of that run, the IR check failed, and the
release run that followed failed its IR fault, which needs that report.

::

  /bin/bash: line 4: 29772 Killed                  signoff run signoff/kanpur_sst.toml -D outline=compact
  FAIL ir_check: build/signoff/kanpur_sst-compact/report.json does not exist
  ERROR faults       8 of 9 items passed, 151 s
          error ir_pll_drop_raised: the command fails without the fault

Every other check of that release run passed. Both were run again in the
same clone, after the release outline had finished, one whole run at a
time. The second ``make OUTLINE=compact signoff`` found every stage built
and ended as follows.

::

  PASS  rebuilt      14 of 14 items passed, 5 s
  PASS  slack        54 of 54 items passed, 275 s
  PASS  gatesim      24 of 24 items passed, 615 s
  PASS  mutants      2 of 2 items passed, 619 s
  PASS  drc          3 of 3 items passed, 644 s
  PASS  ir           3 of 3 items passed, 704 s
  PASS  clocks       21 of 21 items passed, 1076 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst-compact: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed with the figures of run 18, in 25.1 minutes for the
whole target. ``make OUTLINE=compact release`` then ended as follows in 19.8 minutes.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed, 5 s
  PASS  slack        54 of 54 items passed, 268 s
  PASS  lvs          7 of 7 items passed, 338 s
  PASS  ir           3 of 3 items passed, 707 s
  PASS  drc          3 of 3 items passed, 710 s
  PASS  clocks       21 of 21 items passed, 1029 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       9 of 9 items passed, 150 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kanpur_sst-compact: 31 passed; not applicable: frozen, antenna, levels

Each of the nine faults failed its check on the compact build and passed
without the fault. The utilization fault widened the compact die and the
utilization check printed ``FAIL aspect``, so that check was seen to fail
on a bad compact outline.

``make OUTLINE=compact chip-top`` gave the results of run 19 again.

4 Not covered
=============

The DRC check ran 96 of 480 windows of the release outline and 80 of 396
of the compact outline. The M9 width marker of the release outline's PLL
ground (run 17) stays outside the windows drawn. Every figure rests on the
abstract SRAM models and the project's own PLL views, so each is an
estimate.
