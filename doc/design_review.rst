=============================
kanpur-sst design review
=============================

1 Findings
==========

The plan was reviewed before design work by readers who had no part in it and
who worked concrete cases through it. Every finding below had a failing case,
and each was fixed in the plan without easing a requirement, except R5, which
is stated as behaviour. Bench runs are named by their ``+test`` argument.

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lookups issued just before a marker pair still clear hits in the old
       previous set after the first carry of the new stripe has started to
       write that set. Clearing early counts live records as orphans, clearing
       late wipes new records.
     - high
     - Carries wait 5 cycles after the pair. The set's occupancy is taken for
       ORPHANS and the set is cleared when the markers reach L4. Every clear
       carries the set it read.
     - ``+test=markers``
   * - R2
     - A figure wholly inside one stripe gets corners at the border scanlines,
       so its own bottom corner is never computed.
     - high
     - Top units evaluate at max(y_top, F), bottom units at min(y_bottom, S).
     - ``+test=seams``
   * - R3
     - With one 8-bit index for four ways, a border with 1,024 open pieces drops
       about 200 records and most borders with 256 drop at least one.
     - high
     - A CRC-8 index per way and an 8-entry overflow store per set. The
       specification gives the loss against load from the model's hashes.
     - ``+test=overflow``
   * - R4
     - A row of contacts on the border makes every figure on both lanes carry.
       With one carry write per cycle clipping falls to one figure per clock.
     - medium
     - Two carry writes per cycle, lane 0 in ways 0 and 1, lane 1 in ways 2
       and 3, sharing the overflow store.
     - ``+test=workload``
   * - R5
     - A crossing of 100.0 carried from one stripe is computed as 99.96875 in
       the next. The whole-pixel parts differ, so the record is missed.
     - medium
     - No fix. A second probe needs a second table read in an in-order
       pipeline. The miss counts in NORECORD and the record later in ORPHANS,
       as the specification states.
     - ``+test=seams``
   * - R6
     - The neighbours get no clock from the block, and a bridge on its own
       576 MHz clock one core period out of step misses the capture edge.
     - high
     - ``trap_in_clk``, ``trap_out_clk`` and ``axi_clk`` are forwarded as
       generated clocks, tapped at the mean register arrival.
     - sign-off timing, every mode
   * - R7
     - A core reset between the two lanes' markers leaves one lane a stripe
       ahead for good, or deadlocks with full buffers.
     - high
     - Markers carry the stripe number and pair only when equal. The older
       marker is retired alone and counted. After core reset the block waits
       for the first pair.
     - ``+test=markers``, ``+test=resets_alone``
   * - R8
     - A PLL configuration write drops lock, which resets the control domain
       under a live bridge and returns fb_div to 8 while the PLL runs another
       value. fb_div 9 overclocks the core.
     - high
     - Lock holds the resets only until the first lock. A later loss sets a
       sticky bit. Settings are written only in bypass and fb_div is limited
       to 8.
     - ``+test=axi``, ``+test=bypass``, ``+test=lock_loss``
   * - R9
     - ``core_rst_n`` falls just after an edge while ready is high, and the
       front end completes a transfer that the block then drops.
     - medium
     - Every ready and outgoing valid is gated by the internal reset of its
       domain (made synchronous by S3).
     - ``+test=resets_alone``, ``+test=resets_together``
   * - R10
     - The credit loop is 17 cycles against a 16-entry queue, so each lane runs
       at 16/17 and the block at 1.88 figures per clock.
     - medium
     - Queue depth 20, the loop plus 3 entries.
     - ``+test=workload``
   * - R11
     - The plan's storage alone needs about 10,000 flip-flops against 16 chains
       of 520, and the outline left out the scan flip-flop area and the PLL
       halo.
     - medium
     - 13,000 registers planned in 32 chains of at most 420, and an outline of
       about 221 x 184 um. Both are derived again at the first synthesis.
     - the floorplan check
   * - R12
     - An LVT tree with ICGx1 gates reaches 326 to 389 ps from the PLL pin to a
       northeast register, against 350 ps.
     - medium
     - SLVT clock buffers, ICGx4 or larger gates, a budget per level, and clock
       tree synthesis on the trial netlist before the outline is frozen.
     - the clock-tree script
   * - R13
     - A register beside an SRAM gives about 33 ps of hold at FF against 50 ps
       plus 8 ps of uncertainty. Advancing the SRAM clock instead takes most of
       the skew budget.
     - medium
     - Delay cells on the SRAM inputs, and SRAM clock pins kept inside the
       flip-flop arrival window.
     - sign-off timing (hold at FF), the clock-tree script

2 Second review
===============

A second review of the plan found the cases below. Each held for the plan, and
each fix is now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two open pieces with one tag and equal whole-pixel crossings are written
       in one cycle by both lanes. The first lookup takes the lowest whole hit,
       which is the other piece's record, so both figures are drawn wrongly
       and two mismatches are counted.
     - high
     - The lowest exact hit wins over all ways and the overflow store. The
       lowest whole hit is used only when there is no exact hit.
     - ``+test=seams``
   * - S2
     - ``ctrl_rst_n`` alone, asserted asynchronously, cuts a high phase of the
       control divider, and a runt pulse on ``axi_clk`` clocks only part of
       the running bridge.
     - high
     - ``ctrl_rst_n`` is synchronized on both edges to the core clock before
       the divider's synchronous reset, and the divider stops only after the
       control domain is in reset.
     - ``+test=resets_alone``, four-state reset check
   * - S3
     - A reset asserted alone in mid-traffic pulls ready or valid low between
       edges, too late for the neighbour's outside delay, and corrupts a
       neighbour that is not in reset.
     - high
     - Both edges of every reset are synchronized. Ready and valid are ANDed
       with the registered internal reset, so they change only on clock edges.
     - ``+test=resets_alone``, ``+test=resets_together``, sign-off timing
   * - S4
     - Settings written in bypass are lost on the way to functional mode,
       because leaving bypass needed ``ref_rst_n``, which clears them.
     - medium
     - ``pll_bypass`` may change with only the core and control resets
       asserted. fb_div above 8 is rejected, and both resets are held until the
       PLL locks with the new settings.
     - ``+test=bypass``, which writes new settings in bypass and returns
       to functional mode on them
   * - S5
     - Scan capture (scan_en 0) is timed in no mode, although the control tree
       is fed differently in scan, so a short control-to-core path can fail
       hold on silicon.
     - medium
     - The shift constraints leave ``scan_en`` free, so functional and scan
       paths are both timed on ``scan_clk`` at every corner.
     - sign-off timing, shift mode

3 Layout review
===============

The routed layout of run 08 was reviewed against the clock targets and the
timing exceptions. The cases below were found, and each fix changed the
clock structure or the constraints, not a limit or a measuring point.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The divider was tapped inside the core arrival window (280 ps at SS),
       and the control tree added about 190 ps after it, so the control
       registers read 478.1 ps from ``u_pll/clk_out`` against 420 ps.
     - high
     - The divider takes its clock from the first trunk repeater and stands
       at the centre of the control registers. A buffer chain on the divided
       clock input centres the control tree in the core window at SS and FF.
       The divider's clock pin is a through pin of the tree, not a core sink.
     - clock-tree script, run 10
   * - L2
     - In bypass and shift the 28 reference-domain registers sat on a short
       tree of their own, 290 ps (bypass) and 312 ps (shift) ahead of the
       core tree of the same clock, against 80 ps of skew.
     - high
     - A buffer chain at the reference multiplexer output delays the
       reference tree to the core arrival, and chains on the scan clock
       inputs align the three trees in shift (specification, section 14.1).
     - clock-tree script, run 10
   * - L3
     - The bypass and shift constraints cut hold at five synchronizer first
       stages without a proof or a bench assertion. In scan capture a hold
       race there makes a good chip capture another value than expected.
     - medium
     - The five exceptions are removed, and hold repair and sign-off time
       those paths in both modes.
     - sign-off slack (bypass, shift), run 10

4 Release findings
==================

The mutants check of the release 1.0 sign-off run left one mutant alive,
and the case stands in release 1.0.1, whose RTL is that of release 1.0.
Release 1.2 fixes the second case below, and release 1.4.1 the third and
fourth.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The stored slopes serve no output. Bit 1 of ``slope_right`` stuck at 0
       in the clip lane changes only bit 23 of the carry record, in the low
       macro of a way. The lookup reads back only the tag and the two
       crossings, so no port shows the change. The input flags and y_bottom
       of the record are never read either.
     - low
     - No fix in release 1.0.1, because the RTL is frozen at ``e455388``. The
       testbench compares every record written with the model's record at
       the macro pins, which catches the mutant. A later functional release
       would either rebuild the continuing piece from its record, which
       needs these fields, or drop them. Tag and crossings alone take 54
       bits, so a way would then fit one ``fakeram_256x64`` instead of two.
     - every run with carries, ``+test=seams`` for the mutant
   * - F2
     - PLL_CONFIG reads back the last accepted write, and its reset value
       after ``ctrl_rst_n``, while the PLL keeps running the setting of the
       reference domain. Software cannot read what the PLL runs, after a
       return from bypass or after a control reset that met a request.
     - medium
     - Fixed in release 1.2 as a patch of the routed release 1.1.1 layout
       (specification, sections 11.1 and 12.3). Each setting bit is
       synchronized into the control domain and a copy takes two equal
       samples. Reads follow the PLL within seven control edges.
     - ``+test=bypass``, whose readback section fails on the frozen RTL
       (planted fault ``bench_readback_on_frozen_rtl``), and the nine
       mutants of ``make readback-mutants``
   * - F3
     - Power-up in functional mode with every register at a random value.
       The core-side copy of ``ctrl_rst_n`` and its first two hold stages
       are 0 at the first core edge and the divider register is 0, so the
       divider stops at once, while the control reset register holds its
       power-up 1. ``axi_clk`` never rises while ``ctrl_rst_n`` is held, the
       AXI readies and valids show their power-up values after the 64
       trap clock edges, and at the first ``axi_clk`` edge after the
       release ``axi_bvalid`` and ``axi_rvalid`` are high, so the bridge
       takes responses that it never asked for. 15 of 300 random power-ups
       gave no control edge in reset.
     - high
     - Fixed in release 1.4.1 as a mend of every layout (specification,
       sections 8, 10.4 and 12.4). The divider stops only while the control
       reset register holds 0, which gates every ready and valid low.
     - the start-up checks of every bench run, ``make powerup-check`` from
       random starts and from the failing state, planted fault
       ``powerup_before_mend``
   * - F4
     - Scan shift and capture. ``u_pll_control.pll_enable``, ``pll_fb_div``
       and ``pll_bw_sel`` are scan flip-flops on ``scan_clk`` and drive the
       PLL pins directly, so every scan load passes the pins: fb_div takes
       0 and 9 to 63 and enable toggles, at ``scan_clk`` edges that are
       asynchronous to the reference edge that samples them.
     - medium
     - Fixed in release 1.4.1 (specification, sections 11 and 12.4). While
       ``scan_mode`` is 1 the pins take enable 0, fb_div 8 and bw_sel 0.
     - ``make scan-shift-check``, which watches the PLL pins through shift
       and capture, planted fault ``scan_pll_pins_free``

5 Compact outline review
========================

The compact outline of specification section 12.2 was reviewed by a reader
who had no part in it, with the requirements, the plan and the placed
layout of its first build (run 17). The cases below were found.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Requirement 6 states a starting utilization of 53%. The compact
       outline starts at 62%, and the same netlist at 53% needs the release
       die of 45,224 um2.
     - high
     - No fix. The compact outline is a second hand-off of the same netlist
       at a higher starting utilization, signed off at every other target.
       The release outline at 53% stays the default build and meets
       requirement 6.
     - floorplan and utilization checks of both outlines
   * - C2
     - The compact outline was derived again at every build, with 36.6 um2
       below its 38,800 um2 bound. A change of 50 um2 of cells stops the
       flow, and a smaller one moves the width and the abstract.
     - medium
     - The outline is frozen at 215.568 x 179.820 um from its first build.
       Each build derives it again and stops where the netlist no longer
       fits.
     - floorplan stage, check ``die.area``
   * - C3
     - The gap between the PLL halo and the elastic buffer column is 7.9 um,
       and the gap under the carry table 9.3 um, against the 10 um channels
       of section 12.
     - medium
     - No fix. Neither gap faces macro pins, which stay on channels of
       12 um or more. The gaps hold rows and the routes of the south pins,
       and the router left no overflow and no marker there.
     - global route and sign-off routing, run 18
   * - C4
     - The core clock insertion of the first build was 348.2 ps at SS,
       against 350 ps. The latest sink was the clock pin of
       ``u_set1_way1_high``, hung on a leaf that the flow measured 43.7 ps
       after its target, because every nearby leaf was late by the cost of
       the extra buffer.
     - medium
     - An SRAM clock pin that lands more than 30 ps after its target is
       tried again on the nearest taps that lead the target by the measured
       buffer cost. The pin then lands 2.3 ps before its target.
     - clock-tree check, run 18
   * - C5
     - At 215.568 um a fifth pad column misses the die by about 1 um on
       each net, so the elastic buffers at the west edge were 36 um from
       their nearest VDD and VSS pads. The static drop was 3.66% on VDD and
       2.89% on VSS.
     - high
     - Closed in release 1.2.1. Every pad lies inside the die, and each pad
       joins the three M9 straps of its net under it at 5 points each, as
       the chip's pad lands on them (specification, section 13.1). The
       array origin puts a VDD and a VSS column 11 to 14 um east of the
       elastic buffers. The compact outline drops 1.56% on VDD, 1.39% on
       VSS and 0.61% on ``VDD_PLL``. Releases 1.1 to 1.2 had let the pads
       reach 4.1 um past the edge.
     - sign-off ir and ir_check from a clean checkout, run 26; origin
       trials, run 25; planted fault ``bump_pads_past_edge``
   * - C6
     - The PLL ground strap on M9 is 16 um wide. The kit deck's M9 width
       rule marks it, and the sign-off DRC, which samples windows, found it
       in the compact outline only.
     - high
     - Release 1.1.1 draws every M9 strap of both outlines 2 um wide,
       the kit's stated maximum, with the PLL ground on three straps that
       continue core VSS columns. The deck on M8 to M9 of the whole layout
       gives no marker, where release 1.1 gave this one.
     - supply width check and the deck run of run 21
   * - C7
     - Section 12.2 gave the rows beside both gaps, the move of the logic
       from under the carry table and the eight-copy saving wrongly, and
       section 13 did not cover the compact outline.
     - low
     - The text was corrected.
     - this document

6 Grade plan review
===================

The plan of the 1.28 GHz grade (specification, section 17) was reviewed
before its layout by a reader who had no part in it. The cases below were
found.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A stage added between L3 and L4 to ease the way select, with one
       taken out ahead of issue to keep 19 cycles, moves the swap from L4
       at m+12 to m+13. A carry issued at m+5 then sets its valid bit at W1
       on the swap edge, so the carry hold of 5 no longer holds, and the
       credit loop takes one of the output queue's three spare entries.
       The model works per transaction and the bench's lookup figure is
       the port latency less 14, so neither sees it.
     - high
     - Every stage keeps its edge from the input transfer. The grade's RTL
       is release 1.2's, because a new synthesis at 781.25 ps met timing
       without moving logic (run 28), so no position changed and no extra
       bench was needed.
     - the locked bench at 6.25 ns on the grade's RTL and both netlists
       (sign-off bench and gatesim) and at 6.944 ns on its RTL and final
       netlist (``make bench-release-period``), run 29
   * - G2
     - Insertion from ``u_pll/clk_out`` judged in every mode. In bypass
       and shift the sinks are reached from the reference or scan clock,
       not from the PLL pin.
     - low
     - Insertion (350 ps, 420 ps through the divider) is judged in
       functional mode at SS and FF, and skew (80 ps) in every mode.
     - the clock-tree check of the grade's routed layout, run 29
   * - G3
     - Figures that follow from the clock are left at 1.152 GHz: periods in
       the constraints and crossing bounds, the reference period of the
       design description and the test top, and the counter wrap (1.68 s
       at 1.28 GHz against 1.86 s).
     - medium
     - The specification restates each for the grade (section 17.2). The
       grade has its own constraints, design description (6.25 ns) and
       test top reference (6,250 ps).
     - sign-off timing of every mode at the grade's periods, and the test
       top with the grade's views, run 29
   * - G4
     - A grade that still misses after three attempts cannot end its
       release run in SIGNOFF OPEN, because the release bars admit nothing
       open.
     - medium
     - Only the grade's whole run may end OPEN with the listed miss. No
       release run of the grade is then claimed, and the README says the
       grade is not signed off. The grade met every target, so its release
       run was run.
     - the grade's whole run and its release run, run 29

7 Derivative plan review
========================

The plan of the derivative with 256x128 carry macros (specification,
section 18) was reviewed before its layout by a reader who had no part in
it. The cases below were found.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The locked bench ends every run by requiring 16 of 16 record-check
       binds and every expected record written. With no ``fakeram_256x64``
       in the derivative every run fails, so the bench, the netlist
       benches, coverage and mutants all fail.
     - high
     - The derivative binds its own check to ``fakeram_256x128``
       (``tb_256x128/carry_record_check_256x128.sv``). It registers each
       macro as both words of its set and way and passes both words of a
       write to the locked record package in one time step, so every
       locked rule applies unchanged.
     - every bench run on the RTL and the final netlist prints its count
       of compared records (22 to 1,809 a run); without the bind a run
       ends with "carry record checker bound to 0 of 16 carry macros",
       run 31
   * - D2
     - A figure of 3.0 mW per 256x128 macro counts the carry table 34%
       lighter than release 1.2.1's, because both abstracts state the same
       3.2 mW per instance. Power and drop would then gain from the
       abstract model alone.
     - medium
     - Each 256x128 macro is counted at 6.2 mW on top of its abstract
       power, 2 x (3.2 + 1.5) - 3.2, so the carry table draws what it
       draws in release 1.2.1 (specification, section 18.5).
     - sign-off power and drop of the derivative, run 32
   * - D3
     - A tag bit flipped or the words swapped on the write side make the
       next lookup miss, so the ports fail and the fault is caught with
       the record check unbound. Such faults prove nothing about the
       record check.
     - medium
     - The derivative's release run keeps release 1.2's ``y_bottom``
       record fault, which no port reads, and adds the two words swapped
       on both sides of the wrapper, which no port sees. Each requires the
       record check's own message.
     - faults ``bench_record_y_bottom`` and
       ``bench_words_swapped_256x128`` of the derivative's release run,
       run 32
   * - D4
     - The derivative's CI had no coverage, and bits that the record
       format holds constant could hold coverage near its bar.
     - medium
     - Coverage runs in the derivative's CI step. It reached 100% of lines
       and branches with no exclusion, so none stands.
     - ``make ci-derivative``, run 31
   * - D5
     - The SRAM derate is applied by the cell name ``fakeram_256x64``, so
       the derivative's carry macros would be timed without it.
     - low
     - The derivative's constraints take ``constraints/clocks_256x128.tcl``,
       which names ``fakeram_256x128``.
     - the early ``sdc`` check at the derivative's placement and sign-off
       timing, run 31
