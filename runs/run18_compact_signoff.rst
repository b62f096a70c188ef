.. ----------------------------------------------------------------------
.. run18_compact_signoff.rst : compact outline signed off
.. ----------------------------------------------------------------------

=====================================
Run 18: compact outline, SIGNOFF PASS
=====================================

Run 18 rebuilt the compact outline from the floorplan with the fixes of run
17 (commits ``e61d9b1`` and ``77144d3``) on 8 threads. The outline was
frozen at the size of run 17, the PLL ground became three 4 um M9 straps, an
SRAM clock pin more than 30 ps late was hung again on earlier taps, and the
bump pads were allowed to reach half a pad past the die edge. The hand-off
views were then built and copied into ``handoff/compact/``, and ``make
OUTLINE=compact signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off
command and every own check. The command ended as follows.

::

  PASS  rebuilt      14 of 14 items passed, 6 s
  PASS  slack        54 of 54 items passed, 270 s
  PASS  lvs          7 of 7 items passed, 324 s
  PASS  gatesim      24 of 24 items passed, 571 s
  PASS  drc          3 of 3 items passed, 729 s
  PASS  mutants      2 of 2 items passed, 729 s
  PASS  power        4 of 4 items passed, 825 s
  PASS  ir           3 of 3 items passed, 935 s
  PASS  clocks       21 of 21 items passed, 1113 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kanpur_sst-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed: floorplan and scan, the clock tree in all six mode
and corner runs, SLVT share (7.77%), utilization (63.70%, aspect 1.1988, die
38,763.4 um2), IR, ``VDD_PLL`` isolation, the four-state reset check and the
scan shift through 32 chains.

1 Before and after
==================

The figures of run 17, run 18 and run 10 (release outline) are compared
below (SS, hold at FF).

================================  ================  ================  ================
Figure                            Run 17            Run 18            Run 10
================================  ================  ================  ================
Die area                          38,763.4 um2      38,763.4 um2      45,223.7 um2
Setup slack, func                 passed            +39.6 ps          +28.4 ps
Hold slack, worst (FF)            passed            +6.9 ps           +2.1 ps
Core insertion, func SS           348.2 ps          338.7 ps          342.2 ps
Core skew, func SS / FF           59.4 ps / n/a     54.1 / 41.1 ps    61.4 / 46.1 ps
Control insertion, func SS        313.0 ps          313.2 ps          297.5 ps
Static drop, VDD / VSS            3.66% / 2.89%     1.51% / 1.27%     1.16% / 1.24%
DRC markers judged                1 (M9.W.5)        0                 0
Signal wire                       n/a               621 mm            666 mm
Cell area (sign-off)              n/a               10,820 um2        10,949 um2
Power on the workload             n/a               141.0 mW          141.7 mW
SLVT share                        9.17%             7.77%             10.9%
================================  ================  ================  ================

Run 17 passed slack in every mode and corner, and its figures were not
kept, since run 18 wrote the same folder. The shorter wires of the
smaller outline gave 45 mm less signal wire, 129 um2 less cell area and
0.7 mW less power.

2 Worst paths against run 10
============================

The worst path of each check is given below, from the timing excerpts of
this layout (``make OUTLINE=compact timing-excerpts``) and the sign-off
report of run 10.

::

  run 18  func/slow max path: 39.6 ps from g_lane[1].u_clip_lane.u_top_right.crossing[16]$_DFF_P_/QN
          to g_lane[1].u_clip_lane.out_figure[48]$_DFF_P_/D, largest stage at _069675_/Y (72.0 ps)
  run 10  setup/func/SS 28.4 ps, g_lane[0].u_repeater.g_stage[3].data_q[15]$_DFF_P_/QN
          to u_seam_unit.u_carry_writer.g_probe[0].free_lane_q[1]$_DFF_P_/D
  run 18  func/fast min path: 6.9 ps from u_seam_unit.u_carry_table.g_overflow[1].key_q[289]$_DFFE_PP_/QN
          to u_seam_unit.u_carry_table.g_overflow[0].key_q[289]$_DFFE_PP_/SI
  run 10  hold/func/FF 2.1 ps, u_seam_unit.u_lookup_unit.record_left[8]$_DFF_P_/QN
          to u_seam_unit.u_carry_table.g_overflow[1].key_q[180]$_DFFE_PP_/SI

No worst path got worse. The setup path of run 10 ran from the lane
repeater into the carry writer probe across the centre of the die. In the
compact outline that distance is 17 um shorter, and the worst path is now
the snap of the clip lane, which synthesis already named as its latest path.
The set-select paths that were worst at placement (run 17) were repaired
after the clock tree and are not among the five worst setup paths. Both
hold paths end on the scan input of an overflow store register.

3 Clock trees
=============

The clock-tree script gives the arrivals of each tree, named by its root
multiplexer, from the PLL pin (func) or the clock port.

=======  ======  ========================  ========================  ========================
Mode     Corner  Core tree                 Control tree              Reference tree
=======  ======  ========================  ========================  ========================
func     SS      284.6 to 338.7 ps         310.2 to 313.2 ps         352.1 to 353.6 ps
func     FF      182.2 to 223.3 ps         193.3 to 196.0 ps         222.8 to 224.7 ps
bypass   SS      325.3 to 379.5 ps         350.9 to 353.9 ps         352.1 to 353.6 ps
bypass   FF      205.7 to 246.8 ps         216.9 to 219.5 ps         222.8 to 224.7 ps
shift    SS      423.4 to 477.5 ps         429.9 to 432.9 ps         435.7 to 437.2 ps
shift    FF      250.4 to 291.5 ps         253.7 to 256.3 ps         259.4 to 261.3 ps
=======  ======  ========================  ========================  ========================

The latest core sink in func at SS is now an overflow store register,
``u_seam_unit.u_carry_table.g_overflow[1].key_q[275]``, at 338.7 ps. The
clock pin of ``u_set1_way1_high``, 348.2 ps in run 17, was hung on
``clknet_3_5__f_clock_trunk_net_2`` and landed at 287.4 ps against its
target of 289.7 ps at the clock tree stage.

4 Congestion
============

Global routing ended without overflow, as the route stage requires before
detailed routing. After the repairs, 2,310 gcell edges exceeded the
adjusted capacity by 2,410 tracks, each with free tracks left, against
4,187 edges by 4,645 tracks in run 10. The compact congestion report places
2,107 of its entries on horizontal edges, in the columns from x = 80 to
160 um around the carry table sets and the strip between them, where the
read data of eight macros crosses to the compare and merge logic, as in
run 10. The detailed route ended with 0 router markers.

5 Drop and bumps
================

The sign-off IR check read the drops below, with 18 VDD pads, 15 VSS pads
(one of them the PLL ground) and the two ``VDD_PLL`` pads.

::

  drop/VDD pass 1.5122 % (at most 2), 9.53 mV at u_lane_input1.u_buffer_high.u_macro (16.06, 94.656)
  drop/VSS pass 1.2694 % (at most 2), 8 mV at u_lane_input0.u_buffer_high.u_macro (16.06, 161.664)
  drop/VDD_PLL pass 0.6054 % (at most 2), 3.81 mV at u_pll (21.088, 13.604)

6 Not covered
=============

The DRC check ran 80 of the die's 396 windows. The three PLL ground straps
are 4 um wide, the deck's limit, so no window can mark them. Every figure
rests on the abstract SRAM models and the project's own PLL views, so each
is an estimate.
