.. ----------------------------------------------------------------------
.. integration.rst : chip integration datasheet of the block
.. ----------------------------------------------------------------------

============================
kanpur-sst integration
============================

1 Block
=======

kanpur-sst is the seam stitcher of one render channel, a hardened flat ASAP7
block (``kanpur_sst``) of about 51,000 cells with 16 ``fakeram_256x64`` and 4
``fakeregfile_128x64`` SRAM macros and the channel PLL ``u_pll``
(``channel_pll``) as a black box at its southwest corner. It runs at
1.152 GHz (868 ps) from its own PLL and is the clock source of its channel.
The render ASIC places it eight times and never opens it. Release 1.2.1
hands it over in two outlines of the same design, the release outline of
sections 2 to 10 and the compact outline of section 11. Release 1.2 is the
routed release 1.1.1 block with a functional patch that makes PLL_CONFIG
read back the setting that the PLL runs (section 6). Release 1.2.1 keeps
that layout and states where each copy must stand on the chip's bump
array, with every bump pad inside the die (sections 3 and 5). Release 1.3
keeps both outlines and adds a 1.28 GHz grade for the release outline's
site (section 12), and release 1.4 a derivative with 256x128 carry macros
for the same site (section 13). Release 1.4.1 mends all four layouts
so that the AXI outputs are low from every power-up state and the PLL sees
a fixed setting in scan (section 6), with their pins, outline and M9
unchanged. Each copy locks to
the line reference of its own channel, so the copies share no clock and no
path between copies is timed.

Each figure names the run that made it. The runs are listed below.

=====  =============================================================  ==============================================
Run    Made                                                           Record
=====  =============================================================  ==============================================
10     block layout, sign-off extraction, sign-off run, own checks    Run 10: clean rebuild, SIGNOFF PASS, no misses
11     method of the timing models, mode constraints, clock reports   Run 11: timing models for the chip
       and model top
12     method of the abstract and netlist views and their             Run 12: abstract at an eight-copy top
       eight-copy top
15     power and static drop with the PLL counted once                Run 15: power and drop, PLL counted once
16     release 1.0.1: clean rebuild, sign-off and release runs        Run 16: release 1.0.1
17     first build of the compact outline and its review              Run 17: first build of the compact outline
18     compact outline layout, sign-off run, own checks               Run 18: compact outline, SIGNOFF PASS
19     compact views and their eight-copy top                         Run 19: compact views at the eight-copy top
20     release 1.1: clean rebuild of both outlines, sign-off and      Run 20: release 1.1
       release runs
21     supply straps on M9 at 2 um, width check, drop trials          Run 21: top supply metal held to 2 um
22     release 1.1.1: clean rebuild of both outlines, sign-off and    Run 22: release 1.1.1
       release runs, views and their eight-copy top
23     PLL_CONFIG readback patched into both layouts                  Run 23: PLL_CONFIG readback patched into the
                                                                      layout
24     release 1.2: clean rebuild and patch of both outlines,         Run 24: release 1.2
       sign-off and release runs, views and their eight-copy top
25     bump model with every pad inside the die, origin trials        Run 25: bump pads inside the die, fed on every
                                                                      strap
26     release 1.2.1: clean rebuild and patch of both outlines,       Run 26: release 1.2.1
       sign-off and release runs, views and their eight-copy top
27     release 1.2.1 timed at the 1.28 GHz grade's clocks             Run 27: release 1.2.1 timed at the 1.28 GHz
                                                                      grade
28     layout attempts of the 1.28 GHz grade                          Run 28: layout attempts of the 1.28 GHz grade
29     release 1.3: both outlines rebuilt, the grade's sign-off and   Run 29: release 1.3, the 1.28 GHz grade signed
       release runs, views and their eight-copy top                   off
30     release 1.2.1's carry table read as the derivative's plan      Run 30: the carry table of release 1.2.1, read
                                                                      as a plan
31     layout attempts of the 256x128 derivative                      Run 31: layout attempts of the derivative
32     release 1.4: outlines and grade rebuilt, the derivative's      Run 32: release 1.4, the 256x128 derivative
       sign-off and release runs, views and mixed eight-copy top      signed off
33     power-up and scan mend brought up in the four layouts          Run 33: power-up and scan mend of the four
                                                                      layouts
34     release 1.4.1: the four mended layouts, sign-off and release   Run 34: release 1.4.1, the four mended layouts
       runs, views and their eight-copy tops
=====  =============================================================  ==============================================

Runs 11 and 12 first read the layout of run 08 and describe how the views and
the test top are made. Their scripts were rerun unchanged on the run 10
layout, and the figures of the views, the forwarded clocks and the test top
in this note come from that rebuild, named run 10 views below. Release 1.1.1
changed only the supply metal above M8 (run 21). Its views (run 22) give the
supply pins and bump sites of section 5, and their clock arrivals lie
within 0.2 ps of the run 10 views. Release 1.2 adds 123 cells in free sites
and leaves every port, pin, supply shape and old cell in place, and its
views (run 24) give the figures of section 10. Release 1.2.1 rebuilt the
same layout byte for byte (run 26) and changed only the bump model of the
drop and the test top. Every timing,
power and drop figure rests on the abstract SRAM models and the project's PLL
views, so each is an estimate.

2 Views
=======

The text views that the chip reads are committed in ``handoff/`` with each
release, so that the chip takes them from a release rather than from a
build. ``make handoff`` writes every view into ``handoff/`` in the build
folder from the final database (from release 1.2 that of the ``patch``
stage) and the sign-off extraction, with the scripts in ``flow/``, and ``make handoff-views`` copies
the generated text views into the committed folder. Each generated view
starts with a banner that names its generator and holds no date or path, so
a rebuild of the same layout gives the same text. The release run compares
each committed view with the one just built (its ``rebuilt`` check, Liberty
figures within 1%). The committed views are listed below.

=====================================  ===============================================  ===============================
File in ``handoff/``                   Contents                                         Written by
=====================================  ===============================================  ===============================
kanpur_sst.lef                         abstract with signal and supply pins             write_abstract.tcl and
                                                                                        abstract_supply.tcl
kanpur_sst_ss.lib, _tt, _ff            functional models at SS, TT and FF               write_timing_model.tcl and
                                                                                        write_model_arcs.py
kanpur_sst_bypass_ss.lib, _tt, _ff     bypass models at SS, TT and FF                   the same
kanpur_sst_shift_ss.lib, _tt, _ff      shift models at SS, TT and FF                    the same
kanpur_sst_func.sdc, _bypass, _shift   constraints of each mode                         handoff_sdc.tcl
kanpur_sst_chip.sdc                    chip clocks of one copy (section 8)              written by hand, copied into
                                                                                        the build
=====================================  ===============================================  ===============================

Each model is written in a session of its own, with one corner loaded and
without the input drivers of the constraints, so that the fast models keep
the fast clock-to-output and no arc holds the clock port's driving cell. The
views that stay build products, because the repository holds no layout,
netlist or parasitics, are listed below. ``make handoff-sums`` prints their
sizes and SHA-256, and the release record gives them for each release.

=====================================  ===============================================  ===============================
File in the build's ``handoff/``       Contents                                         Written by
=====================================  ===============================================  ===============================
kanpur_sst.gds                         merged layout, SRAM macros and PLL left empty    copy of the final GDS    
kanpur_sst.v                           netlist of the final database                    write_abstract.tcl
kanpur_sst_ss.spef, _tt, _ff           parasitics, one file per corner                  copy of the sign-off extraction
reports/arcs_*.rpt                     arcs of each model and who wrote them            write_model_arcs.py
reports/clocks_*.rpt and .json         clock arrivals and port slack, SS and FF         handoff_clocks.tcl
=====================================  ===============================================  ===============================

The kit has one set of extraction rules, so the three SPEF files are
identical. Each mode's SDC is the project's constraints with the sourced files
written in place and the budget register of each tree named (section 7), so
it reads without the sign-off tool's SDC procedures. It must be read on the
routed block with propagated clocks. The figures of the views, the forwarded
clocks and the test top in this note come from the run 10 layout, which the
release runs rebuild unchanged.

3 Placement of eight copies
===========================

The test top of run 12 places, supplies and routes eight copies of the
abstract and reads nothing but the technology LEF, the cell LEFs and the
abstract. It was rebuilt on the run 10 abstract, with the arrangement below.

===============================  ===================================================
Item                             Run 10 views
===============================  ===================================================
copies                           two rows of four, ``channel0`` to ``channel7``, west
                                 to east, then south to north
orientation                      R0 for every copy
copy pitch                       253.152 um by 218.160 um
gaps between columns and rows    20.196 um and 24.030 um
copy origins                     on a 0.432 um by 2.16 um grid
neighbour cells                  one per signal pin, 2 um outside its edge
chip signal layers               M2 to M7
===============================  ===================================================

The origin grid is a common multiple of the site, the rows and the M4 and M5
track pitches, so every pin lies on a track of the top. The north edge has no
pins, so the gap between rows serves the south pins of the upper row.

From release 1.2.1 the copies share one bump array (section 5), so they
stand a whole number of 50 um bump pitches apart, and the test top draws
the array's 16 um pads on the Pad layer. The arrangement of run 26 is given
below.

===============================  ===============================  ===============================
Item                             Release views                    Compact views
===============================  ===============================  ===============================
copy pitch                       250.128 x 250.560 um             250.128 x 200.880 um
bump pitches between copies      5 x 5                            5 x 4
least gaps, columns and rows     17.172 and 56.430 um             34.560 and 21.060 um
largest offset from the array    0.384 um in x, 0.560 um in y     0.384 um in x, 0.880 um in y
pads of each copy                19 VDD, 19 VSS, 1 PLL ground,    15 VDD, 11 VSS, 1 PLL ground,
                                 2 ``VDD_PLL``                    2 ``VDD_PLL``
===============================  ===============================  ===============================

The offset comes from the copy grid and is checked against the 1 um that
the test top allows. Each pad of the array that overlaps a copy must lie
wholly inside it, match a pad of the block's drop model, and land on as
many M9 straps of its own net as the model. The package joins the copies'
VDD and VSS, so on the die each copy is fed by its own pads alone. The
checks of the test top ended as follows.

==========================================  =================================================
Check                                       Run 10 views
==========================================  =================================================
signal nets routed, pins met from outside   5,608 of 5,608 each
opens, router violations, wires in a copy   0, 0 and 0
M9 supply shapes reached from above         VDD 152 of 152, VSS 168 of 168, VDD_PLL 16 of 16
PLL ground reached, VDD_PLL kept apart      8 of 8 copies each
==========================================  =================================================

The release 1.2.1 tops (run 26) replaced the check of M9 shapes reached by
the checks of the pads above, and passed the rest as before.

==========================================  ==========================  ==========================
Check                                       Release views               Compact views
==========================================  ==========================  ==========================
pads inside one copy, on the model          328 of 328, 8 of 8 copies   232 of 232, 8 of 8 copies
vias under a pad off a pin of its net       0 of 1,000                  0 of 712
PLL ground reached, VDD_PLL kept apart      8 of 8 copies each          8 of 8 copies each
==========================================  ==========================  ==========================

The test top did not show mirrored or rotated copies (the abstract carries no
SYMMETRY statement and was placed in R0 only), the congestion of real chip
channels (the neighbours stood next to the pins), the chip's wires in timing,
the drop on the chip grid, the density rules of M5 and Pad, or a merged GDS
of the top with its DRC deck and LVS.

4 Outline, pins and keep-out
============================

The block is a frozen rectangle of 232.956 x 194.130 um with its origin at
the southwest corner. The abstract closes M1 to M8 and the six threshold
implant layers with one obstruction each over the whole outline, so the chip
places and routes nothing across a copy below M9. M9 is left open, because
the block holds nothing but supply metal there and every M9 shape of each
supply net is part of that net's pin, which the writer checks.

Signal pins stand on M4 (west and east) and M5 (south) inside the closed
layers at the outline, and are entered from outside. Every port is buffered
beside its pin. The pins are listed below (abstract of the run 10 views, in
um from the block origin).

=======================================  =====  =====  ====  ==========================
Ports                                    Edge   Layer  Pins  Place
=======================================  =====  =====  ====  ==========================
``trap_in0_*``                           west   M4     130   y = 135.8 to 177.8
``trap_in_clk``                          west   M4     1     y = 96.1
``trap_in1_*``                           west   M4     130   y = 68.5 to 95.1
``pll_ref_clk``, ``pll_bypass``          west   M4     2     y = 37.3 and 37.2
``trap_out0_*``                          east   M4     130   y = 99.1 to 192.1
``trap_out_clk``                         east   M4     1     y = 96.8
``trap_out1_*``                          east   M4     130   y = 2.0 to 95.1
``axi_*``, ``axi_clk``, ``*_rst_n``      south  M5     110   x = 48.1 to 140.5
``scan_*``                               south  M5     67    x = 140.6 to 230.9
=======================================  =====  =====  ====  ==========================

The block was timed with every input driven by ``BUFx2_ASAP7_75t_R`` and
every output loaded with 4 fF. The models take the chip's own drivers. The
PLL and its keep-out inside the block are given below.

==============================  ===================================================
Item                            Run 10 layout (um)
==============================  ===================================================
``u_pll``, R0                   origin (1.088, 1.088), 40 x 30
placement, M1 to M5 keep-out    (0, 0) to (46.088, 36.088)
M8 and M9 over PLL and halo     ``VDD_PLL`` and ``VSS`` only
==============================  ===================================================

The keep-out lies inside the whole-outline obstructions, so the chip needs
none of its own below M9. On the layer above M9, the test top kept every
other net 3 um from the ``VDD_PLL`` bumps.

5 Supplies and bumps
====================

The three supply pins are on M9, and the chip joins them from the bump layer
above. Every M9 shape is at most 2.000 um wide, the kit's maximum for M8 and
M9, and a chip grid that lands on them should keep to the same rule. The
pins are listed below (release 1.1.1 views, run 22).

=========  ======  ================================================================  ===================
Pin        Type    Shapes on M9 (um)                                                 Chip connection
=========  ======  ================================================================  ===================
VDD        power   36 straps 2.0 wide at 6.25 pitch, centres at x = 5.463 + 6.25 n,  core bumps
                   the 7 west of x = 45 starting at y = 37.088
VSS        ground  36 straps 2.0 wide at 6.25 pitch, centres at x = 8.588 + 6.25 n,  core bumps
                   the 7 west of x = 48 starting at y = 37.088
VSS        ground  PLL ground, 3 straps 2.0 x 21.6, centres at x = 14.838, 21.088    one bump of its own
                   and 27.338, y = 7.764 to 29.364, each continued to the core
                   strap above it
VDD_PLL    power   2 straps 1.6 x 21.6, centres at x = 9.088 and 33.088, y = 2.804     two bumps of its own
                   to 24.404
=========  ======  ================================================================  ===================

The PLL ground straps are a second port of the VSS pin. ``VDD_PLL`` is at core
voltage and must be connected to its own two bumps and nothing else, never to
the chip's VDD grid, and each copy needs its own PLL ground bump.

The isolation of ``VDD_PLL`` was checked as follows.

================================  ====================================================  ============
Check                             Result                                                Run
================================  ====================================================  ============
sign-off LVS                      0 shorts, 0 of 68,962 nets open                       10
sign-off supply grid              ``VDD_PLL`` fed, 0 pins or shapes cut off             10
``scripts/vddpll_isolation.tcl``  ``VDD_PLL`` on ``u_pll/VDD_PLL`` alone, 2 bump pins    10
                                  on its straps, 14 shapes (8 on M9, 6 on M8) inside
                                  the PLL halo, 0 shapes of other nets touching it
test top isolation check          8 of 8 copies with ``VDD_PLL`` on its own two bumps   10 views
================================  ====================================================  ============

The kit has no LVS deck, so LVS traced the metal to the pins of the cells
and of the SRAM and PLL abstracts, and the isolation inside the PLL rests on
its view.

The chip's bump array carries 16 um pads at 50 um on each net, with the
VSS pads 25 um north and 3.125 um west of the VDD pads (kanpur-sst
specification, section 13.1). The chip must place each copy so that a VDD
pad of its array stands at (17.963, 9.500) um from the copy's origin, to
within 0.75 um in x, and every pad then lies inside the die. Each pad
joins the three M9 straps of its net that lie wholly under it. The three
PLL pads of each copy stand off the array at the places below, and the
array sites closer than 24 um to them are left empty. The pads of the
release outline are listed below (run 26 layout).

=========  =====  =====================================================================
Net        Pads   Centres (um)
=========  =====  =====================================================================
VDD        19     x = 17.963 + 50 m, y = 9.500 + 50 n, except (17.963, 9.500)
VSS        19     x = 14.838 + 50 m, y = 34.500 + 50 n, except (14.838, 34.500)
VSS        1      PLL ground, (21.088, 34.390)
VDD_PLL    2      (9.088, 13.604) and (33.088, 13.604)
=========  =====  =====================================================================

``make bump-sites`` (``scripts/checks_power.mk``) writes the pads with
``scripts/bump_sites.py`` from the routed DEF for the ``[power]`` sources
of the sign-off configuration, and refuses a pad that crosses the die edge.
``make bump-sites-check`` compares the committed sources with them.

6 PLL, resets and modes
=======================

The PLL's views are the project's own, from the analog team's data sheet
(kanpur-sst specification, section 11), so every PLL figure is an estimate.
The block relies on ``clk_out`` staying low until the first lock, which the
analog team has yet to confirm. The three timed modes are set by static pins
as below.

======  ==========  =========  =======  ============================  ===========================
Mode    pll_bypass  scan_mode  scan_en  Core tree and trap clocks     Control tree and ``axi_clk``
======  ==========  =========  =======  ============================  ===========================
func    0           0          0        PLL, 1.152 GHz                core / 2, 576 MHz
bypass  1           0          0        ``pll_ref_clk``, 144 MHz      ``pll_ref_clk`` / 2, 72 MHz
shift   any         1          1        ``scan_clk``, 100 MHz         ``scan_clk``, 100 MHz
======  ==========  =========  =======  ============================  ===========================

Capture is timed in shift, and the 32 scan chains take 4.0 ns outside each
way. ``pll_bypass`` may change only while ``core_rst_n`` and ``ctrl_rst_n``
are asserted, ``scan_mode`` only while all three resets are, and the
neighbours must then be idle, because the forwarded clocks switch too.

From release 1.4.1 the PLL sees a fixed setting in scan. While ``scan_mode``
is 1 its pins hold enable 0, fb_div 8 and bw_sel 0, whatever the scan chains
load, so the PLL is off and its lock low through shift and capture. The
lock hold then keeps the core and control domains in reset unless
``pll_bypass`` is 1, so scan tests that release them set it. After a scan
test
the chip clears ``scan_mode`` with all three resets asserted and starts the
block as below, and ``ref_rst_n`` restores the reset setting.

The resets are asynchronous and active low, and each is synchronized by
three flip-flops on the clock of its domain. Every reset must stay asserted
for at least 8 reference cycles (55.6 ns) while the clock of its domain runs.
The start-up order is as follows (kanpur-sst specification, sections 10.2
and 10.3).

1. Power up with all three resets asserted, ``pll_bypass`` and ``scan_mode``
   at 0 and the line reference running on ``pll_ref_clk``.
2. Release ``ref_rst_n``. The PLL leaves reset with fb_div 8, bw_sel 0 and
   enable 1 and locks without software.
3. Release ``core_rst_n`` and ``ctrl_rst_n`` once ``trap_in_clk`` and
   ``trap_out_clk``, which start at the first lock, have run 64 edges. The
   core and control domains stay in reset until the synchronized lock is
   seen, and the neighbours ignore every output until then. From release
   1.4.1 the AXI readies and valids are low from the 64th edge on, whatever
   the power-up state, and the first ``axi_clk`` edge after the release
   finds them low.

A later loss of lock resets nothing and sets the sticky lock-lost bit. The
PLL registers are summarized below (kanpur-sst interface, section 5.2).

==========  ======  ===========================================================================
Register    Offset  Fields (bits, reset value)
==========  ======  ===========================================================================
STATUS      0x004   lock (0), lock_lost (1, cleared by writing 1), bypass (2), busy (3)
PLL_CONFIG  0x008   fb_div (5:0, 8, from 1 to 8), bw_sel (9:8, 0), enable (16, 1)
==========  ======  ===========================================================================

PLL settings change only in bypass, where the PLL clocks nothing. A
PLL_CONFIG write outside bypass, while busy or with fb_div outside 1 to 8
returns SLVERR. To enter bypass the chip asserts ``core_rst_n`` and
``ctrl_rst_n``, sets ``pll_bypass`` and releases them. Software then writes
PLL_CONFIG and waits for busy low and STATUS lock. Bypass is left in the five
steps of the kanpur-sst specification, section 10.3, and the block then stays
in reset until the PLL has locked with the new settings.

From release 1.2 a PLL_CONFIG read returns the fb_div, bw_sel and enable
that the PLL runs, whenever busy is low: after power-up, after a write has
completed, after ``ctrl_rst_n`` alone, after ``ref_rst_n`` alone (the reset
setting 0x0001_0008) and after a return from bypass (kanpur-sst interface,
section 5.2). Firmware therefore needs no copy of the setting. After a
return from bypass it checks the setting as follows.

1. Wait until STATUS reads lock 1 and busy 0. The block leaves reset only
   once the PLL has locked, so the first access already finds lock set.
2. Read PLL_CONFIG and compare it with the setting written in bypass.
3. If they differ, for example after a ``ref_rst_n`` in between, enter
   bypass again and write the setting.

While busy is high, a read may return the setting from before the write or
the new one. Release 1.1.1 and earlier return the last accepted value, and
the reset value after ``ctrl_rst_n``, whatever the PLL runs.

7 Forwarded clocks
==================

The block forwards ``trap_in_clk`` (west) and ``trap_out_clk`` (east) from
the core tree and ``axi_clk`` (south) from the control tree, as generated
clocks on their ports at the rates of section 6. The port budgets (350 ps
outside on the trapezoid ports and 870 ps on AXI4-Lite, each way) count from
the budget register of each tree, whose arrival lies nearest the tree's mean
(chosen at SS), not from the forwarded clock pin. The tree means and the
offsets of the forwarded clocks from them are given below in ps (clock
reports of the run 10 views, an estimate), each latency midway between early
and late.

========================  =======  =======  =========  =========  ========  ========
Figure                    func SS  func FF  bypass SS  bypass FF  shift SS  shift FF
========================  =======  =======  =========  =========  ========  ========
core tree mean            282.7    187.9    320.9      210.5      394.2     239.0
control tree mean         274.5    172.6    312.7      195.2      394.2     239.0
``trap_in_clk`` offset    +59.3    +35.0    +59.3      +35.0      +59.3     +35.0
``trap_out_clk`` offset   +39.1    +21.4    +39.2      +21.4      +39.1     +21.4
``axi_clk`` offset        +26.2    +15.6    +26.2      +15.6      +25.0     +6.2
========================  =======  =======  =========  =========  ========  ========

A positive offset means that the port's edge comes later than the edge that
the budgets count from, so a neighbour timed from the budgets rather than the
models adds the offset of its port. In shift both trees are the scan tree.

The control divider takes its clock from the first repeater of the core
trunk, and chains of clock buffers delay the control and reference trees
into the arrival window of the core registers (kanpur-sst specification,
section 14.1). In functional mode the reference chain also delays the 28
reference-domain registers against the PLL's reference pin. ``pll_ref_clk``
reaches ``u_pll/ref_clk`` at 38.1 ps (SS) and 21.6 ps (FF), and the reference
registers at 338.2 ps and 214.6 ps, so these registers launch the PLL
settings (``enable``, ``fb_div``, ``bw_sel``) about 300 ps at SS and 193 ps
at FF after the edge on which the PLL samples them. The delay is taken from
the setup slack of a 6.944 ns path and adds to its hold slack. In run 10 the
setting paths keep 6,278.8 ps of setup slack at SS (``pll_enable`` to
``u_pll/enable``) and 205.9 ps of hold slack at FF (``pll_bw_sel[1]`` to
``u_pll/bw_sel[1]``). They end on the project's PLL view, so both are
estimates.

8 Timing models
===============

Each of the nine models was written in its own session from the mode's
constraints without ``set_driving_cell``, on the sign-off extraction, with
every port arc related to ``pll_ref_clk`` (``scan_clk`` in shift). The
functional session gives the PLL view a zero-delay arc from ``ref_clk`` to
``clk_out`` and generates the core clock from ``pll_ref_clk`` with
``-multiply_by 8``, the PLL's multiplication at fb_div 8. That phase is an
assumption, so every arc through the PLL is an estimate.

The chip creates the clock that reaches each copy's ``pll_ref_clk`` at its
own 144 MHz (6.944 ns), sources ``handoff/kanpur_sst_chip.sdc`` and calls it
once per copy, as below.

::

  source kanpur_sst_chip.sdc
  create_clock -name line_reference_0 -period 6944 [get_ports line_reference_0]
  kanpur_sst_clocks u_channel_0 func line_reference_0

The template generates the core and control clocks on the copy's
``pll_ref_clk`` pin with the ratios of the mode (x8 and x4 in func, the PLL's
multiplication and the divider), each forwarded clock on its own pin, propagated clocks, 26 ps setup and 8 ps hold uncertainty and 5% cell
derates on the copy. The model's delay arcs are nominal, while its checks
already hold the block's derates (5% on cells and nets, 10% on the SRAM
macros). The false paths keep the trapezoid ports on the core tree and the
AXI4-Lite ports on the control tree.

The model writer relates every trapezoid and AXI4-Lite port and both
trapezoid clocks to the reference. It cannot follow a clock through the
control divider, so ``flow/write_model_arcs.py`` builds the ``axi_clk`` arc
from nominal arrivals measured in the same session at 6 slews and 7 loads,
marked as an estimate in the Liberty text, and refuses a writer's clock arc
more than 2 ps from the measured arrivals. Each model has 260 trapezoid
checks and as many output arcs, 38 AXI4-Lite checks and 41 output arcs, and
none for the 27 AXI4-Lite inputs that the block never reads. The arcs of
each SS model, which the TT and FF models share, are counted below (run 10
views).

============================  =======  ===========  ===============  ================================
Model                         Written  Measured     Writer's clock   Reference and clock ratios
                                                    arcs, worst gap
============================  =======  ===========  ===============  ================================
``kanpur_sst_ss.lib``         1,337    2, axi_clk   0.72 ps          pll_ref_clk, core x8, control x4
``kanpur_sst_bypass_ss.lib``  1,337    2, axi_clk   0.55 ps          pll_ref_clk, core /1, control /2
``kanpur_sst_shift_ss.lib``   1,343    none         0.66 ps          scan_clk, every tree /1
============================  =======  ===========  ===============  ================================

The models are safe but pessimistic on outputs. The block credits the clock
path that an output's launching register shares with the budget register,
which no top can credit across two arcs of a model. In func the inputs also
lose the spread of the ``pll_ref_clk`` port buffer. The credit that the test
top lost against the block is given below in ps (run 10 views, an estimate).

============================  =======  =======  =========  =========  ========  ========
Pin                           func SS  func FF  bypass SS  bypass FF  shift SS  shift FF
============================  =======  =======  =========  =========  ========  ========
inputs, both pins             3.3      1.9      0.0        0.0        0.0       0.0
``trap_out0_data[0]``         23.4     15.0     23.6       15.0       35.4      19.5
``axi_rdata[0]``              43.6     23.7     43.8       23.6       16.1      7.3
============================  =======  =======  =========  =========  ========  ========

The test top of run 11 holds eight model copies, with neighbour registers on
the forwarded clocks at ``trap_in0_data[0]``, ``trap_out0_data[0]``,
``axi_wdata[0]`` and ``axi_rdata[0]``, 4 fF on every net that a copy drives
and no wires. All eight copies gave the same slack and every check met. The
slack differed from the block's by the credit above and a rest that the
comparison allows up to 3 ps. The test top was rebuilt on the models of the
run 10 views, and its comparison ended in ``PASS every neighbour check meets
and agrees``. The least slack at the top and the largest rest are given below
in ps (run 10 views, an estimate).

======  ======  =============================  ============================  ============
Mode    Corner  Least setup slack              Least hold slack              Largest rest
======  ======  =============================  ============================  ============
func    SS      425.7, ``trap_in0_data[0]``    51.7, ``trap_out0_data[0]``   1.2
func    FF      642.3, ``trap_in0_data[0]``    10.6, ``trap_out0_data[0]``   1.1
bypass  SS      6,501.6, ``trap_in0_data[0]``  51.5, ``trap_out0_data[0]``   1.2
bypass  FF      6,718.3, ``trap_in0_data[0]``  10.7, ``trap_out0_data[0]``   1.1
shift   SS      9,546.0, ``trap_in0_data[0]``  39.9, ``trap_out0_data[0]``   1.0
shift   FF      9,769.8, ``trap_in0_data[0]``  6.0, ``trap_out0_data[0]``    1.1
======  ======  =============================  ============================  ============

The tightest check is hold into the rasterizer in shift at FF, +6.0 ps at the
top, where the models lose 19.5 ps of clock-path credit. Timed in func at SS
as flat netlists with their extraction, the eight copies credit the shared
clock path and read better than the models by the amounts below in ps (run 10
views, an estimate).

======================  =====  =====
Pin                     Setup  Hold
======================  =====  =====
``trap_in0_data[0]``    30.4   29.1
``trap_out0_data[0]``   26.0   22.9
``axi_wdata[0]``        40.2   39.1
``axi_rdata[0]``        42.3   38.7
======================  =====  =====

9 Power and static drop
=======================

The sign-off power check of run 15 ran the workload test on the final netlist
in func at SS, on the run 10 layout. The power of each SRAM instance is its
abstract Liberty power plus the ``macro_mw`` of its master in the locked
limits of the sign-off configuration. The PLL counts once, with the 4 mW that
its own Liberty view states as leakage, and no ``macro_mw`` is added for it.
The static drop is computed at that same power. The power splits as below
(run 15, an estimate).

======================  =====  ============  ====================  ==========
Consumer                Count  Liberty (mW)  macro_mw added (mW)   Total (mW)
======================  =====  ============  ====================  ==========
``fakeram_256x64``      16     51.8          24.0, 1.5 each        75.8
``fakeregfile_128x64``  4      25.4          4.8, 1.2 each         30.2
``channel_pll``         1      4.0           none                  4.0
all macros              21     81.2          28.8                  110.0
standard cells          n/a    31.7          none                  31.7
whole block             n/a    112.9         28.8                  141.7
======================  =====  ============  ====================  ==========

The kanpur-sst specification, section 13, takes 1.5 mW for each 256x64 SRAM
and 1.2 mW for each 128x64 register file in the drop. The sign-off check adds
these figures to the abstract Liberty power of each macro, so each SRAM
counts 4.7 mW and each register file 7.6 mW, and the drop below overstates
the specification's case. The ``VDD_PLL`` drop comes from the PLL view's
4 mW alone. The static drop with ideal supplies at the pads of section 5,
against the 2% limit, is given below (run 26, an estimate). Releases 1.1.1
and 1.2 fed each pad on one strap and gave 1.69% on VDD and 1.51% on VSS
(runs 22 and 24).

=========  ======================  ==================  ================================================
Net        Load                    Drop                Worst place (um)
=========  ======================  ==================  ================================================
VDD        all but the PLL         0.82% (5.19 mV)     ``u_lane_input0.u_buffer_high.u_macro`` (16.06, 176.352)
VSS        the whole block         0.95% (5.98 mV)     ``u_lane_input1.u_buffer_high.u_macro`` (16.06, 108.576)
VDD_PLL    the PLL                 0.61% (3.81 mV)     ``u_pll`` (21.088, 13.604)
=========  ======================  ==================  ================================================

The drop over the die, with the pads drawn, is given in
``runs/kanpur_sst-readback_drop_vdd.png`` and ``_drop_vss.png``.

10 Status and open items
========================

The current status of the block stands in the status section of the
project's README. The sign-off figures of the release outline in release
1.2.1 are given below, with timing in ps, and every timing figure is an
estimate. Run 26 rebuilt the release 1.1.1 layout from the frozen sources
and patched it, to the layout of release 1.2 (run 24) byte for byte. The
compact outline's figures are those of section 11.

============================================  ==================================  ===
Figure                                        Value                               Run
============================================  ==================================  ===
whole sign-off run                            SIGNOFF PASS, 30 checks passed,     26
                                              ``record`` written
release run                                   SIGNOFF PASS, 32 checks passed      26
layout against release 1.1.1 (``frozen``)     123 cells added, 0 removed,         26
                                              resized or moved, 182 nets
                                              rerouted, M8 to M9 unchanged
committed views equal to the build            14 of 14                            26
planted faults caught                         11 of 11                            26
setup slack, func, SS, TT, FF                 +28.3, +189.0, +245.7               26
setup slack, bypass, SS, TT, FF               +765.1, +800.9, +821.4              26
setup slack, shift, SS, TT, FF                +3,483.4, +3,656.2, +3,753.1        26
hold slack, func and bypass, SS, TT, FF       +28.1, +13.3, +2.1                  26
hold slack, shift, SS, TT, FF                 +16.1, +13.3, +2.1                  26
control insertion, func SS and FF             300.6 and 188.1                     26
router violations and judged DRC markers      0 and 0                             26
DRC deck windows run                          96 of 480                           26
M8 and M9 shapes wider than 2.000 um          0                                   26
own checks                                    every one passed                    26
============================================  ==================================  ===

Run 10 was built under the present constraints, which hold no exceptions on
the synchronizer first stages, so the bypass and shift views come from the
constraints that the layout was repaired under. The release and the items
that stay open are listed below.

* Release 1.2.1 (run 26) rebuilt the release 1.1.1 layouts and patched them,
  compared each patched layout with the rebuilt base, reran every check
  with the release bars, compared the committed views and the figures of
  ``runs/signoff.csv`` with the build, and planted the eleven faults of the
  own checks and the testbench in each outline (twelve in the compact
  outline, with the bump plan's), and passed. What follows
  stays open after it.
* PLL_CONFIG follows a change that ``ref_rst_n`` makes at the PLL pins
  within seven control edges, so firmware reads it after that reset once
  the block is out of reset, as in section 6.
* The kit deck marks M8 and M9 only above 4 um, so the 2.000 um maximum of
  section 5 rests on the project's supply width check and on a run of the
  deck on M8 to M9 of the whole layout (run 21). The patch left M8 to M9
  unchanged.
* The worst hold slack is +2.1 ps at FF, and the test top reads the hold into
  the rasterizer at +6.0 ps in shift at FF (section 8).
* The kit has no antenna rules. The drop is static, and the power leaves out
  glitches, because its activity comes from a simulation without delays.
* The models were not read in another timer and the TT models not at the
  test top, and the flat copies ran for func at SS only. The test top was run
  again on the release views in run 26.

11 Compact outline
==================

Release 1.2.1 also hands over the block in a compact outline of 215.568 x
179.820 um (38,763.4 um2), built from the same netlist at 62% starting
utilization (kanpur-sst specification, section 12.2) and patched as the
release outline. The chip may place eight copies of either outline.
Everything in sections 1 to 10 holds for the compact outline, with the
differences given here. Its figures come from the layout of run 18 with the
supply metal of run 21 and the patch of run 23, rebuilt in runs 24 and
26, whose views run 26 placed at the eight-copy test top, and each rests on the
abstract SRAM models and the project's PLL views, so each is an estimate.

11.1 Views
----------

The committed text views of the compact outline stand in
``handoff/compact/`` under the same file names as in ``handoff/``, and
``make OUTLINE=compact handoff`` writes them with the build products into
``build/kanpur_sst-compact-readback/handoff/``. The chip clock template
``handoff/kanpur_sst_chip.sdc`` serves both outlines. The build products of
run 24 are listed below, and run 26 gave the same files.

=====================  ===========  ====================================================================
File                   Bytes        SHA-256
=====================  ===========  ====================================================================
kanpur_sst.gds         107,802,292  11fedb59e5ff02bc63d9bccf08e09637c8abe94dad42648bfaa31137148e2c0e
kanpur_sst.v           12,945,495   2341a484c9f44378eff477a5c0347c0bf681234f8a4b01a3e168ea5b09db285f
kanpur_sst_ss.spef     124,334,148  b3de200584c38680a20a3f88bcacdf3a1910011fa65b2e32c6acc625c78c4ecf
=====================  ===========  ====================================================================

The TT and FF SPEF files equal the SS file, as in the release outline.

11.2 Outline and pins
---------------------

The PLL and its keep-out are those of section 4. The pins keep their edges,
layers and order, and their ranges follow the lower die, as listed below
(compact abstract, in um from the block origin).

=======================================  =====  =====  ====  ==========================
Ports                                    Edge   Layer  Pins  Place
=======================================  =====  =====  ====  ==========================
``trap_in0_*``                           west   M4     130   y = 121.4 to 163.3
``trap_in_clk``                          west   M4     1     y = 90.8
``trap_in1_*``                           west   M4     130   y = 54.2 to 87.9
``pll_ref_clk``, ``pll_bypass``          west   M4     2     y = 37.3 and 37.2
``trap_out0_*``                          east   M4     130   y = 92.0 to 177.8
``trap_out_clk``                         east   M4     1     y = 89.2
``trap_out1_*``                          east   M4     130   y = 2.0 to 87.9
``axi_*``, ``axi_clk``, ``*_rst_n``      south  M5     110   x = 48.1 to 131.8
``scan_*``                               south  M5     67    x = 131.9 to 213.5
=======================================  =====  =====  ====  ==========================

11.3 Supplies and bumps
-----------------------

The supply pins on M9 are listed below (release 1.1.1 views, run 22).

=========  ======  ================================================================  ===================
Pin        Type    Shapes on M9 (um)                                                 Chip connection
=========  ======  ================================================================  ===================
VDD        power   34 straps 2.0 wide at 6.25 pitch, centres at x = 5.463 + 6.25 n,  core bumps
                   the 7 west of x = 45 starting at y = 37.088
VSS        ground  33 straps 2.0 wide at 6.25 pitch, centres at x = 8.588 + 6.25 n,  core bumps
                   the 7 west of x = 48 starting at y = 37.088
VSS        ground  PLL ground, 3 straps 2.0 x 21.6 as in section 5                   one bump of its own
VDD_PLL    power   2 straps 1.6 x 21.6, as in section 5                              two bumps of its own
=========  ======  ================================================================  ===================

The chip must place each compact copy so that a VDD pad of its array
stands at (30.463, 15.000) um from the copy's origin, to within 0.75 um in
x, and every pad then lies inside the die. The die edges fall between pad
columns and rows, so the die holds four columns of each net, the first of
them 11 to 14 um east of the elastic buffers. The pads are listed below
(run 26 layout). Releases 1.1 to 1.2 let the east pads reach 4.1 um (VDD)
and 1.0 um (VSS) past the die edge. Release 1.2.1 needs no pad outside the
die.

=========  =====  =====================================================================
Net        Pads   Centres (um)
=========  =====  =====================================================================
VDD        15     x = 30.463 + 50 m, y = 15.000 + 50 n, except (30.463, 15.000)
VSS        11     x = 27.338 + 50 m, y = 40.000 + 50 n, except (27.338, 40.000)
VSS        1      PLL ground, (21.088, 34.390)
VDD_PLL    2      (9.088, 13.604) and (33.088, 13.604)
=========  =====  =====================================================================

The isolation of ``VDD_PLL`` was checked as in section 5. The sign-off LVS
found 0 shorts and 0 of 67,858 nets open, the project's isolation check
found ``VDD_PLL`` on ``u_pll/VDD_PLL`` alone with 14 shapes inside the PLL
halo and no shape of another net touching it, and the test top found
``VDD_PLL`` on its own two bumps in 8 of 8 copies (runs 18 and 19).

11.4 Clocks, power and drop
---------------------------

The clock figures and the power of the compact outline are listed below
against the release outline, from the PLL pin in ps. The reference
registers carry no new sink, so their row is that of run 22.

========================================  ===================  ===================
Figure                                    Release, run 26      Compact, run 26
========================================  ===================  ===================
core insertion, func SS and FF            342.1 and 225.6      338.5 and 223.1
core skew, func SS and FF                 61.3 and 46.1        54.1 and 41.1
control insertion, func SS and FF         300.6 and 188.1      319.2 and 200.6
control skew, func SS and FF              6.9 and 4.9          8.9 and 7.2
reference registers, func SS and FF       339.2 and 215.3      353.7 and 224.7
power on the workload at SS               141.7 mW             141.0 mW
static drop, VDD / VSS / VDD_PLL          0.82 / 0.95 / 0.61%  1.56 / 1.39 / 0.61%
worst setup slack, func SS                +28.3                +39.5
worst hold slack, FF                      +2.1                 +6.9
========================================  ===================  ===================

The compact outline's worst drop is at the west elastic buffers, 9.84 mV
on VDD at ``u_lane_input1.u_buffer_high.u_macro`` (16.06, 94.656) and
8.79 mV on VSS at ``u_lane_input0.u_buffer_high.u_macro`` (16.06, 161.664)
um (run 26). The drop maps with the pads are
``runs/kanpur_sst-compact-readback_drop_vdd.png`` and ``_drop_vss.png``.

The reference registers launch the PLL settings about 318 ps (SS) and
204 ps (FF) after the edge on which the PLL samples them, against 300 and
193 ps in the release outline. The setting paths keep 6,313.4 ps of setup
slack at SS and 213.0 ps of hold slack at FF (run 18).

11.5 Eight copies
-----------------

The test top of run 26 placed eight copies of the compact abstract in two
rows of four on one bump array and routed it as in section 3. Every signal
net was routed (5,608 of 5,608) with no open and no router violation, every
pin was reached from outside its copy, every pad lay inside its copy and
matched the block model, and the PLL ground and the ``VDD_PLL`` isolation
held in 8 of 8 copies. The
model top met every neighbour check and agreed with the block within 1.7 ps
beyond the clock-path credit. Its least hold slack is 29.4 ps into the
rasterizer in shift at FF (6.0 ps for the release views), and its least setup
slack in func at SS is 453.6 ps at ``trap_in0_data[0]``.

12 1.28 GHz grade
=================

Release 1.3 adds a 1.28 GHz grade of the block for channels that run
4,096-pixel lines at 1.25 MHz (kanpur-sst specification, section 17). It
is release 1.2's function, the PLL_CONFIG readback included, synthesized
and laid out again at 781.25 ps in the release outline, and it is a
drop-in for the release outline's site on the chip's bump array. Its
figures come from run 29, and each rests on the abstract SRAM models and
the project's own PLL views, so each is an estimate.

12.1 Clocks and reference
-------------------------

The chip supplies a 160 MHz line reference (6.25 ns) to ``pll_ref_clk``.
The PLL multiplies it by 8 as before, so the core runs at 1.28 GHz and the
control tree and ``axi_clk`` at 640 MHz. The reset value of PLL_CONFIG,
the register map and the start-up and bypass sequences of section 6 are
unchanged, so the firmware needs no change. Bypass runs the core tree on
the 160 MHz reference and the control tree at 80 MHz, and scan stays at
100 MHz. The PLL at 1.28 GHz rests on the project's own PLL view, which
is an estimate.

The chip creates the line reference of each grade copy at 6,250 ps and
calls the same clock template as for the other outlines.

::

  source kanpur_sst_chip.sdc
  create_clock -name line_reference_0 -period 6250 [get_ports line_reference_0]
  kanpur_sst_clocks u_channel_0 func line_reference_0

12.2 Site, pins and bumps
-------------------------

The grade keeps the release outline (232.956 x 194.130 um), its ports,
pin shapes, pin order and the M9 straps under the chip's pads. Its
floorplan takes every signal pin from the release outline's abstract, and
the sign-off ``frozen`` check found 0 changes in ports, pins, pin order,
outline and M9 against release 1.2.1's layout built in the same run. The
grade's abstract ``handoff/1280/kanpur_sst.lef`` is equal to
``handoff/kanpur_sst.lef`` byte for byte, since the abstract holds the
outline, the pins, the M9 supply metal and whole-layer obstructions. The
chip places a grade copy exactly as a release copy, with its VDD pad
array at (17.963, 9.500) um from the copy's origin (section 5), and
``VDD_PLL`` keeps its own two bumps.

12.3 Views
----------

The committed text views of the grade stand in ``handoff/1280/`` under the
same file names as in ``handoff/``, and ``make GRADE=1280 handoff`` writes
them with the build products into ``build/kanpur_sst_1280/handoff/``. The
Liberty models name the 160 MHz reference. The build products of run 29
are listed in its record.

12.4 Timing model
-----------------

The grade's models are written as in section 8, at the grade's periods.
Against the release outline's views, the clock arrivals and the port
slack differ as listed below (func, SS, from the PLL pin, ps). The
forwarded clocks move closer to the mean register arrival, and every port
keeps positive slack against its budget of 350 ps (trapezoid) and 870 ps
(AXI4-Lite) outside delay at the new periods.

==============================  ====================  ====================
Figure                          Release, run 26       1.28 GHz grade
==============================  ====================  ====================
core register mean arrival      282.6                 284.7
control register mean arrival   276.5                 299.9
trap_in_clk to the core mean    +59.3                 +26.3
trap_out_clk to the core mean   +39.2                 +38.3
axi_clk to the control mean     +24.3                 +22.5
trapezoid input setup slack     75.0                  37.6
trapezoid output setup slack    90.8                  53.6
AXI4-Lite input setup slack     214.9                 135.4
AXI4-Lite output setup slack    452.8                 412.9
==============================  ====================  ====================

12.5 Power, drop and clocks
---------------------------

Power and drop were computed on the workload at the grade's clock, with
the SRAM figures of the specification scaled by 1280/1152 (1.667 mW for
each ``fakeram_256x64`` and 1.334 mW for each ``fakeregfile_128x64``).

========================================  ===================  ===================
Figure                                    Release, run 26      Grade, run 29
========================================  ===================  ===================
core insertion, func SS and FF (ps)       342.1 and 225.6      338.6 and 226.5
core skew, func SS and FF (ps)            61.3 and 46.1        45.2 and 30.4
control insertion, func SS and FF (ps)    300.6 and 188.1      325.5 and 204.8
power on the workload at SS               141.7 mW             157.4 mW
macro power at SS                         110.0 mW             121.4 mW
static drop, VDD / VSS / VDD_PLL          0.82 / 0.95 / 0.61%  0.91 / 1.06 / 0.61%
worst setup slack, func SS (ps)           +28.3                +6.6
worst hold slack, FF (ps)                 +2.1                 +10.4
========================================  ===================  ===================

The worst drop is at the west elastic buffers, 5.76 mV on VDD at
``u_lane_input0.u_buffer_high.u_macro`` and 6.67 mV on VSS at
``u_lane_input1.u_buffer_high.u_macro``.

12.6 Eight copies
-----------------

The test top of run 29 placed eight copies of the grade's abstract on the
bump array of section 3, 250.128 x 250.56 um apart, and routed it. Every
signal net was routed (5,608 of 5,608) with no open and no router
violation, every pad lay inside its copy and matched the block model, and
the PLL ground and the ``VDD_PLL`` isolation held in 8 of 8 copies. The
model top, timed with the 6,250 ps line reference, met every neighbour
check. Its least hold slack is 19.3 ps on ``axi_rdata[0]`` in shift at
FF, and its least setup slack in func at SS is 352.8 ps at
``trap_in0_data[0]``.

13 Derivative with 256x128 carry macros
=======================================

Release 1.4 adds a derivative of the block whose carry table keeps each
record in one ``fakeram_256x128`` macro (kanpur-sst specification, section
18). It has 12 SRAM macros in place of 20: 8 ``fakeram_256x128`` and the 4
``fakeregfile_128x64`` elastic buffers. Function, register map, clocks,
modes and every cycle at the ports are release 1.2's, so the firmware and
the start-up, bypass and scan sequences of sections 6 and 7 need no
change. Its figures come from run 32. The SRAM figures rest on the
abstract SRAM models and the PLL figures on the project's own PLL views,
so each is an estimate.

13.1 Site, pins and bumps
-------------------------

The derivative keeps the release outline (232.956 x 194.130 um), its
ports, pin shapes, pin order and the M9 straps under the chip's pads. The
sign-off ``frozen`` check found 0 changes in ports, pins, pin order,
outline and M9 against release 1.2.1's layout built in the same run, and
the derivative's abstract ``handoff/256x128/kanpur_sst.lef`` equals
``handoff/kanpur_sst.lef`` byte for byte. The chip places a derivative
copy exactly as a release copy, with its VDD pad array at (17.963, 9.500)
um from the copy's origin (section 5), and ``VDD_PLL`` keeps its own two
bumps. Copies of both versions may stand on one bump array.

13.2 Views and timing model
---------------------------

The committed text views stand in ``handoff/256x128/`` under the same file
names as in ``handoff/``, and ``make DERIVATIVE=256x128 handoff`` writes
them with the build products into ``build/kanpur_sst_256x128/handoff/``.
The chip clock template ``handoff/kanpur_sst_chip.sdc`` and the 144 MHz
line reference serve the derivative unchanged. The Liberty models differ
from the release outline's only in their timing figures, since the
derivative was laid out again below M9.

13.3 Memories, power and drop
-----------------------------

Each 256x128 macro is counted at its abstract power and a further 6.2 mW,
so the carry table draws what it draws in release 1.2.1 (specification,
section 18.5). The drop was computed with release 1.2.1's pads.

========================================  ===================  ===================
Figure                                    Release, run 26      Derivative, run 32
========================================  ===================  ===================
SRAM macros (carry table and buffers)     16 and 4             8 and 4
SRAM clock pins                           24                   16
cells after synthesis                     51,514               51,497
core insertion, func SS and FF (ps)       342.1 and 225.6      335.6 and 226.7
core skew, func SS and FF (ps)            61.3 and 46.1        43.4 and 34.4
control insertion, func SS and FF (ps)    300.6 and 188.1      323.5 and 202.6
power on the workload at SS               141.7 mW             141.2 mW
macro power at SS                         110.0 mW             109.7 mW
static drop, VDD / VSS / VDD_PLL          0.82 / 0.95 / 0.61%  0.82 / 0.95 / 0.61%
worst setup slack, func SS (ps)           +28.3                +28.9
worst hold slack, FF (ps)                 +2.1                 +8.0
========================================  ===================  ===================

The worst drop is at the west elastic buffers, 5.19 mV on VDD at
``u_lane_input0.u_buffer_high.u_macro`` and 5.99 mV on VSS at
``u_lane_input1.u_buffer_high.u_macro``.

13.4 Eight copies
-----------------

The test top of run 32 placed four copies of the derivative and four of
release 1.2.1 on the bump array of section 3. Each version's models and
netlist were read under a cell name of their own, with their own
parasitics and macro views, and each copy was judged against its own
block. The two abstracts are identical. The top routed every signal net
(5,608 of 5,608) with no open and no router violation, every pad lay
inside its copy and matched its block model, and the PLL ground and the
``VDD_PLL`` isolation held in 8 of 8 copies. The model top, timed with the
6,944 ps line reference, met every neighbour check. Its least hold slack
is 21.9 ps on the derivative's copies and 6.0 ps on release 1.2.1's, both
in shift at FF, and its least setup slack in func at SS is 474.2 ps and
425.7 ps.
