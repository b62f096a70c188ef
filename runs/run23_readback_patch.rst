.. ----------------------------------------------------------------------
.. run23_readback_patch.rst : PLL_CONFIG readback patched into the layout
.. ----------------------------------------------------------------------

=====================================================
Run 23: PLL_CONFIG readback patched into the layout
=====================================================

PLL_CONFIG read back the last accepted write, and its reset value after
``ctrl_rst_n``, while the PLL kept the setting of the reference domain
(design review, finding F2). Run 23 brought up the fix as a patch of the
routed release 1.1.1 database of both outlines. The frozen RTL, testbench
and scripts stay as they are, and the RTL and testbench changes stand as
patches in ``eco/``. The development build ran on 8 threads, the release
1.1.1 databases being rebuilt first from the frozen sources (GDS equal to
run 22 in both outlines, ``22a7e71b...`` and ``a5832596...``).

1 Testbench first
=================

The testbench and the model were changed first, from the text of
interface section 5.2 alone. The design allows twelve
bench runs and has twelve, so ``+test=bypass`` gained a readback section
instead of a new run. The changes, file by file, are listed below. Every
existing check stays.

=========================  ==================================================================
File                       Change
=========================  ==================================================================
``model/sst_model.sv``     class ``pll_setting_model``: every setting that a read may still
                           return, oldest first, following writes, control resets (both
                           outcomes of a reset that meets a request) and reference resets
``tb/kanpur_sst_tb.sv``    every PLL_CONFIG expectation checked against that model in the
                           axi, bypass, resets_alone, resets_together, random_start and
                           scan_capture runs; the readback section of ``+test=bypass``; a
                           read beside a write on another edge now checked, not printed
=========================  ==================================================================

The readback section reads after power-up, in streams through two writes
(every second control edge, at both phases), in turn with STATUS through a
write, across a control reset alone, across four control resets that meet
a write, during and after a reference reset held 40 reference cycles in
bypass, and after a return from bypass. On the frozen RTL the run fails at
its first stream.

::

  663000 ERROR PLL_CONFIG to 00000207, read at edge 1 after the write: seen 00000207, expected 00010008

The same run is planted as the release fault
``bench_readback_on_frozen_rtl``, which builds the copy with the testbench
patch alone. Nine mutants of the new logic (``tests/mutants/readback/``,
``make readback-mutants``) were all caught in ``+test=bypass``, and a
comment-only patch was seen to fail the runner as a survivor. The sign-off
mutants check caught 30 of 30 drawn mutants and 19 of 20 in control logic.
Its survivor disables the copy's reset branch, which acts only while the
control domain is still in reset and cannot reach a read.

2 Patch plan
============

A first plan compared the cones of the base synthesis and of the patched
synthesis register by register. Synthesis restructures the whole netlist
from one run to the next, so 6,491 register inputs differed in structure
although only nine read-data bits differ in function. A random simulation
of 1,024 patterns found no difference on those nine either, because the
PLL_CONFIG address decode is hit in one pattern of 1,024, so a random
fingerprint cannot stand in for a proof.

The plan (``flow/eco_plan.py``) therefore takes the registers that the
patched synthesis adds, by name, with their fan-in cones up to registers
and ports that the layout has, and moves the read path's loads by the
rules of ``eco/readback_rewire.txt``. Each rule names an old register, the
new register and the registers whose cone the loads must feed. A load that
also feeds another endpoint stops the plan. The sign-off ``equiv`` check
proves the patched netlist equal to the patched synthesis, and ``rtl`` to
the patched RTL.

===============================  =============  =============
Item                             Release        Compact
===============================  =============  =============
registers added                  45             45
gates copied from synthesis      69             69
inverters for the read path      9              9
loads moved                      11             11
new cells moved over 12 rows     10             13
largest move of a new cell       5.3 um         7.7 um
new sinks on control leaf nets   45 on 7        45 on 6
nets routed again                156            155
===============================  =============  =============

Every old cell was locked while the placer legalised the new ones. The
fillers were taken out and placed again after routing, so the base layers
change. The 18 compare and copy registers entered the chain of one
control-domain link, which grows from 500 to 518 flip-flops.

3 Problems met
==============

* The new instances first carried flattened names with plain brackets.
  The database keeps those brackets escaped, so the DEF gave two spellings
  and the sign-off extraction found 112 nets with partial parasitics. The
  stage now escapes them.
* The chain search compared escaped and plain names, so it chose only
  links whose names have no bracket. It compares plain names now.
* The scan chain trace followed at most six buffers. On the routed
  database a chain passes seven hold buffers after the divider register,
  so the trace stopped. It follows sixteen now. The shift check thus runs
  on the patched database, hold buffers included, where it ran on the
  placed one before.

4 Development sign-off
======================

The compact outline's whole run on the development build (with the
testbench of release 1.1.1, before its patch) passed 25 checks, among
them ``frozen`` (10 of 10, 123 cells added, none removed, resized or moved,
192 nets rerouted), ``equiv``, ``rtl``, ``crossings`` (13 of 13, the new
synchronizers included), ``slack`` (54 of 54), ``drc``, ``routing``,
``ir`` and ``clocks``. It failed as expected on ``bench``, ``gatesim``,
``coverage`` and ``mutants`` (the old testbench), ``rebuilt`` (the views
not yet renewed) and ``record`` (no row yet). With the patched testbench,
``design``, ``bench``, ``coverage``, ``mutants`` and ``gatesim`` (24 of
24, both netlists) then passed.

=====================================  ===============  ===============
Figure, compact outline                Run 22           Run 23
=====================================  ===============  ===============
setup slack, SS                        +39.5 ps         +39.5 ps
hold slack, FF                         +6.9 ps          +6.9 ps
drop on VDD at SS                      1.42%            1.42%
power on the workload at SS            141.0 mW         141.0 mW
cells after synthesis                  51,124           51,514
excepted endpoints                     128              146
=====================================  ===============  ===============

The patched synthesis has 390 more cells, because synthesis maps the
changed RTL anew, while the layout gained 123. Its 18 more excepted
endpoints are the nine first stages of the new synchronizers under the
reference-to-control bound of 868 ps, for setup and hold. Run 24 gives the
figures of both outlines from a clean checkout.
