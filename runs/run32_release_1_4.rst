.. ----------------------------------------------------------------------
.. run32_release_1_4.rst : release 1.4, the 256x128 derivative signed off
.. ----------------------------------------------------------------------

===========================================================
Run 32: release 1.4, the 256x128 derivative signed off
===========================================================

Release 1.4 was built from a clean clone of commit ``14734fc`` with an
empty build folder, on 8 threads. ``make handoff-sums``, ``make
OUTLINE=compact handoff-sums`` and ``make DERIVATIVE=256x128 handoff`` ran
side by side. ``make DERIVATIVE=256x128 signoff SIGNOFF_FLAGS=--record``
followed, beside ``make GRADE=1280 handoff-sums`` and the release
outline's ``make handoff``, then ``make DERIVATIVE=256x128 release``,
``make DERIVATIVE=256x128 chip-top``, ``make DERIVATIVE=256x128 images
timing-excerpts drop-images``, ``make DERIVATIVE=256x128 handoff-sums``
and ``signoff lock``. ``tb/pending`` held no row, and the locked files
were beside the clone, so ``lock`` was judged.

The compact outline's first ``handoff-sums`` stopped in its clock tree
stage, because the machine ran out of memory with four flows and a
release run of the development build at once, and the kernel ended the
router. The target was started again in the same clone and finished from
that stage.

1 Earlier products
==================

Both outlines rebuilt release 1.2.1's products and the grade rebuilt
release 1.3's, byte for byte, as in run 29.

::

  release  kanpur_sst.gds       116574628  916ffad9a590a937dcab8dab554619043bee9c0d6529f71601506d8f0207c83c
  release  kanpur_sst.v          13748392  93a44fe8ec0a8700f4998ea8d02ca402264abb871d0db7e0081f84019cec3b5e
  release  kanpur_sst_ss.spef   130831879  fa93099789da72386f2db212c326af1b22e6d0145dca2f2fcb069e58d4ce1d8c
  compact  kanpur_sst.gds       107802292  11fedb59e5ff02bc63d9bccf08e09637c8abe94dad42648bfaa31137148e2c0e
  compact  kanpur_sst.v          12945495  2341a484c9f44378eff477a5c0347c0bf681234f8a4b01a3e168ea5b09db285f
  compact  kanpur_sst_ss.spef   124334148  b3de200584c38680a20a3f88bcacdf3a1910011fa65b2e32c6acc625c78c4ecf
  grade    kanpur_sst.gds       118257484  5235ed448700888c4e0243af966fbc92247402ceb4f11a4be371590a816e3e32
  grade    kanpur_sst.v          13926716  3772ad1e25615b4b8748867bd80f2ddb991cc1063859c54641b2609ed2d73cab
  grade    kanpur_sst_ss.spef   132899632  b67b1258a40fd6cf729835a4fb1c7b3cb448942bbcb2ea8138fbe0bba9642a2a

2 Derivative layout
===================

The derivative's layout is plan B of run 31, and the clean build gave the
GDS of the development build byte for byte (``dc4fcd59...``) and its 13
committed views unchanged. The flow's own figures of each stage are listed
below, on its own extraction. The eco stage found no violation and swapped
the mode select inverter only. The build products are listed below.

::

  kanpur_sst.gds           114061744  dc4fcd592b0234fe3963d77e31639d811009c4ebbfade8be4bad533c5f01831a
  kanpur_sst.v              13853300  2c9f13f00c133ae8a94a48bbca17fe86ea1f21f55dc381d7ced58a083edd8626
  kanpur_sst_ss.spef       124960758  d653d15e2c70d958756b8b1b15d307b34efe5807beea28c6f075047705ecb40c

=============  =========  =========  =========  ==========
Stage          Setup WNS  Hold WNS   Core       Core skew
               (ps)       (ps)       insertion  (ps)
                                     (ps)
=============  =========  =========  =========  ==========
clock tree     +29.8      +6.4       333.0      48.4
route          +22.0      +7.8       335.2      46.2
ECO            +22.0      +7.8       335.2      46.2
finish         +21.9      +7.8       335.3      46.2
=============  =========  =========  =========  ==========

The abstract ``handoff/256x128/kanpur_sst.lef`` equals
``handoff/kanpur_sst.lef`` byte for byte, so the difference in outline,
pins and M9 is empty.

3 Whole run
===========

The whole run ended in SIGNOFF PASS with 30 checks passed.

::

  PASS  bench        16 of 16 items passed
  PASS  frozen       5 of 5 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
  PASS  ir           3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS kanpur_sst_256x128: 30 passed; not applicable: antenna, levels, faults, record
  PASS func/slow core insertion: 335.6 ps (limit 350)
  PASS slvt_share: 9.93% SLVT (6576 of 66201, limit 25%)
  PASS utilization: 54.71% (target 53% +/- 2 points, 0 unplaced)
  PASS bump_sites: signoff/outline/release_grid.toml holds the feed points of build/kanpur_sst_256x128/final.def
  carry-table-proof: PASS

Every own check passed but the scan shift simulation, which stopped on
the missing model of ``fakeram_256x128``, because the script named the
256x64 macro's. Commit ``d194698`` takes the model from the table
macro, and on the same build the check then passed (``PASS: 32 chains,
128 bits checked on each``).

``frozen`` compared the derivative with release 1.2.1's layout of the
release outline, built in the same run, and found 0 changes in ports,
pins, pin order, outline and M9. The bench passed on the RTL (12 runs) and
on the synthesized and the final netlist (24 runs of ``gatesim``), each
run with its carry records compared at the 256x128 macros. The mutants
check caught 30 of 30 and 19 of 20 in control logic, with the survivor
of release 1.2 (the readback copy's reset branch, README).

==================================  ===================  ===================  ======================
Figure                              Release 1.2.1        Derivative           Limit
                                    (run 26)
==================================  ===================  ===================  ======================
SRAM macros, carry and buffers      16 and 4             8 and 4              none set
SRAM clock pins                     24                   16                   none set
cells after synthesis               51,514               51,497               100,000
setup slack, func / bypass / shift  +28.3 / +765.1 /     +28.9 / +725.0 /     >= 0
                                    +3483.4 ps           +3524.9 ps
hold slack, FF                      +2.1 ps              +8.0 ps              >= 0
core insertion, SS and FF           342.1 and 225.6 ps   335.6 and 226.7 ps   <= 350 ps
control insertion, SS and FF        300.6 and 188.1 ps   323.5 and 202.6 ps   <= 420 ps
core skew, SS and FF                61.3 and 46.1 ps     43.4 and 34.4 ps     <= 80 ps
SLVT share                          10.9%                9.9%                 <= 25%
power on the workload               141.7 mW             141.2 mW             none set
power in macros / in logic          110.0 / 31.7 mW      109.7 / 31.4 mW      none set
static drop, VDD / VSS / VDD_PLL    0.82 / 0.95 / 0.61%  0.82 / 0.95 / 0.61%  <= 2%
signal wire length                  666.7 mm             624.7 mm             none set
global route edges over capacity    4,187                548                  none set
==================================  ===================  ===================  ======================

The global route figure of release 1.2.1 is that of its release 1.1.1
base, which the patch left in place. The power and drop figures rest on
the abstract SRAM models with 6.2 mW added per 256x128 macro, and are
estimates.

The worst setup paths are the clip lanes' product rows (C2 to C3), and the
worst hold path a scan input of the output queue. Neither touches a carry
macro.

::

  setup/func/SS  +28.9 ps  g_lane[1].u_clip_lane.c2_stage[12] to g_lane[1].u_clip_lane.u_top_right.product_sum[20]
  setup/func/SS  +34.9 ps  g_lane[0].u_clip_lane.u_bottom_right.crossing[12] to g_lane[0].u_clip_lane.out_figure[16]
  hold/func/FF    +8.0 ps  u_output_queue0.g_entry[14].data_q[62] to u_output_queue0.g_entry[12].data_q[4]/SI

The layout, its clock trees and the drop on VDD are shown below.

.. image:: kanpur_sst_256x128_layout.png

.. image:: kanpur_sst_256x128_clock_trees.png

.. image:: kanpur_sst_256x128_drop_vdd.png

4 Release run
=============

The first release run passed 31 checks and failed ``faults`` on one item:
the clean copy of ``scan_shift_input_tied`` already failed, on the same
missing 256x128 model as the scan shift check. The other 12 faults were
caught, among them ``bench_record_y_bottom`` ("y_bottom is 'h") and
``bench_words_swapped_256x128`` ("tag is 'h") by the record check's own
message, and ``rebuilt`` found the 13 committed views equal to the build.
The release run was repeated at commit ``d194698`` on the same build and
ended in SIGNOFF PASS.

::

  PASS  rebuilt      13 of 13 items passed
  PASS  frozen       5 of 5 items passed
  PASS  faults       13 of 13 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS kanpur_sst_256x128: 32 passed; not applicable: antenna, levels

5 Mixed eight-copy top
======================

``make DERIVATIVE=256x128 chip-top`` placed copies 0 to 3 of the
derivative and copies 4 to 7 of release 1.2.1 on one bump array, each
version's models, netlist and parasitics read under a cell name of its
own and each copy judged against its own block run. The two abstracts are
identical. The top routed every signal net (5,608 of 5,608) with no open
and no router violation, every one of the 328 pads lay inside one copy on
straps of its net, and the PLL ground and the ``VDD_PLL`` isolation held
in 8 of 8 copies. The model top met every neighbour check in every mode
and corner, and the flat top in func at SS.

==========================  ======================  ======================
Least slack (ps)            Derivative, copies 0-3  Release, copies 4-7
==========================  ======================  ======================
setup, func SS model        474.2                   425.7
hold, func FF model         24.5                    10.6
hold, shift FF model        21.9                    6.0
setup / hold, flat func SS  506.8 / 124.9           456.1 / 74.5
==========================  ======================  ======================

.. image:: eight_copy_top_mixed_256x128.png

6 Function and proof
====================

Every bench run of the derivative compared its carry records at the
256x128 macros, through the derivative's bind of the record check.

==============================  ========  ==============================  ========
Run                             Records   Run                             Records
==============================  ========  ==============================  ========
workload                        1,249     bypass                          73
seams                           22        lock_loss                       213
overflow                        1,809     resets_alone                    190
markers                         70        resets_together                 151
backpressure, seed 2            117       random_start                    36
axi                             50        scan_capture                    26
==============================  ========  ==============================  ========

Every ``gatesim`` run on the synthesized and the final netlist printed
the same count as the RTL run. Without the bind, a run ends with "carry
record checker bound to 0 of 16 carry macros" (run 31). Coverage reached 100% of lines and branches with no
exclusion. ``make DERIVATIVE=256x128 derivative-mutants`` caught 11 of 11
mutants of the carry table and the wrapper, one of them (set 1 way 1
written with way 2's record) by the carry table's unit bench alone.

``make carry-table-proof`` proved the derivative's carry table equal to
release 1.2's both ways (2,645 points, 1,415 outputs, 2,971 registers and
clock gates) with every SRAM macro cut out: each 256x128 macro stands as
two 256x64 boxes under the release's instance names, so clock, enable,
write, address and both write words are compared at every release macro
and the read words are mapped one to one. The macro itself, that one
256x128 macro stores and returns a row as two 256x64 macros do, and its
read timing rest on the bench and on sign-off. The proof fails on two
write bits swapped and on the words exchanged on one macro.

7 Not run
=========

The four-state reset check (``xstate-check``) reads the sources of
``design.json`` from ``rtl/`` unless the readback patch's copy is named,
so in the derivative's own checks it judged the frozen RTL with the 256x64
carry table, not the derivative's sources. The derivative changes only the carry table and
its wrapper, which drive no control output, and its carry table is proved
against release 1.2's with each macro cut out (``make carry-table-proof``).
