.. ----------------------------------------------------------------------
.. runs.rst : table of the layout runs
.. ----------------------------------------------------------------------

===========
Run record
===========

The table lists every run that decided something. Runs 17 to 19 are of the
compact outline, run 20 rebuilt both outlines, run 21 redrew their M9 supply
straps, run 22 rebuilt both for release 1.1.1, run 23 brought up the
PLL_CONFIG readback patch, run 24 rebuilt and patched both for release
1.2, run 25 tried the bump model with every pad inside the die, run 26
rebuilt and patched both for release 1.2.1, run 27 timed release 1.2.1 at
1.28 GHz, run 28 tried the layouts of the 1.28 GHz grade, run 29
signed off the grade for release 1.3, run 30 read release 1.2.1's carry
table as the plan of the 256x128 derivative, run 31 tried the
derivative's column plans, run 32 signed off the derivative for
release 1.4, run 33 brought up the power-up and scan mend of the four
layouts, and run 34 signed them off for release 1.4.1. The overflow of a
mend row is the incremental global route's count of overflowing edges
over the whole block after the mend. The stage column gives the last stage reached, or the verdict of a
whole sign-off run. Timing is at SS (0.63 V, 100 C) with 5% OCV and 26 ps
setup uncertainty; hold is at FF. Figures before routing use ideal clocks
and placement parasitics, and every figure rests on the abstract SRAM models
and the project's own PLL views, so each one is an estimate.

====  ==========================  ===========  ========  =========  ========  ========  =====  =========  ==============
Run   Change                      Stage        WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area um2   Record
====  ==========================  ===========  ========  =========  ========  ========  =====  =========  ==============
01    first synthesis, full RTL   placement    -227.4    -9,251     n/a       n/a       n/a    23,700     `01`_
02    registered queue head       placement    -198.5    -6,718     n/a       n/a       n/a    23,767     `02`_
03    reset out of head select    placement    -25.2     -118.7     n/a       n/a       n/a    23,767     `02`_
04    mode constraints            placement    -30.8     -61.3      n/a       n/a       n/a    23,820     `04`_
05    first route to GDS          routed       +24.4     0          +2.6      0         32     24,307     `05`_
06    new grid, whole sign-off    failed         +38.1     0          -117.4    0         174    24,428     `06`_
07    flow fixes, whole sign-off  failed         +41.5     0          +7.6      0         0      25,143     `07`_
08    port buffers, tree roots    passed       +20.6     0          +9.7      0         0      25,199     `08`_
09    divider on trunk, tree      routed       +15.6     0          +2.1      0         0      24,763     `09`_
      chains (trial k12)
10    clean rebuild of 09         passed       +28.4     0          +2.1      0         0      24,763     `10`_
11    hand-off models, 8 copies   test top     n/a       n/a        n/a       n/a       n/a    n/a        `11`_
12    abstract at 8-copy top      routed top   n/a       n/a        n/a       0         0      n/a        `12`_
13    own checks on bad inputs    8 of 8 fail  n/a       n/a        n/a       n/a       n/a    n/a        `13`_
14    release 1.0 on run 10       passed       +28.4     0          +2.1      0         0      24,763     `14`_
15    power and drop, PLL once    power, ir    n/a       n/a        n/a       n/a       n/a    n/a        `15`_
16    release 1.0.1, clean        passed       +28.4     0          +2.1      0         0      24,763     `16`_
17    compact outline, first      failed       +20.0     0          +8.6      0         1      24,587     `17`_
18    compact, PLL ground, bumps  passed       +39.6     0          +6.9      0         0      24,614     `18`_
19    compact views, 8-copy top   routed top   n/a       n/a        n/a       0         0      n/a        `19`_
20    release 1.1, release        passed       +28.4     0          +2.1      0         0      24,763     `20`_
20    release 1.1, compact        passed       +39.6     0          +6.9      0         0      24,614     `20`_
21    M9 straps 2 um, release     passed       +28.3     0          +2.1      0         0      24,763     `21`_
21    M9 straps 2 um, compact     passed       +39.5     0          +6.9      0         0      24,614     `21`_
22    release 1.1.1, release      passed       +28.3     0          +2.1      0         0      24,763     `22`_
22    release 1.1.1, compact      passed       +39.5     0          +6.9      0         0      24,614     `22`_
23    readback patch, compact     patch        +39.5     0          +6.9      0         0      24,634     `23`_
24    release 1.2, release        passed       +28.3     0          +2.1      0         0      24,783     `24`_
24    release 1.2, compact        passed       +39.5     0          +6.9      0         0      24,634     `24`_
25    bump model, origin trials   ir           n/a       n/a        n/a       n/a       n/a    n/a        `25`_
26    release 1.2.1, release      passed       +28.3     0          +2.1      0         0      24,783     `26`_
26    release 1.2.1, compact      passed       +39.5     0          +6.9      0         0      24,634     `26`_
27    release 1.2.1 at 1.28 GHz   timed        -58.4     -2,981     +2.1      n/a       n/a    24,783     `27`_
28    grade, new synthesis        routed       +19.4     0          +9.5      0         0      24,690     `28`_
28    grade, RTL trial            clock tree   +16.9     0          +6.5      n/a       n/a    24,686     `28`_
28    grade, release pins         ECO          +8.7      0          +10.9     0         0      24,993     `28`_
28    grade, gate copies split    clock tree   +18.0     0          +6.4      n/a       n/a    24,624     `28`_
29    release 1.3, grade          passed       +6.6      0          +10.4     0         0      24,892     `29`_
31    derivative, release plan    clock tree   +18.9     0          +5.7      n/a       n/a    24,511     `31`_
31    derivative, set 1 mirrored  routed       +32.4     0          +7.2      0         0      24,811     `31`_
31    derivative, inner columns   routed       +22.0     0          +7.8      0         0      24,745     `31`_
32    release 1.4, derivative     passed       +28.9     0          +8.0      0         0      24,745     `32`_
33    mend, release outline       mend         +15.1     0          +2.1      4,082     0      24,784     `33`_
33    mend, compact outline       mend         +34.6     0          +7.0      2,203     0      24,635     `33`_
33    mend, 1.28 GHz grade        mend         +0.6      0          +10.7     4,303     0      24,893     `33`_
33    mend, 256x128 derivative    mend         +21.8     0          +7.8      547       0      24,746     `33`_
34    release 1.4.1, release      passed       +28.3     0          +2.1      4,082     0      24,784     `34`_
34    release 1.4.1, compact      passed       +39.5     0          +6.9      2,203     0      24,635     `34`_
34    release 1.4.1, grade        passed       +6.6      0          +10.4     4,303     0      24,893     `34`_
34    release 1.4.1, derivative   passed       +28.9     0          +8.0      547       0      24,746     `34`_
====  ==========================  ===========  ========  =========  ========  ========  =====  =========  ==============

.. _01: run01_first_synthesis.rst
.. _02: run02_output_queue_head.rst
.. _04: run04_mode_constraints.rst
.. _05: run05_first_route.rst
.. _06: run06_first_signoff.rst
.. _07: run07_second_signoff.rst
.. _08: run08_signoff_pass.rst
.. _09: run09_tree_trials.rst
.. _10: run10_clean_signoff.rst
.. _11: run11_handoff_models.rst
.. _12: run12_eight_copy_top.rst
.. _13: run13_check_faults.rst
.. _14: run14_release.rst
.. _15: run15_pll_power_once.rst
.. _16: run16_release_1_0_1.rst
.. _17: run17_compact_first.rst
.. _18: run18_compact_signoff.rst
.. _19: run19_compact_handoff.rst
.. _20: run20_release_1_1.rst
.. _21: run21_supply_grid.rst
.. _22: run22_release_1_1_1.rst
.. _23: run23_readback_patch.rst
.. _24: run24_release_1_2.rst
.. _25: run25_bump_model.rst
.. _26: run26_release_1_2_1.rst
.. _27: run27_grade_miss.rst
.. _28: run28_grade_attempts.rst
.. _29: run29_release_1_3.rst
.. _30: run30_derivative_plan.rst
.. _31: run31_derivative_layout.rst
.. _32: run32_release_1_4.rst
.. _33: run33_powerup_mend.rst
.. _34: run34_release_1_4_1.rst
