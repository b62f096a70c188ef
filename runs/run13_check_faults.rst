.. ----------------------------------------------------------------------
.. run13_check_faults.rst : one planted fault for every own check
.. ----------------------------------------------------------------------

==================================
Run 13: faults in the own checks
==================================

Every own check outside the sign-off command was run once on a bad input and
once on the clean run 08 files. Each fault is a ``[[fault]]`` of the sign-off
configuration with ``release = true``. The script or patch under
``tests/faults`` damages a copy of a built file, or of the RTL, and finds its
cells, nets and shapes by query, so it runs unchanged on a later layout. Every
tool ran on two threads through ``tests/faults/faults.mk``.

The table gives each fault, the bad input and the clean result.

============================  ==================  ===============================================  ===================================
Fault                         Check               Bad input                                        Clean result
============================  ==================  ===============================================  ===================================
floorplan_macro_in_pll_halo   check-floorplan     buffer macro nearest the PLL moved 2.5 um        PASS floorplan and scan
                                                  into the halo (place.def)
xstate_bvalid_without_reset   xstate-check        patch drops ``bvalid_q`` from the control reset  PASS in func, bypass and shift
scan_shift_input_tied         scan-shift-check    SI of the first scan flop tied low in the        PASS: 32 chains, 128 bits each
                                                  shift netlist, chain list as traced
clock_tree_weak_buffers       clock_tree_check    every buffer on a clock net made HB1xp67,        PASS func/fast clock tree
                                                  2,154 in all (final.def)
slvt_every_cell               slvt_share          every RVT and LVT logic cell made SLVT           PASS 11.64% SLVT
utilization_wide_die          utilization_check   die 10% wider (place.def)                        PASS 54.64%, 1.2000:1
ir_pll_drop_raised            ir_check            drop/VDD_PLL raised 2.5 times (report.json)      PASS 1.211% on VDD_PLL
vddpll_joined_to_vdd          vddpll_isolation    VDD M9 stripe over a VDD_PLL strap, 20 um        PASS vddpll_isolation
                                                  past its end (final.def)
============================  ==================  ===============================================  ===================================

Each fault printed the following line (the fault's ``says`` is its first
words).

::

  FAIL macro.buffer_above_pll: u_lane_input1.u_buffer_low.u_macro
  FAIL: unknown control outputs in mode func bypass shift
  FAIL: scan shift (exit 1, log build/kanpur_sst/checks_sim/scan/scan_shift.log)
  FAIL func/fast core insertion: 727.9 ps (limit 350) from u_pll/clk_out to ...
  FAIL slvt_share: 100.00% SLVT (69666 of 69666, limit 25%)
  FAIL aspect: 1.3200:1 (target 1.2:1 within 1%)
  FAIL ir_drop VDD_PLL: 3.026% (limit 2%), 19.07 mV at u_pll
  FAIL shapes.no_contact: 1 shapes of other nets touch VDD_PLL (6 near it) ...

1. Release run
==============

``signoff run signoff/kanpur_sst.toml --only faults --release --out
build/signoff_faults`` is refused, because a release runs every check.

::

  SIGNOFF ERROR: a release runs every check: drop --only

Without ``--release`` the faults are skipped (``N/A faults: 8 faults are
planted only at a release``). The eight faults were therefore run by the
sign-off command in a scratch copy of the committed tree with ``release =
false``, on copies of final.def, place.def, place.odb, FF.spef and
report.json. Each clean command passed and each fault failed its check.

::

  PASS  faults       8 of 8 items passed, 137 s
  pass ir_pll_drop_raised: the command exited with 2 and printed 'FAIL ir_drop VDD_PLL'
  pass xstate_bvalid_without_reset: the command exited with 2 and printed 'FAIL: unknown control outputs in mode func bypass shift'
  pass utilization_wide_die: the command exited with 2 and printed 'FAIL aspect'
  pass slvt_every_cell: the command exited with 2 and printed 'FAIL slvt_share'
  pass scan_shift_input_tied: the command exited with 2 and printed 'FAIL: scan shift'
  pass floorplan_macro_in_pll_halo: the command exited with 1 and printed 'FAIL macro.buffer_above_pll'
  pass vddpll_joined_to_vdd: the command exited with 2 and printed 'FAIL shapes.no_contact'
  pass clock_tree_weak_buffers: the command exited with 2 and printed 'FAIL func/fast core insertion'

2. Notes
========

The clock tree fault is judged in func at the fast corner alone. On the run
08 layout the other five mode and corner runs failed (the control insertion
and test-mode skew items then in ``signoff/pending``), so a whole check could
not pass clean; run 10 passes all six, and the fault keeps the one run to stay
short. It reads the hand-off copy of the sign-off extraction, which its
project copy carries (run 14). The tree slew went from 70.0 ps to 459.4 ps with the weak buffers and
was only reported, because the constraints set no clock-path transition limit.

On a failure, the ``check-floorplan`` target prints only the last 30 lines of
its log, which end with the scan chains. The fault's command prints the FAIL
lines of the log as well. The halo item of that check skipped every macro, so
a macro in the halo was caught only by the buffer rule or by the flush and
column rules. It now counts macros as well as cells.

The run 08 build holds no shift netlist, so the scan fault first writes it from
place.odb by the project's own rule. make is given ``-o
build/kanpur_sst/place.odb`` there and in the floorplan fault, so that no
layout stage reruns in the copy.

The whole release run with these faults is run 14. Every
figure rests on the abstract SRAM models and the project's own PLL views, so
each is an estimate.
