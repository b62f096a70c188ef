.. ----------------------------------------------------------------------
.. run10_clean_signoff.rst : clean rebuild with the new clock trees
.. ----------------------------------------------------------------------

==============================================
Run 10: clean rebuild, SIGNOFF PASS, no misses
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
``d4e3673`` with an empty ``build/``. It rebuilt synthesis, floorplan,
placement, clock tree (trial k12 of run 09), routing, the ECO stage and the
GDS, then ran the whole sign-off command and the project's own checks, in
36.5 minutes on 8 threads. The ECO stage found no violation on the extracted
wires and passed the routed database on unchanged. The sign-off command ended
as follows.

::

  PASS  slack        54 of 54 items passed, 298 s
  PASS  lvs          7 of 7 items passed, 334 s
  PASS  gatesim      24 of 24 items passed, 444 s
  PASS  power        4 of 4 items passed, 609 s
  PASS  drc          3 of 3 items passed, 753 s
  PASS  ir           3 of 3 items passed, 798 s
  PASS  clocks       21 of 21 items passed, 1087 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kanpur_sst: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the same layout: floorplan and scan, the clock-tree
check in all six mode and corner runs, SLVT share, utilization, IR, VDD_PLL
isolation, the four-state reset check and the scan shift through 32 chains.
``signoff/pending`` holds no row.

1 Against run 08
================

The main figures of run 08 and run 10 are compared below (SS, hold at FF).

================================  ================  ================
Figure                            Run 08            Run 10
================================  ================  ================
Setup slack, func                 +20.6 ps          +28.4 ps
Setup slack, bypass / shift (ps)  +762.8 / +3454.4  +764.1 / +3483.5
Hold slack, worst (FF)            +9.7 ps           +2.1 ps
Core insertion                    347.5 ps          342.2 ps
Control insertion (limit 420)     478.1 ps          297.5 ps
Core skew, func                   64.5 ps           61.4 ps
Skew, bypass / shift              290.3 / 312.1 ps  61.4 / 61.4 ps
Hold exceptions, bypass / shift   5 / 5             0 / 0
Cell area (sign-off)              11,384.8 um2      10,949.4 um2
Signal wire                       676 mm            666 mm
Power on the workload             148.8 mW          145.7 mW
Static drop, worst rail           1.24%             1.24%
Clock-pin slew (sign-off)         42.2 ps           49.4 ps
SLVT share                        11.6%             10.9%
================================  ================  ================

2 Clock trees
=============

The clock-tree script gives the arrivals of each tree, named by its root
multiplexer, in every mode from the PLL pin (func) or the clock port. The
divider's clock pin is a through pin and reads 70.5 ps at SS and 45.4 ps at FF
in func.

=======  ======  ========================  ========================  ========================
Mode     Corner  Core tree                 Control tree              Reference tree
=======  ======  ========================  ========================  ========================
func     SS      280.8 to 342.2 ps         293.7 to 297.5 ps         337.5 to 339.0 ps
func     FF      179.6 to 225.7 ps         183.2 to 185.9 ps         213.8 to 215.2 ps
bypass   SS      325.9 to 387.3 ps         338.7 to 342.6 ps         337.5 to 339.0 ps
bypass   FF      205.4 to 251.5 ps         209.0 to 211.7 ps         213.8 to 215.2 ps
shift    SS      406.0 to 467.4 ps         424.0 to 427.9 ps         433.4 to 434.9 ps
shift    FF      237.0 to 283.1 ps         245.4 to 248.1 ps         254.4 to 255.8 ps
=======  ======  ========================  ========================  ========================

In func the control tree's mean lies 10.3 ps (SS) and 17.5 ps (FF) ahead of
the core tree's mean, inside the core window at both corners. The judged
skews are 61.4 ps (SS) and 46.1 ps (FF) in every mode, set by the earliest
carry-table SRAM and the latest output-queue registers. The worst paths
between the two trees are listed below.

==============================  ===========  ==================================================================
Path                            Slack        Start and end
==============================  ===========  ==================================================================
core to control, setup SS       +160.6 ps    ``scan_lockup_31_0/Q`` to ``u_clock_reset.ctrl_rst_n_q/SI``
control to core, setup SS       +361.9 ps    ``u_ctrl_regs.counter_clear[0]`` to ``u_event_counters.value[26]``
core to control, hold FF        +58.5 ps     ``u_clock_reset.ctrl_hold_q[0]`` to ``u_clock_reset.ctrl_rst_n_q``
control to core, hold FF        +28.0 ps     ``u_ctrl_regs.counter_clear[5]`` to ``u_event_counters.value[160]``
==============================  ===========  ==================================================================

The reference clock reaches the PLL's reference pin at 38.1 ps (SS) and
21.6 ps (FF), and the reference-domain registers at 338.2 ps and 214.6 ps.
The PLL setting paths keep 6,278.8 ps of setup slack at SS (``pll_enable`` to
``u_pll/enable``) and 205.9 ps of hold slack at FF (``pll_bw_sel[1]`` to
``u_pll/bw_sel[1]``).

3 Worst paths
=============

The five worst setup paths of func at SS are listed below, from ``make
timing-excerpts`` on the final DEF and the sign-off extraction.

=========  ==================================================  ============================================  ===========================
Slack      Start                                               End                                           Largest stage
=========  ==================================================  ============================================  ===========================
+28.4 ps   ``g_lane[0].u_repeater.g_stage[3].data_q[15]``      ``u_carry_writer.g_probe[0].free_lane_q[1]``  ``_080383_`` (73.8 ps)
+35.1 ps   ``g_lane[1].u_repeater.g_stage[3].data_q[20]``      ``u_carry_writer.g_probe[1].free_lane_q[2]``  ``_079703_`` (79.6 ps)
+35.7 ps   ``g_lane[0].u_clip_lane.u_bottom_right.crossing``   ``g_lane[0].u_clip_lane.out_figure[25]``      ``_068791_`` (89.6 ps)
+37.4 ps   ``u_lookup_unit.winner4_q[11]``                     ``u_lookup_unit.record_right[7]``             ``_058624_`` (92.0 ps)
+37.9 ps   ``g_lane[0].u_repeater.g_stage[3].data_q[21]``      ``u_carry_writer.g_probe[0].free_lane_q[2]``  ``rebuffer4658`` (71.6 ps)
=========  ==================================================  ============================================  ===========================

The worst hold path at FF is the same in every mode, +2.1 ps on the scan
input of an overflow-store register (``u_lookup_unit.record_left[8]`` to
``u_carry_table.g_overflow[1].key_q[180]/SI``), a direct connection whose
slack is set by the two registers' clock arrivals. The worst setup paths of
the test modes are ``ctrl_rst_n`` into its synchronizer in bypass (+764.1 ps)
and ``pll_bypass`` into the control registers in shift (+3,483.5 ps).

4 Not run or not judged
=======================

The hand-off views, the eight-copy test top and the release run were built
from this layout afterwards (runs 11, 12 and 14). Antenna rules are not
judged, since the kit has none. Every figure rests on the abstract SRAM
models and the project's own PLL views, so each is an estimate.
