.. ----------------------------------------------------------------------
.. run29_release_1_3.rst : release 1.3, the 1.28 GHz grade signed off
.. ----------------------------------------------------------------------

===================================================
Run 29: release 1.3, the 1.28 GHz grade signed off
===================================================

Release 1.3 was built from a clean clone of commit ``c8077b0`` with an
empty build folder, on 8 threads. ``make handoff-sums``, ``make
OUTLINE=compact handoff-sums`` and ``make GRADE=1280 handoff`` ran side by
side. ``make GRADE=1280 signoff SIGNOFF_FLAGS=--record`` followed, then
``make GRADE=1280 release``, ``make GRADE=1280 chip-top``, ``make
GRADE=1280 images timing-excerpts drop-images``, ``make GRADE=1280
handoff-sums`` and ``signoff lock``.
``tb/pending`` held no row, and the locked files were beside the clone,
so ``lock`` was judged.

1 Released outlines
===================

Both outlines rebuilt release 1.2.1's products byte for byte, as in run
26.

::

  release  kanpur_sst.gds       116574628  916ffad9a590a937dcab8dab554619043bee9c0d6529f71601506d8f0207c83c
  release  kanpur_sst.v          13748392  93a44fe8ec0a8700f4998ea8d02ca402264abb871d0db7e0081f84019cec3b5e
  release  kanpur_sst_ss.spef   130831879  fa93099789da72386f2db212c326af1b22e6d0145dca2f2fcb069e58d4ce1d8c
  compact  kanpur_sst.gds       107802292  11fedb59e5ff02bc63d9bccf08e09637c8abe94dad42648bfaa31137148e2c0e
  compact  kanpur_sst.v          12945495  2341a484c9f44378eff477a5c0347c0bf681234f8a4b01a3e168ea5b09db285f
  compact  kanpur_sst_ss.spef   124334148  b3de200584c38680a20a3f88bcacdf3a1910011fa65b2e32c6acc625c78c4ecf

Each ``handoff-sums`` printed the sums and then stopped, because the
report folder it writes into did not exist on a build of the products
alone. Commit ``6b5824e`` makes the folder, and the target then passed on
the same build.

2 Grade layout
==============

The grade's layout is attempt 3 of run 28, and the clean build gave the
GDS of the development build byte for byte (``5235ed44...``) and the 13
committed views unchanged. The flow's own figures of each stage are
listed below, on its own extraction.

=============  =========  =========  =========  ==========  ==========
Stage          Setup WNS  Hold WNS   Core       Core skew   Cell area
               (ps)       (ps)       insertion  (ps)        (um2)
                                     (ps)
=============  =========  =========  =========  ==========  ==========
clock tree     +18.0      +6.4       320.8      27.9        24,624
route          -2.3       -6.6       339.8      47.1        24,880
ECO            +0.7       +10.7      339.9      47.1        24,892
finish         +0.5       +10.7      339.9      47.1        24,892
=============  =========  =========  =========  ==========  ==========

The routed misses were three way-hash paths of the clip lanes (C4 to C5),
at most 2.3 ps, and hold paths at most 6.6 ps (54.9 ps in all), which the
scripted ECO stage repaired on the routed database. The abstract ``handoff/1280/kanpur_sst.lef`` equals
``handoff/kanpur_sst.lef`` byte for byte, so the difference in outline,
pins and M9 is empty.

3 Whole run
===========

The whole run ended in SIGNOFF PASS with 30 checks passed, and every own
check passed.

::

  PASS  slack        54 of 54 items passed
  PASS  frozen       5 of 5 items passed
  PASS  crossings    13 of 13 items passed
  PASS  ir           3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS kanpur_sst_1280: 30 passed; not applicable: antenna, levels, faults, record
  PASS func/slow core insertion: 338.6 ps (limit 350)
  PASS slvt_share: 12.71% SLVT (8581 of 67509, limit 25%)
  PASS utilization: 54.9% (cells 10387, macros 12359, PLL with halo 1575, core 44306 um2)
  PASS bump_sites: signoff/outline/release_grid.toml holds the feed points of build/kanpur_sst_1280/final.def
  PASS: 32 chains, 128 bits checked on each
  PASS: bench runs at +period_ns=6.944: rtl 12 of 12, netlist 12 of 12 passed

``frozen`` compared the grade with release 1.2.1's layout of the release
outline, built in the same run, and found 0 changes in ports, pins, pin
order, outline and M9. The bench passed at 6.25 ns on the RTL (12 runs),
on the synthesized and the final netlist (24 runs of ``gatesim``), and at
6.944 ns on the RTL and the final netlist. The mutants check caught 30 of
30 and 19 of 20 in control logic, with the survivor of release 1.2 (the
readback copy's reset branch, README). The figures of the grade are listed
below, at SS with 5% OCV and 26 ps setup uncertainty.

==================================  ===================  ==========================
Figure                              Grade                Limit
==================================  ===================  ==========================
setup slack, func / bypass / shift  +6.6 / +658.5 /      >= 0
                                    +3521.8 ps
hold slack, FF                      +10.4 ps             >= 0
core insertion, SS and FF           338.6 and 226.5 ps   <= 350 ps
control insertion, SS and FF        325.5 and 204.8 ps   <= 420 ps
core skew, SS and FF                45.2 and 30.4 ps     <= 80 ps
SLVT share                          12.7%                <= 25%
cells after synthesis               52,068               100,000
power on the workload               157.4 mW             none set
static drop, VDD / VSS / VDD_PLL    0.91 / 1.06 / 0.61%  <= 2%
==================================  ===================  ==========================

The worst setup path is a way hash of a clip lane, and the worst hold
path a scan input in the seam unit's L0 register.

::

  setup/func/SS  +6.6 ps  g_lane[1].u_clip_lane.u_bottom_right.crossing[16] to g_lane[1].u_clip_lane.out_figure[19]
  hold/func/FF  +10.4 ps  u_seam_unit.g_l0[0].figure_q[3] to u_seam_unit.g_l0[0].figure_q[1]/SI

The layout and its clock trees are shown below.

.. image:: kanpur_sst_1280_layout.png

.. image:: kanpur_sst_1280_clock_trees.png

4 Release run
=============

``make GRADE=1280 release`` ended in SIGNOFF PASS with 32 checks passed.
It caught 13 of 13 planted faults, the own checks' faults of release 1.2
on the grade's files and two new ones, found the 13 committed views in
``handoff/1280/`` equal to the build and every recorded figure within 2%
of ``runs/signoff.csv``. The whole run's ``--record`` left that file
unchanged.

::

  PASS  rebuilt      13 of 13 items passed
  PASS  faults       13 of 13 items passed, 224 s
  PASS  record       21 of 21 items passed
  SIGNOFF PASS kanpur_sst_1280: 32 passed; not applicable: antenna, levels

The two new faults are ``bump_pads_past_edge``, an array origin two straps
east that puts the last pad column 5.507 um past the die edge, and
``bench_period_register_cut``, a final netlist with the D pin of
``u_output_queue0.head_q[5]`` tied low, which fails every bench run at
6.944 ns. ``signoff lock`` passed.

The timing excerpts of the final layout (``make GRADE=1280
timing-excerpts``) are listed below, shortened.

::

  func/slow max path: 6.6 ps from g_lane[1].u_clip_lane.u_bottom_right.crossing[16] to g_lane[1].u_clip_lane.out_figure[19]
  func/slow max path: 9.1 ps from g_lane[0].u_clip_lane.u_top_right.crossing[10] to g_lane[0].u_clip_lane.out_figure[51]
  func/slow max ctrl_clk to core_clk: 265.8 ps from u_ctrl_regs.counter_clear[5] to u_event_counters.value[178]
  func/slow max PLL setting: 5638.7 ps from u_pll_control.pll_enable to u_pll/enable
  func/fast min path: 10.4 ps from u_seam_unit.g_l0[0].figure_q[3] to u_seam_unit.g_l0[0].figure_q[1]/SI
  func/fast min core_clk to ctrl_clk: 35.3 ps from u_clock_reset.ctrl_hold_q[0] to u_clock_reset.ctrl_rst_n_q
  func/fast min PLL setting: 218.2 ps from u_pll_control.pll_fb_div[4] to u_pll/fb_div[4]

5 Test top
==========

``make GRADE=1280 chip-top`` placed eight copies of the grade's views on
one bump array, as the release views in run 26, and passed every check.

::

  layout_top: chip array from (38.267, 31.1), copies 250.128 x 250.56 um apart, 0 pads across a copy edge,
              16 sites left to the PLL, 8 of 8 copies with all 38 model pads
  layout_top: PASS routed nets: 5608 of 5608 routed
  layout_top: PASS VDD_PLL isolation: 8 of 8 copies with VDD_PLL on their own two bumps alone
  PASS every neighbour check meets and agrees

The model top, timed with the 6,250 ps line reference, met every
neighbour check. Its least hold slack is 19.3 ps on ``axi_rdata[0]`` in
shift at FF, and its least setup slack in func at SS 352.8 ps at
``trap_in0_data[0]``.

.. image:: eight_copy_top_bump_array_1280.png

The static drop on VDD is shown below, on a scale from 0 to 12.6 mV
(2%), with the VDD pads drawn bold.

.. image:: kanpur_sst_1280_drop_vdd.png

Local CI (``.ci/run`` on a clean clone of ``6b5824e``, empty HOME,
``CI=true``) passed in 1,993 s beside the whole run and the release run
of this clone.

6 Not covered
=============

The grade's RTL is release 1.2's, built from the same frozen sources and
patches, so no equivalence proof between the two RTLs was run. The TT
corner is judged by the sign-off command alone. Every layout figure rests
on the abstract SRAM models and the project's own PLL views, so each is an
estimate.
