.. ----------------------------------------------------------------------
.. run28_grade_attempts.rst : layout attempts of the 1.28 GHz grade
.. ----------------------------------------------------------------------

==================================================
Run 28: layout attempts of the 1.28 GHz grade
==================================================

Run 27 found 174 failing endpoints in ten families at 781.25 ps, none of
them wire-bound, on a netlist that was mapped and sized for 868 ps. Each
attempt below was judged at the clock tree stage (placed, tree built and
repaired, SS with scan, clock gates, OCV and uncertainty) before it was
routed. Every build used 8 threads, and the grade's flow is the release
flow with ``GRADE=1280``.

1 Attempt 1: new synthesis of release 1.2's RTL
===============================================

The patched release 1.2 sources were synthesized at 781.25 ps with the
grade's constraints and laid out in the release outline. It addresses
every family of run 27 at once, since each is logic that the 868 ps
mapping left slow. Synthesis gave 52,089 cells (16,110 registers) and
estimated the clock missed by 11 ps, on the clip lane product rows. After
the tree and repair the layout met 781.25 ps with room to spare.

============================  ==============  ==============
Figure                        Clock tree      Routed
============================  ==============  ==============
setup WNS at SS (ps)          +17.1           +19.4
hold WNS at FF (ps)           +6.5            +9.5
core insertion at SS (ps)     341.1           346.2
core skew at SS (ps)          52.0            56.6
SLVT share                    n/a             10.1%
router violations             n/a             0
============================  ==============  ==============

The pin placer, run on the new netlist, put the signal pins elsewhere than
release 1.2.1 (the abstract differed in 2,292 lines), so this layout is no
drop-in. The flow now takes every signal pin of the grade from the release
outline's abstract (``flow/grade_pins.tcl``).

2 Trial of RTL changes, not taken
=================================

Beside attempt 1, two families were also addressed in the RTL, with logic
moved only between existing registers. In the crossing unit the slope's
radix-4 digits were recoded ahead of the C2 register and the last
carry-save level moved from C3 into C4. In the lookup unit the lowest exact
and the lowest whole hit were found side by side at L3, and the set and key
registers of L2 and L3 were copied for the overflow candidates. The locked
bench passed on these sources at 6.25 ns. Synthesis gave 51,692 cells
(16,564 registers), and the layout reached +16.9 ps at the clock tree
stage, against +17.1 ps for attempt 1, because the flow's repair had
already closed those families. The changes bought nothing, so the grade
keeps release 1.2's RTL unchanged and the trial sources were dropped.

3 Attempt 2: release 1.2.1's pins
=================================

With the release pins the placement moved, and the core tree grew late.

============================  ==============  ==============  ==============================
Figure                        Clock tree      Routed          After the ECO stage, sign-off
                                                              extraction
============================  ==============  ==============  ==============================
setup WNS at SS (ps)          +15.8           -26.4           +8.7
hold WNS at FF (ps)           +6.2            +8.3            +10.9
core insertion at SS (ps)     329.9           350.7           353.1
core skew at SS (ps)          44.8            61.7            64.6
============================  ==============  ==============  ==============================

The routed miss was one output path, ``u_output_queue0.head_q[16]`` to
``trap_out0_data[16]``, which the scripted ECO stage repaired. The
insertion miss was the latest core sink,
``u_output_queue0.g_entry[12].data_q[115]``, behind the gate copy
``u_output_queue0.g_entry[12].u_gate.u_icg_copy22``. That copy served two
registers 89 um apart, at x = 105 and 194 um, from their midpoint, because
the flow splits a gate's registers into groups of 30 um only while a group
holds four or more. The copy drove 22 fF, and its output took 38.5 ps plus
9.2 ps of wire where a copy beside its register takes about 20 ps.

4 Attempt 3: gate copies down to one register
=============================================

In the grade the flow now splits a gate group down to a single register
(``clock_gate_least`` of 1 in ``flow/settings.tcl``). The tree stage made
1,515 gate copies against 1,407.

============================  ==============
Figure                        Clock tree
============================  ==============
setup WNS at SS (ps)          +18.0
hold WNS at FF (ps)           +6.4
core insertion at SS (ps)     320.8
core skew at SS (ps)          27.9
============================  ==============

After routing and the scripted ECO stage the layout met every target at
sign-off: setup +6.6 ps and hold +10.4 ps, core insertion 338.6 ps and
skew 45.2 ps at SS (run 29).
