.. ----------------------------------------------------------------------
.. run11_handoff_models.rst : chip timing models and their test top
.. ----------------------------------------------------------------------

==========================================
Run 11: timing models for the chip
==========================================

1 What was run
==============

The hand-off models and clock figures were rebuilt from the run 08 layout,
with its sign-off extraction, in a build folder of their own, and read at an
eight-copy test top. No flow stage was rerun. The commands were these.

::

  B=build/handoff_models
  make -j3 -o $B/finish.odb -o $B/final.def -o $B/final.gds -o $B/final.v \
    BUILD_DIR=$B MODEL_SPEF_DIR=$B/parasitics THREADS=4 handoff-models chip-top-timing \
    $B/handoff/kanpur_sst_func.sdc $B/handoff/kanpur_sst_bypass.sdc $B/handoff/kanpur_sst_shift.sdc

Each of the nine models (func, bypass and shift at SS, TT and FF) was
written in a session of its own from the mode's constraints without
``set_driving_cell``. The whole run took 56 seconds. Every figure rests on
the abstract SRAM models and the project's own PLL views, so each one is an
estimate.

2 Models
========

The functional model session reads a copy of the PLL view with a zero-delay
arc from ``ref_clk`` to ``clk_out``, and the core clock is generated from
``pll_ref_clk`` with ``-multiply_by 8``. The writer then relates every
trapezoid and AXI4-Lite port and both trapezoid clocks to ``pll_ref_clk``.
It cannot follow a clock through the control divider, so the arc to
``axi_clk`` is built by ``flow/write_model_arcs.py`` from nominal arrivals
measured in the same session at 6 slews and 7 loads. That arc is marked as
an estimate in the Liberty text, and so is every arc through the PLL, whose
phase is an assumption. The generator also checks the writer's own clock
arcs against the measured arrivals. They agreed within 0.8 ps in every
model.

The arcs of each SS model are counted below. The TT and FF models hold the
same arcs.

========================  ===========  =============  ==================================
Model                     Written      Measured       Reference and clock ratios
========================  ===========  =============  ==================================
kanpur_sst_ss.lib         1,337        2 (axi_clk)    pll_ref_clk, core x8, control x4
kanpur_sst_bypass_ss.lib  1,337        2 (axi_clk)    pll_ref_clk, core /1, control /2
kanpur_sst_shift_ss.lib   1,343        none           scan_clk, every tree /1
========================  ===========  =============  ==================================

The two measured arcs are the late and early groups of ``axi_clk``. Each model
has 260 trapezoid checks and 260 trapezoid output arcs, 38 AXI4-Lite checks
and 41 output arcs, matching the ports that have timed paths in the block. The
27 unread AXI4-Lite inputs have none. The arc list of each model is written
to ``handoff/reports/arcs_NAME.rpt``. The nominal latency of each forwarded
clock from its reference at 4 fF (early / late) is given below.

======  ===============  ===============  ===============
Corner  trap_in_clk      trap_out_clk     axi_clk
======  ===============  ===============  ===============
SS      357.0 / 376.1    332.7 / 352.1    479.9 / 507.3
TT      277.0 / 291.2    260.8 / 275.4    368.5 / 388.4
FF      234.7 / 246.4    222.9 / 235.2    308.6 / 324.7
======  ===============  ===============  ===============

The delay arcs of the models are nominal, and the checks already hold the
block's derates. ``views/kanpur_sst_chip.sdc`` therefore gives each copy the
5% cell derates, with the clocks generated on its ``pll_ref_clk`` pin and on
each forwarded pin, 26/8 ps uncertainty and the false paths that keep the
trapezoid ports on the core clock and the AXI4-Lite ports on the control
clock.

3 Test top
==========

The test top holds eight model copies. Each copy has a front-end register on
``trap_in_clk`` into ``trap_in0_data[0]``, a rasterizer register on
``trap_out_clk`` from ``trap_out0_data[0]``, and bridge registers on
``axi_clk`` into ``axi_wdata[0]`` and from ``axi_rdata[0]``. The chip clocks
run at 144 MHz on the copies' ``pll_ref_clk`` ports (100 MHz on ``scan_clk``
in shift). Each net that a copy drives carries 4 fF, as in the block
constraints.

The block figures come from ``handoff_clocks.tcl`` on the same layout, with
the test top's register as the driver of the two inputs. The window is the
budget less the forwarded clock's offset from the budget register (late for
setup into the block and for hold out of it, early otherwise). Own is the
neighbour's clock to output, or its setup or hold time. Expected is block
plus window less own. Credit is the clock path that the block run credits on
its outputs, plus the spread of the ``pll_ref_clk`` buffer in func, which a
top cannot credit across two arcs of a model. Rest is what neither explains.
All eight copies gave the same slack. Figures are in ps.

======  ======  ==============  =====  =======  ======  =====  ========  =======  ======  ====
Mode    Corner  Pin             Check  Block    Window  Own    Expected  Top      Credit  Rest
======  ======  ==============  =====  =======  ======  =====  ========  =======  ======  ====
func    SS      trap_in0_data   setup  158.3    303.4   68.9   392.8     389.0    -3.2    -0.5
func    SS      trap_in0_data   hold   140.4    41.6    -62.8  244.8     241.5    -3.2    -0.2
func    SS      trap_out0_data  setup  270.0    368.6   32.3   606.3     576.8    -28.9   -0.6
func    SS      trap_out0_data  hold   132.5    -21.4   13.0   98.2      68.1     -28.9   -1.2
func    SS      axi_wdata       setup  529.2    844.7   69.0   1305.0    1301.6   -3.2    -0.1
func    SS      axi_wdata       hold   87.2     22.9    -62.7  172.8     169.0    -3.2    -0.6
func    SS      axi_rdata       setup  186.8    892.9   33.4   1046.3    975.5    -69.6   -1.2
func    SS      axi_rdata       hold   533.6    -25.3   12.5   495.8     425.6    -69.6   -0.6
func    FF      trap_in0_data   setup  334.7    322.4   31.7   625.4     623.2    -1.9    -0.3
func    FF      trap_in0_data   hold   55.0     24.4    -30.3  109.6     107.6    -1.9    -0.1
func    FF      trap_out0_data  setup  381.2    363.1   13.0   731.3     715.9    -15.1   -0.4
func    FF      trap_out0_data  hold   53.9     -15.8   8.6    29.5      13.8     -15.1   -0.6
func    FF      axi_wdata       setup  685.6    855.3   31.7   1509.2    1507.3   -1.9    -0.0
func    FF      axi_wdata       hold   24.4     13.3    -28.6  66.2      64.2     -1.9    -0.2
func    FF      axi_rdata       setup  539.5    883.3   13.0   1409.8    1365.5   -43.2   -1.1
func    FF      axi_rdata       hold   245.6    -14.7   8.1    222.9     179.4    -43.2   -0.2
bypass  SS      trap_in0_data   setup  6230.8   303.6   68.9   6465.4    6464.9   0.0     -0.5
bypass  SS      trap_in0_data   hold   136.1    42.6    -62.8  241.5     241.3    0.0     -0.2
bypass  SS      trap_out0_data  setup  6339.4   369.5   32.3   6676.7    6652.7   -23.4   -0.6
bypass  SS      trap_out0_data  hold   126.7    -21.2   13.0   92.5      68.0     -23.4   -1.2
bypass  SS      axi_wdata       setup  12677.8  844.7   69.0   13453.6   13453.5  0.0     -0.1
bypass  SS      axi_wdata       hold   83.9     22.9    -62.7  169.5     168.9    0.0     -0.6
bypass  SS      axi_rdata       setup  12338.8  892.9   33.4   13198.3   13127.4  -69.7   -1.1
bypass  SS      axi_rdata       hold   533.6    -25.3   12.5   495.8     425.5    -69.7   -0.6
bypass  FF      trap_in0_data   setup  6408.8   322.5   31.7   6699.6    6699.3   0.0     -0.3
bypass  FF      trap_in0_data   hold   52.5     25.1    -30.3  107.8     107.7    0.0     -0.1
bypass  FF      trap_out0_data  setup  6456.5   363.8   13.0   6807.3    6792.0   -15.0   -0.3
bypass  FF      trap_out0_data  hold   53.8     -15.7   8.6    29.5      13.9     -15.0   -0.6
bypass  FF      axi_wdata       setup  12835.8  855.3   31.7   13659.4   13659.4  0.0     -0.0
bypass  FF      axi_wdata       hold   22.5     13.3    -28.6  64.4      64.2     0.0     -0.1
bypass  FF      axi_rdata       setup  12691.5  883.3   13.0   13561.8   13517.6  -43.1   -1.1
bypass  FF      axi_rdata       hold   245.6    -14.7   8.1    222.9     179.5    -43.1   -0.2
shift   SS      trap_in0_data   setup  9261.4   302.0   68.9   9494.5    9493.9   0.0     -0.5
shift   SS      trap_in0_data   hold   107.6    44.1    -62.8  214.5     214.1    0.0     -0.4
shift   SS      trap_out0_data  setup  9393.9   371.1   32.3   9732.7    9680.9   -50.4   -1.4
shift   SS      trap_out0_data  hold   128.3    -22.8   13.0   92.5      41.0     -50.4   -1.2
shift   SS      axi_wdata       setup  8546.2   1123.2  68.9   9600.5    9600.0   0.0     -0.5
shift   SS      axi_wdata       hold   357.9    -216.3  -62.7  204.3     203.7    0.0     -0.5
shift   SS      axi_rdata       setup  8680.0   653.7   33.4   9300.2    9274.6   -24.9   -0.7
shift   SS      axi_rdata       hold   245.1    253.2   12.4   485.9     460.0    -24.9   -0.9
shift   FF      trap_in0_data   setup  9454.4   321.6   31.7   9744.4    9744.1   0.0     -0.3
shift   FF      trap_in0_data   hold   40.1     26.2    -30.3  96.6      96.3     0.0     -0.3
shift   FF      trap_out0_data  setup  9511.4   365.0   13.1   9863.2    9836.2   -26.2   -0.9
shift   FF      trap_out0_data  hold   54.6     -16.6   8.6    29.5      2.7      -26.2   -0.6
shift   FF      axi_wdata       setup  8798.0   1031.5  31.7   9797.8    9797.6   0.0     -0.1
shift   FF      axi_wdata       hold   200.2    -138.0  -28.5  90.7      90.6     0.0     -0.1
shift   FF      axi_rdata       setup  8949.4   732.0   13.1   9668.3    9656.1   -11.4   -0.8
shift   FF      axi_rdata       hold   64.1     161.5   8.0    217.5     205.8    -11.4   -0.3
======  ======  ==============  =====  =======  ======  =====  ========  =======  ======  ====

Every check meets, and the rest stays within 1.4 ps (the limit of the check
is 3 ps). The outputs read worse than the block by the credit, 28.9 ps on
the trapezoid side and 69.6 ps on the AXI4-Lite side at SS, of which 3.2 ps
is the reference buffer. The model is
safe there but pessimistic. The tightest case is hold into the rasterizer in
shift at FF, +2.7 ps at the top against +54.6 ps in the block, because
26.2 ps of credit is lost. The offsets with the sign-off extraction are
within 0.7 ps of the integration note's (SS: +44.1, +20.0, +24.1 ps).

The functional SS case was also timed with the eight flat netlists and
their extraction read with ``read_spef -path``. The flat copies credit the
shared clock path, so they read better than the models, as listed below.

================  ======  =======  =======  ======
Pin               Check   Model    Flat     Diff
================  ======  =======  =======  ======
trap_in0_data     setup   389.0    419.5    -30.5
trap_in0_data     hold    241.5    270.7    -29.2
trap_out0_data    setup   576.8    602.7    -25.9
trap_out0_data    hold    68.1     90.8     -22.8
axi_wdata         setup   1301.6   1371.8   -70.2
axi_wdata         hold    169.0    238.3    -69.3
axi_rdata         setup   975.5    1048.6   -73.1
axi_rdata         hold    425.6    493.8    -68.2
================  ======  =======  =======  ======

The comparison was seen to fail once on a model whose ``axi_clk`` arc was
moved by 20 ps (rest of -21.1 ps on ``axi_wdata`` setup), and the generator
on arrivals moved by 5 ps (4.9 ps from the writer's arc).

4 Not run
=========

* The LEF and netlist views were not rebuilt, because ``write_abstract.tcl``
  sources a file that is not in the repository yet. The handoff SPEF views
  still come from the kit's rules without via resistance, and were not
  compared with the sign-off extraction that the models use.
* The models were not read in another timer, and the TT models not at the
  test top. The flat view ran for func at SS only.
* The test top has no wires, so the chip's own clock and data wires are not
  in these figures. The PLL phase is an assumption of the models.

Rebuilt from run 10
===================

The models, clock reports and test top were rebuilt unchanged from the run 10
layout with ``make handoff`` and ``make chip-top``. Every neighbour check of
the test top met in every mode at SS and FF and agreed with the block's run
within the clock-path credit, and the comparison printed ``PASS every
neighbour check meets and agrees``. The smallest top-level slack is the hold
of the rasterizer's register on ``trap_out0_data`` at FF in shift, +6.0 ps
(+57.3 ps in the block's own run, 19.5 ps of clock-path credit lost), and
+10.6 ps in func. The forwarded
clocks at SS reach their ports 59.3 ps (``trap_in_clk``), 39.1 ps
(``trap_out_clk``) and 26.2 ps (``axi_clk``) after the mean arrival of their
tree's registers, without derates or input drivers.
