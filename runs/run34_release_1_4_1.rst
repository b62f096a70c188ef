.. ----------------------------------------------------------------------
.. run34_release_1_4_1.rst : release 1.4.1, the four mended layouts
.. ----------------------------------------------------------------------

=====================================================
Run 34: release 1.4.1, the four mended layouts
=====================================================

Release 1.4.1 was built from a clean clone of commit ``a84f071`` with an
empty build folder, on 8 threads, in two lanes: ``make ECO=readback
finish handoff`` and ``make GRADE=1280 finish handoff`` side by side, then
the compact outline and the derivative. Every layout gave the GDS of the
development build of run 33 byte for byte. Each layout then ran ``make
signoff SIGNOFF_FLAGS=--record`` (the whole sign-off run and every own
check), ``make release`` and ``make chip-top``. The locked files were
beside the clone, so ``lock`` was judged, and ``tb/pending`` held no row.

The first attempt ran two whole sign-off runs beside the compact and
derivative builds, and the kernel ended the release outline's and the
grade's sign-off runs and both routers for memory. The two builds were
started again from an empty folder, and from then on no build ran beside a
sign-off run and at most two whole runs ran at once. Two release runs
were later ended the same way, the grade's beside the compact outline's
and a test top, and the release outline's repeat beside the derivative's,
so the release runs were then made one at a time.

1 Products
==========

::

  release     final.gds  116592602  02143e68...
  compact     final.gds  107820840  55fee9d6...
  grade       final.gds  118277426  9d863e3e...
  derivative  final.gds  114091072  b8e815ce...

The abstract of every layout equals its committed view, unchanged since
release 1.4, and the 13 or 14 committed views of each equal the build.

2 Whole sign-off runs
=====================

Each whole run ended in SIGNOFF PASS with 30 checks passed, antenna and
levels not applicable, and renewed ``runs/signoff.csv``.

::

  SIGNOFF PASS kanpur_sst-readback: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS kanpur_sst-compact-readback: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS kanpur_sst_1280: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS kanpur_sst_256x128: 30 passed; not applicable: antenna, levels, faults, record

The table gives the main figures against those of the layout before the
mend (runs 26, 29 and 32). Setup is at SS, hold the least over every mode
and corner.

=====================  ======  ================================  =========  ==========
Layout                 Run     Setup func / bypass / shift (ps)  Hold (ps)  Power (mW)
=====================  ======  ================================  =========  ==========
release outline        26      +28.3 / +765.1 / +3483.4          +2.1       141.7
release outline        34      +28.3 / +765.2 / +3477.0          +2.1       141.7
compact outline        26      +39.5 / +770.1 / +3484.5          +6.9       141.0
compact outline        34      +39.5 / +770.1 / +3484.3          +6.9       141.0
1.28 GHz grade         29      +6.6 / +658.5 / +3521.8           +10.4      157.4
1.28 GHz grade         34      +6.6 / +658.5 / +3520.1           +10.4      157.4
256x128 derivative     32      +28.9 / +725.0 / +3524.9          +8.0       141.2
256x128 derivative     34      +28.9 / +724.8 / +3522.9          +8.0       141.2
=====================  ======  ================================  =========  ==========

Setup in shift fell by up to 6.4 ps (release outline) and stays above
3.4 ns. Core insertion, control insertion and skew moved by 0.2 ps at
most, except the compact outline's control insertion at SS (319.2 to
318.3 ps), and SLVT share and drop are unchanged.

3 Own checks
============

Every own check passed on every layout but one. The grade's scan shift
check stopped in its chain tracer, which found no successor after 290
flip-flops of chain 9 and listed 9 chains of 32. The check now reads the
mended final netlist, where timing repair had put a CKINVDCx20 inverter
on that chain, and the tracer followed only cells named INV. Commit
``b0be7b8`` follows CKINVDC inverters too, and on the same build the check
passed.

::

  FAIL: 9 chains listed, 32 expected
  PASS: 32 chains, 128 bits checked on each; PLL pins held at 3289 clock edges of shift and capture

The four-state reset check failed in func and bypass on the first attempt,
since the divider and the control reset register never settle from an
unknown start with the mended stop condition (commit ``7224a45`` starts
them at a power-up state). With the PLL off in scan mode its shift run
then saw both domains held in reset by the lock hold, and commit
``49a87ef`` sets ``pll_bypass`` in shift. The release outline's check was
run again at that commit on the same build.

=====================  =====================================================
Check                  Result on every layout
=====================  =====================================================
powerup-check          2,000 of 2,000 random starts and the failing state
scan-shift-check       32 chains, PLL pins held at every scan_clk and
                       pll_ref_clk edge of shift and capture
xstate-check           control outputs known in func, bypass and shift
bench-release-period   grade and derivative: 12 of 12 runs on RTL and on
                       the final netlist at 6.944 ns
carry-table-proof      derivative: PASS
=====================  =====================================================

4 Release runs
==============

The first release runs refused the two new faults, which had no build
step, and then found that their commands failed on a clean copy as well,
since the commands themselves named the state before the mend. The
four-state fault was caught in func and bypass only, before commit
``49a87ef``. Commit ``39cf37f`` puts the state before the mend in each
fault's build and leaves the plain own check as its command. Run one at a
time at that commit, on the same build, every release run ended in
SIGNOFF PASS with 32 checks.

=====================  =========  ============  ==============  ===========
Layout                 Faults     Views equal   Record figures  Time (min)
=====================  =========  ============  ==============  ===========
release outline        13 of 13   14 of 14      21 of 21        10.8
compact outline        14 of 14   14 of 14      21 of 21        11.0
1.28 GHz grade         15 of 15   13 of 13      21 of 21        11.6
256x128 derivative     15 of 15   13 of 13      21 of 21        19.2
=====================  =========  ============  ==============  ===========

::

  SIGNOFF PASS kanpur_sst-readback: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kanpur_sst-compact-readback: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kanpur_sst_1280: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS kanpur_sst_256x128: 32 passed; not applicable: antenna, levels


5 Test tops
===========

Each test top placed eight copies of a layout's views on the chip's bump
array (for the derivative, four of its copies and four of the mended
release outline), and every routing, supply and neighbour check met. The
least neighbour hold slack is the same as before the mend in every top.

=====================  ===================================================
Test top               Least hold slack at the top (model view)
=====================  ===================================================
release outline        +6.0 ps, ``trap_out0_data[0]`` in shift at FF
compact outline        +29.4 ps, ``trap_out0_data[0]`` in shift at FF
1.28 GHz grade         +19.3 ps, ``axi_rdata[0]`` in shift at FF
256x128 derivative     +21.9 ps on its copies (``axi_rdata[0]``), +6.0 ps
                       on the release outline's copies
=====================  ===================================================

::

  PASS every neighbour check meets and agrees

6 Power-up on the final netlists
================================

``make powerup-check POWERUP_NETLIST=build/NAME/final.v`` ran the
power-up run on each layout's final netlist from 40 random starts too,
beside the RTL's 2,000 and the failing state.

=====================  ==========================================
Layout                 Result
=====================  ==========================================
release outline        rtl 2000 of 2000, fixed 1 of 1, netlist 40 of 40
compact outline        rtl 2000 of 2000, fixed 1 of 1, netlist 40 of 40
1.28 GHz grade         rtl 2000 of 2000, fixed 1 of 1, netlist 40 of 40
256x128 derivative     rtl 2000 of 2000, fixed 1 of 1, netlist 40 of 40
=====================  ==========================================

7 Test command
==============

The test command passed on a clean clone of ``cf82237`` with an empty home
folder and ``CI=true`` in 1,137 s, beside the power-up netlist runs above.
