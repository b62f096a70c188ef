.. ----------------------------------------------------------------------
.. run33_powerup_mend.rst : power-up and scan mend brought up
.. ----------------------------------------------------------------------

=====================================================
Run 33: power-up and scan mend of the four layouts
=====================================================

Two defects of the RTL were found after release 1.4 (design review,
findings F3 and F4). From some power-up states the control divider
stopped before the control reset register had captured the reset, so the
AXI readies and valids showed power-up values after the start-up wait and
a response valid at the first ``axi_clk`` edge after the release. In scan
mode the PLL's enable, fb_div and bw_sel pins followed the scan chains.
Run 33 brought up the mend of every delivered layout on its routed
database, on a development build of 8 threads. The four earlier layouts
were rebuilt first, and the release outline and the grade gave their GDS
of run 32 again (``916ffad9...`` and ``5235ed44...``).

1 RTL and plan
==============

``eco/powerup_rtl.patch`` adds the control reset register to the divider's
stop condition and gates the PLL pins on ``scan_mode`` in ``pll_control``.
Register names are unchanged. Synthesis of the mended copy took 7 s. The
plan (``flow/mend_plan.py``) takes the cones of the ten pins of
``eco/powerup_endpoints.txt`` from that synthesis, down to registers and
ports.

===================================  ================================================
Endpoint                             Cone in the mended synthesis
===================================  ================================================
divider D                            4 inverters, OR4, AND2, from the copy of
                                     ``ctrl_rst_n``, two hold stages, the control
                                     reset register and the divider
PLL enable and fb_div/bw_sel bits    NOR2 of ``scan_mode`` and the register's QN
                                     (OR2 behind an inverter for fb_div[3])
===================================  ================================================

2 Mend stage
============

The first mend of the release outline connected the new AND2 to the
divider's QN net, which carries the control clock, and then removed as
dead the buffer that the clock tree stage puts behind the divider for its
toggle logic. The divider's cone now starts at that buffer's output.

The second mend took ``scan_mode`` from the nearest buffered copy, a
weak repair buffer (HB1xp67) 50 um from the PLL, and loaded it with the
nine pin gates. The sign-off ``electrical`` check failed in every mode.

::

  fail slew/shift/SS: 14 pins over; worst mend_cell_6/A 0.3779 ns (at most 0.32), mend_cell_7/A 0.3779 ns (at most 0.32)

A source of four or more new gates now drives them through a BUFx4 of its
own, placed where its copy comes nearest to them. The same run failed
two checks that the mend made stale.

::

  fail static/u_pll_control.pll_fb_div: ... matches no crossing that an earlier entry has not taken
  fail paths: 2 of 24 exceptions match no path in any mode: set_max_delay at constraints/kanpur_sst_shift.sdc:73, set_false_path at constraints/kanpur_sst_shift.sdc:74

With the pins constant in shift, the scan-to-reference bound and hold
exception have no path left, and the static crossing entry no crossing.
The exceptions now apply only to a layout without the mend's gates, so
the earlier layout stages, which read the same constraints, are timed
as before. The crossing entry stays with the release 1.1.1 configuration.

3 Result
========

The table gives the flow's own figures of the mend stage against the
stage before it. Setup is at SS and hold at SS and FF with the flow's
extraction, so they differ from the sign-off figures.

=====================  ================  ================  ==========================  ======
Layout                 Setup (ps)        Hold (ps)         Control insertion (ps)      Router
                       before / after    before / after    mean, before / after        DRC
=====================  ================  ================  ==========================  ======
release outline        15.1 / 15.1       2.1 / 2.1         298.9 / 298.8               0
compact outline        34.6 / 34.6       7.0 / 7.0         315.1 / 314.1               0
1.28 GHz grade         0.5 / 0.6         10.7 / 10.7       323.3 / 323.5               0
256x128 derivative     21.9 / 21.8       7.8 / 7.8         319.6 / 319.7               0
=====================  ================  ================  ==========================  ======

The release outline and the compact outline each gained 16 gates and a
buffer and lost the OA33 and inverter of the old toggle logic, the grade
16 gates and a buffer for one OA33, and the derivative 13 gates and a
buffer for one OA33. Sign-off runs of ``crossings``, ``electrical``,
``slack``, ``exceptions``, ``constrained``, ``equiv`` and ``rtl`` then
passed on all four layouts, ``frozen`` on both outlines and ``sdc`` on the
release outline. The whole runs stand in run 34.
