.. ----------------------------------------------------------------------
.. run09_tree_trials.rst : control and reference tree trials
.. ----------------------------------------------------------------------

=================================================
Run 09: control and reference trees, three trials
=================================================

Run 08 missed two clock-tree targets. The divider was tapped late in the core
window (280 ps at SS), and the control tree added about 190 ps after it, so
the control registers read 478.1 ps against 420. In bypass and shift the 28
reference-domain registers sat on a short tree of their own, 290 ps and 312 ps
ahead of the core tree of the same clock.

The divider now takes its clock from the first trunk repeater, before the
buffers that balance the core registers, and stands with its buffer and the
control multiplexer at the centre of the control registers. Chains of clock
buffers beside the multiplexers then move the control and reference trees
into the core window (specification, section 14.1). The hold exceptions on
the synchronizers' first stages in bypass and shift were removed in the same
step. Three trials were taken from the placement of run 08 through detailed
route, and each was judged by the clock-tree script on the routed DEF with an
extraction by the kit's rules.

1 Trials
========

The trials and their results at detailed route are listed below (SS unless
stated, hold at FF).

=====  =================================================  ==========  ========  ===========  ===========  ==========================
Trial  Change                                             Setup WNS   Hold      Core max     Control      Bypass / shift skew
=====  =================================================  ==========  ========  ===========  ===========  ==========================
k9     divider on the trunk (SDFHx1), one control pad,    +3.1 ps     +8.3 ps   348.5 ps     292.4 to     46.0 / 45.3 ps
       reference pad at the multiplexer input                                                297.0 ps
k11    divider SDFHx4, control chain centred in the       -3.7 ps     +5.5 ps   355.2 ps     323.8 to     not judged
       core window at SS and FF, reference chain at                             (missed)     328.5 ps
       the tree root, SRAMs aimed at the window start
k12    gates of up to 8 registers without a tree of       +15.6 ps    +2.1 ps   344.8 ps     295.4 to     62.0 / 62.0 ps
       their own, earlier SRAM taps allowed                                                  299.3 ps
=====  =================================================  ==========  ========  ===========  ===========  ==========================

2 Diagnosis
===========

In k9 the control registers landed 9 ps (SS) and 20 ps (FF) ahead of the core
window. The estimate at the tree stage had the SDFHx1 divider's clock-to-Q at
100.6 ps, and the routed layout at 88.6 ps. The control path also holds more
cell delay than the core tree, so it shrinks more at FF (ratio 0.61 against
0.66). A divider of drive 4 and a chain sized for the window centre at both
corners together put the control registers inside the window in k11.

In k11 the latest core sinks were two carry-table SRAMs (355.2 and 353.8 ps)
and the output queue registers (349.7 ps). The SRAM tap search tried only the
eight nearest taps, all of them late leaves at the northeast corner, and the
tree builder had put a root buffer under each of the 1,194 clock-gate copies
that drive eight registers or fewer, about 20 ps on every gated sink. In k12
those gates drive their registers directly and the SRAM search also tries the
nearest taps that arrive early. The latest sink fell to 344.8 ps, and the
cell area fell by 309 um2.

The reference chain of 11 buffers delays the reference-domain registers to
339.5 ps at SS (214.9 ps at FF) after ``pll_ref_clk``. The PLL's reference
pin is reached at 38.8 ps, so the reference registers now launch the PLL
settings about 300 ps after the PLL samples them. The setting paths keep
6,277.9 ps of setup slack at SS and 206.7 ps of hold slack at FF.

3 Result
========

The configuration of k12 was committed and rebuilt from a clean checkout in
run 10. The clock-tree figures of k12 at detailed route are listed below.

=======  ======  ========================  ========================  ========================
Mode     Corner  Core tree                 Control tree              Reference tree
=======  ======  ========================  ========================  ========================
func     SS      282.8 to 344.8 ps         295.4 to 299.3 ps         339.0 to 340.6 ps
func     FF      180.3 to 226.5 ps         184.0 to 186.7 ps         214.4 to 215.9 ps
bypass   SS      328.3 to 390.3 ps         340.9 to 344.8 ps         339.0 to 340.6 ps
bypass   FF      206.3 to 252.5 ps         210.0 to 212.7 ps         214.4 to 215.9 ps
shift    SS      408.7 to 470.7 ps         425.5 to 429.4 ps         435.2 to 436.7 ps
shift    FF      237.9 to 284.1 ps         245.9 to 248.6 ps         255.0 to 256.5 ps
=======  ======  ========================  ========================  ========================

The trials ran no sign-off check. Their figures come from the router's
extraction, not the sign-off extraction, and rest on the abstract SRAM models
and the project's own PLL views, so each is an estimate.
