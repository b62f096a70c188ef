==========================
kanpur-sst specification
==========================

1 Design
========

kanpur-sst is the stripe-boundary seam stitcher of one render channel of the
mask-inspection render ASIC. It takes two streams of trapezoids (figures) from
the fracture front end, clips every figure to the current stripe, keeps the
part that continues into the next stripe as a record in a hashed carry table,
and in the next stripe rejoins each continuing figure with its record, so that
both sides of the seam use the same snapped crossings. Two streams of clipped
figures go to the rasterizer.

The block is one flat level, ``kanpur_sst``, in ASAP7 at 1.152 GHz. It contains
about 50,000 cells (an estimate until the first synthesis), 20 kit SRAM macros
and the channel PLL as a black box. The ASIC places it eight times, once per
channel. A 1.28 GHz grade of the same function and site is specified in
section 17.

A stripe lies between two border scanlines. The field border F is its first
scanline, where the open pieces of the previous stripe resume. The stripe
border S is the first scanline of the next stripe, where the open pieces of
this stripe are cut. Scanline numbers grow in the direction of stage travel.

In normal operation both lanes accept one figure per clock. Each figure is
clipped to [F, S) and its four corners are computed and snapped to the
1/32-pixel grid. A figure that continues below S writes a carry record keyed
by its bottom crossings. A figure that started above F looks up the record
written for it in the previous stripe, takes its top corners from that record
and is flagged as rejoined. A pair of stripe markers, one per lane, moves the
borders to the next stripe and swaps the two halves of the carry table.

2 Data formats
==============

Coordinates are two's-complement fractions written (N, F), as defined in
"An Arithmetic Library and its Application to the N-body Problem",
section 2.3 Representation, where N is the word length and F the number of
fraction bits. Outside these parentheses F denotes the field border.
Scanlines are unsigned 16-bit integers.

The input figure on ``trap_in0_data`` and ``trap_in1_data`` has the following
fields.

=========  ===========  ===============================================
Bits       Field        Format
=========  ===========  ===============================================
127:112    tag          unsigned 16 bits
111:108    flags        bit 108 is the stripe marker, 111:109 go to the record
107:92     y_top        scanline
91:76      y_bottom     scanline, exclusive
75:54      x_left       (22, 8) pixels at y_top
53:32      x_right      (22, 8) pixels at y_top
31:16      slope_left   (16, 12) pixels per scanline
15:0       slope_right  (16, 12) pixels per scanline
=========  ===========  ===============================================

The output figure on ``trap_out0_data`` and ``trap_out1_data`` carries four
snapped corners.

=========  ============  ==============================================
Bits       Field         Format
=========  ============  ==============================================
127:112    tag           unsigned 16 bits
111        no record     continuing figure without a record
110        mismatch      rejoined, with a crossing that differs
109        rejoined      top corners taken from a carry record
108        marker        stripe marker
107:92     top line      T = max(y_top, F)
91:76      bottom line   B = min(y_bottom, S), exclusive
75:57      top left      (19, 5)
56:38      top right     (19, 5)
37:19      bottom left   (19, 5)
18:0       bottom right  (19, 5)
=========  ============  ==============================================

Input flag bits 111:109 are not passed to the output. They are stored in the
carry record only.

A stripe marker has bit 108 set. Its tag is the stripe number, y_top the new
field border and y_bottom the new stripe border. On the output a marker has
the same tag and y fields, flags 4'b0001 and all corners zero.

The carry record is 128 bits. Word 1 (bits 127:64) is held in the high macro
of a way and word 0 in the low macro.

=========  ====================================================
Bits       Field
=========  ====================================================
127:112    tag
111:108    input flags of the figure
107:92     y_bottom of the figure
91:73      bottom left crossing at S, (19, 5)
72:54      bottom right crossing at S, (19, 5)
53:38      slope_left
37:22      slope_right
21:0       zero
=========  ====================================================

The lookup reads back only the tag and the two crossings. The input flags,
y_bottom and both slopes complete the record as a description of the piece
that continues below S, so that the piece could be rebuilt from its record
alone. No output of this release depends on them. The testbench therefore
compares every record written to the carry table, both words and every
field, with the reference model's record at the pins of the macros.

3 Crossing arithmetic
=====================

3.1 Figure classes
------------------

The issue stage classifies the figure at each lane head in the order below.
Dropped figures leave the head in one cycle, produce no output and need no
credit.

1. Before the first marker pair after core reset, every figure is dropped and
   counted in DROPPED.
2. A figure with y_bottom <= F, y_top >= S or y_bottom <= y_top is outside the
   stripe. It is dropped and counted in DROPPED.
3. Every other figure is issued with T = max(y_top, F) and B = min(y_bottom, S).
   It needs a lookup when y_top < F, except in the first stripe after core
   reset. It needs a carry when y_bottom > S.

3.2 Crossings
-------------

The four crossing units of a lane evaluate the left and right edges at T (top
corners) and at B (bottom corners). The crossing of an edge with start x and
slope m at scanline b is computed in the steps below.

=====  =====================================  ===========  =====================================
Step   Operation                              Format       Note
=====  =====================================  ===========  =====================================
1      d = b - y_top                          (17, 0)      b >= y_top always
2      p = m * d                              (33, 12)     exact product
3      p8 = p >>> 4, low 22 bits kept         (22, 8)      truncation, toward minus infinity
4      s = x + p8                             (22, 8)      cannot overflow, see below
5      c = (s + 4) >>> 3, low 19 bits kept    (19, 5)      round to nearest, ties toward plus infinity
=====  =====================================  ===========  =====================================

Step 3 rescales the product as section 2.4 Arithmetic Operator Library of
"An Arithmetic Library and its Application to the N-body Problem" rescales
fixed-point products: the fraction bits in excess of the result format are
dropped and the least significant bits are kept. Dropping bits of a
two's-complement number rounds toward minus infinity. Step 5 is the only
rounding to nearest, the mode that section 2.4 uses for its floating-point
operators. The reference document gives no rule for ties, and the snap
rounds them toward plus infinity. The front end guarantees that every
corner of a valid figure lies inside the (22, 8) range and below
8191.984375 pixels, so no step between y_top and y_bottom overflows.

The whole-pixel part of a crossing is c[18:5], a 14-bit two's-complement
integer equal to floor(c / 32). The examples below can be used as directed
test vectors.

=============  ===============  ======  ====  ===============  ===========
x              m                y_top   b     c                whole part
=============  ===============  ======  ====  ===============  ===========
50.0           +1.0             100     110   60.0 (0x00780)   60
100.0          -1/4096          0       64    100.0 (0x00C80)  100
100.0          -1/4096          0       65    99.96875         99
100.015625     0                7       7     100.03125        100
-0.015625      0                7       7     0.0              0
-0.5           0                7       7     -0.5 (0x7FFF0)   -1
=============  ===============  ======  ====  ===============  ===========

The third row shows the truncation in step 3: p = -65/4096 becomes -5/256,
and the snapped crossing falls one grid step below the pixel edge.

4 Pipeline
==========

Each lane is an in-order pipeline. The table gives the edge at which each
register of an uncontended continuing figure is loaded, counted from the input
transfer at edge e0, with an empty pipeline and the output ready.

======  ======  =======================================================
Edge    Stage   Register or work
======  ======  =======================================================
e0      P0      input transfer (valid and ready) into the port register
e1      P1      elastic buffer write
e2      P2      elastic buffer read
e3      P3      head register, border compares and issue decision
e4      C1      issue, crossing operands
e5      C2      first multiplier stage
e6      C3      second multiplier stage
e7      C4      rescale and add
e8      C5      snapped corners, hash indexes, lookup and carry decisions
e9      R1      repeater
e10     R2      repeater
e11     R3      repeater
e12     L0      lookup input register, carry way choice W1 (valid bit set)
e13     L1      carry table address register, carry SRAM write W2
e14     L2      read data register (eight macros, 512 bits)
e15     L3      compare and winner choice, winner valid bit cleared
e16     L4      winner select
e17     L5      merged output register
e18     Q       output queue entry written, valid in the next cycle
e19     out     output transfer
======  ======  =======================================================

The port-to-port latency is 19 cycles. The border lookup, from L0 to L5,
takes 5 cycles against the limit of 8. The stages outside L0 to L5 account for
the other 14 cycles. A figure without lookup or carry takes the same path and
the same 19 cycles. Behind the issue stage the pipeline never stalls.

5 Throughput and issue rules
============================

Each lane takes one figure per clock through clipping, so the block sustains
two figures per clock (2.304 x 10^9 figures per second) and one border lookup
per clock. The issue stage applies the following rules in every cycle.

* A lane issues at most one item (figure or marker), and only when it holds a
  credit, that is a free output queue entry for everything in flight.
* At most one lookup issues over both lanes. When both heads need a lookup,
  the lane that did not take the previous contended lookup goes, starting
  with lane 0, and the other lane waits at its head. A head that cannot
  issue for want of a credit or because of the carry hold does not contend,
  and the turn does not change.
* Up to two carries issue, one per lane.
* Carries are blocked for 4 cycles after a marker pair (section 7). A figure
  that needs a carry waits at its head, and the lane behind it waits too.

A window in which every figure on both lanes needs a lookup therefore runs at
one figure per clock in all. The carry hold costs each lane at most 4 issue
cycles per stripe, which is 0.4% of a stripe that lasts 1,000 cycles.

6 Carry table
=============

6.1 Organisation
----------------

The carry table holds two border sets. During a stripe the carry writer
writes only the current set and the lookup reads only the previous set, so a
lookup and a carry write never meet on one macro. The set that a figure
writes and the set that it reads are fixed when it issues.

Each set has four ways of 256 rows. A way is two ``fakeram_256x64`` macros
(record words 1 and 0), so a set holds 1,024 records in eight macros. Valid
bits (256 x 4 per set), an overflow store of 8 records (valid, tag and both
crossings) and an occupancy counter (0 to 1,032) are flip-flops.

6.2 Way hash
------------

Each way has its own 8-bit index, ``way_hash`` in ``sst_pkg``. It is the CRC-8
of a 28-bit key, computed MSB first with initial value zero, no reflection and
no final inversion. The key is {R_whole, L_whole}, where L_whole and R_whole
are the 14-bit whole-pixel parts of the left and right crossings, and bit 27
(the sign of R_whole) enters first. The polynomials are listed below.

=====  ==========  ================================
Way    Polynomial  Generator
=====  ==========  ================================
0      0x07        x^8 + x^2 + x + 1
1      0x1D        x^8 + x^4 + x^3 + x^2 + 1
2      0x31        x^8 + x^5 + x^4 + 1
3      0x9B        x^8 + x^7 + x^4 + x^3 + x + 1
=====  ==========  ================================

A carry is indexed from its bottom crossings at S and a lookup from its top
crossings at F. Reference values for the testbench are given below.

=======  =======  ======  ======  ======  ======
L_whole  R_whole  Way 0   Way 1   Way 2   Way 3
=======  =======  ======  ======  ======  ======
0        0        0x00    0x00    0x00    0x00
100      100      0xA3    0x7B    0xCF    0xD4
3200     3201     0x57    0x31    0xA2    0xDC
-1       0        0xC9    0xA6    0x87    0x3F
=======  =======  ======  ======  ======  ======

6.3 Carry write
---------------

Ways are chosen at W1 and written at W2. The choice for the records of one
cycle follows these rules.

* One lane carries: the lowest way whose slot at that way's index is free,
  else the lowest free overflow entry, else the record is dropped and counted
  in OVERFLOW.
* Both lanes carry: lane 0 takes the lowest free of ways 0 and 1, lane 1 the
  lowest free of ways 2 and 3. A lane that finds both its ways full takes the
  overflow store, lane 0 first. A record that finds no entry is dropped and
  counted.
* A record written in one cycle is seen by the choices of the next cycle.
* Occupancy grows by the number of records stored.

6.4 Lookup and hit rule
-----------------------

A lookup reads the four ways of the previous set, each at its own index, and
searches the eight overflow entries. A candidate is a whole hit when it is
valid, its tag is equal and the whole-pixel parts of both its crossings equal
those of the top crossings of the figure. It is an exact hit when, in
addition, both full 19-bit crossings are equal.

The winner is the lowest exact hit (ways 0 to 3, then overflow entries 0 to 7).
When there is none, it is the lowest whole hit in the same order. The winner's
valid bit is cleared at L3 and occupancy falls by one, so a record is used
once. Two figures with one tag and equal whole-pixel crossings therefore each
find their own record when their crossings are unchanged.

Every clear made by an older lookup is seen by the next lookup, including a
clear made in the previous cycle. Carries cannot be forwarded to lookups,
because they write the other set.

6.5 Merge and counters
----------------------

On a hit the output top corners are the crossings of the record, so the seam
uses the values that the previous stripe used for its bottom corners. The
output is flagged rejoined. When either crossing differs from the figure's own,
the mismatch flag is set and MISMATCH counts one. On a miss the figure keeps
its own crossings, is flagged no record and NORECORD counts one. A figure
without a lookup has all three flags clear.

There is no second probe. A one-step difference that crosses a pixel edge
changes the whole-pixel part, so it is a miss, and the record stays in the
table until the next set swap takes it for ORPHANS. The cases are listed
below for a record carried with crossing 100.0.

=================  ===================  =========================================================
Crossing at F      Lookup result        Counters
=================  ===================  =========================================================
100.0              exact hit            none
100.03125          whole hit            MISMATCH + 1
99.96875           miss                 NORECORD + 1 now, ORPHANS + 1 two edges after the next swap
=================  ===================  =========================================================

6.6 Expected record loss
------------------------

A full set has 1,024 slots and 8 overflow entries. Because every slot holds
one record and a record has only four candidate slots, records are lost well
before the set is full. The table below gives the expected loss against the
number of open pieces at one border. It was generated by
``scripts/hash_loss.py`` with the ``way_hash`` of ``sst_pkg`` (4,000 borders
per load, seed 1). The model carries on one lane, places left crossings at
random on the 1/32-pixel grid over a stripe 4,096 pixels wide, and gives each
figure a random width from 1/32 to 4 pixels.

===========  =======================  =======================  ================  =====================
Open pieces  Borders with a loss (%)  Records lost per border  Records lost (%)  Overflow entries used
===========  =======================  =======================  ================  =====================
        256                      0.0                    0.000            0.0000                   0.00
        512                      0.0                    0.000            0.0000                   1.11
        768                    100.0                   18.294            2.3821                   8.00
      1,024                    100.0                  119.495           11.6694                   8.00
      1,032                    100.0                  124.242           12.0389                   8.00
===========  =======================  =======================  ================  =====================

The four CRC indexes behave like independent random indexes on this load. Up
to about 512 open pieces per border no record is lost. A border with 1,024
open pieces loses about 12% of its records, and every loss is counted in
OVERFLOW. When both lanes carry in one cycle, each of the two records has only
two candidate slots, so a border filled from both lanes at once loses more
than the table shows.

7 Stripe markers
================

A stripe ends with a marker on each lane. A marker at the head waits until the
head of the other lane is a marker too. Markers with equal stripe numbers issue
together in one cycle (m), and each needs a credit on its lane. F and S then
take y_top and y_bottom of the lane 0 marker, the current set toggles, and the
new borders apply to every figure behind the pair.

When the numbers differ, the older marker is retired alone without output and
counted in STALE, and the other waits for its partner. Number a is older than
b when (a - b) mod 2^16 >= 2^15. Markers exactly 2^15 apart retire the lane 0
marker. A stale marker needs no credit.

Carries are blocked at issue in cycles m+1 to m+4 and allowed from m+5
(CARRY_HOLD = 5). The markers reach L4 at m+12. At that edge the occupancy of
the set that the old stripe read is taken for ORPHANS, which counts it at
m+14, and that set's valid bits, overflow store and occupancy are cleared. The set is the new current
set. The hold follows from the pipeline.

* The last lookup of the old stripe issues at m-1 and clears its winner at L3
  at m+10, before the swap at m+12.
* A carry issued at m+k sets its valid bit at W1, 8 edges after issue. It must
  come after the swap, so 8 + k > 12 and k >= 5.
* A lookup of the new stripe issues at m+1 or later and reads at L1 no earlier
  than m+10. The last carry of the old stripe wrote at W2 by m+8.

Both markers leave on their own outputs in order with the figures. The first
marker pair after core reset opens the first stripe, which makes no lookups
and so counts no missing records. Its swap takes the occupancy of an empty set.

8 Clocks
========

The block has four clocks. Core and control are one synchronous family.
Reference and scan are asynchronous to it and to each other.

============  ==============================================  ============================
Clock         Source                                          Period (ns)
============  ==============================================  ============================
core_clk      PLL pin ``u_pll/clk_out``                       0.868 (6.944 in bypass)
ctrl_clk      core clock divided by 2 at the trunk            1.736 (13.888 in bypass)
ref_clk       port ``pll_ref_clk``                            6.944
scan_clk      port ``scan_clk``                               10.0
============  ==============================================  ============================

Two static multiplexers beside the PLL form the root of the core tree. The
first selects ``u_pll/clk_out`` or ``pll_ref_clk`` by ``pll_bypass``, the
second selects that clock or ``scan_clk`` by ``scan_mode``. A third
multiplexer feeds ``scan_clk`` to the control tree and a fourth to the
reference-domain registers in scan mode. The selects change only while the
affected domains are in reset (section 9), so plain multiplexer cells are
used.

The control clock comes from a divide-by-2 register on the core clock,
clocked from the first repeater of the core trunk (section 14.1). Its
synchronous reset is ``ctrl_rst_n`` synchronized on the core clock, so every
high phase of ``ctrl_clk`` lasts exactly one core period and ``axi_clk`` never
carries a runt pulse (section 10). The same core-side copy also asserts the
control internal reset. The divider stops only while the copy and its first
two hold stages are low and the control reset register holds 0, so it stops
at the third core edge after the copy falls at the earliest, and never before
the control reset register has captured the reset. From a power-up state in
which that register holds 1, the divider runs on until it has captured it.
The copy keeps the control internal reset asserted until eight core edges
after it rises.

The block is the clock source of its channel. ``trap_in_clk`` (west) and
``trap_out_clk`` (east) carry the core tree clock, and ``axi_clk`` (south)
carries ``ctrl_clk``. Each is a generated clock on its port, tapped from its
tree at the mean register arrival, and the port budgets count from that
point. Clock uncertainty is 26 ps for setup and 8 ps for hold on every clock,
with 5% OCV on cells and nets.

9 Modes
=======

The block has three timed modes. Scan capture is a state of the scan test,
not a separate mode, and is timed in the shift mode.

=============  ==========  =========  =======  ==============================================
Mode           pll_bypass  scan_mode  scan_en  Clocks
=============  ==========  =========  =======  ==============================================
func           0           0          0        core_clk, ctrl_clk, ref_clk
bypass         1           0          0        ref_clk on the core tree, ctrl_clk = ref_clk / 2
shift          any         1          1        scan_clk on every register, ref_clk at the PLL
scan capture   any         1          0        as shift
=============  ==========  =========  =======  ==============================================

``pll_bypass`` may change while ``core_rst_n`` and ``ctrl_rst_n`` are
asserted. ``ref_rst_n`` need not be asserted, so PLL settings written in
bypass are kept into functional mode. ``scan_mode`` may change only while all
three resets are asserted. The neighbours on the forwarded clocks must be idle
during a change, because the forwarded clocks switch with the tree.

The shift constraints set case analysis on ``scan_mode`` only and leave
``scan_en`` free. Both the scan paths and the functional paths are therefore
timed on ``scan_clk`` for setup and hold at every corner, which covers capture,
where the control tree is fed directly from ``scan_clk`` and is aligned
differently to the core tree than in functional mode.

In bypass and shift the reference-domain registers share one clock with the
core and control trees, but the PLL request and acknowledge, the lock-lost
flag and the PLL-ready flag still enter three-stage synchronizers, because in
functional mode these signals are asynchronous. In those two modes the first
stages are timed for setup and hold like every other path of the clock. The
three trees are aligned there (section 14.1), so that scan capture at a first
stage takes the value that a good chip must take.

10 Resets
=========

10.1 Reset of one domain
------------------------

Each clock domain has its own active-low reset. The table gives what each
reset alone does.

============  ======================================================================================
Reset         Effect when asserted alone
============  ======================================================================================
core_rst_n    Clears the pipeline, buffers, valid bits, occupancy, counters, output queues, credits and
              stripe state. Figures in flight are lost. ``trap_in0_ready``, ``trap_in1_ready``,
              ``trap_out0_valid`` and ``trap_out1_valid`` are low. AXI stays available and the counters
              read 0. After release the block waits for a marker pair.
ctrl_rst_n    Clears the AXI4-Lite slave, PLL_CONFIG, the PLL request and the counter clears. AXI ready
              and valid outputs fall, then ``ctrl_clk`` and ``axi_clk`` stop low. The core keeps
              running and counting. The PLL keeps the settings it runs with, and PLL_CONFIG reads
              them.
ref_rst_n     Clears the PLL controller, the handshake acknowledge and the lock-lost bit. The PLL is
              disabled while asserted and restarts with fb_div 8, bw_sel 0 and enable 1. In bypass the
              core and control domains keep running. In functional mode the PLL clock stops, and the core
              and control internal resets are asserted and held until the PLL locks again.
============  ======================================================================================

10.2 Synchronization and minimum length
---------------------------------------

Both edges of every reset are synchronized by three flip-flops on the clock of
its domain. In functional mode ``ref_rst_n`` joins ``core_rst_n`` and
``ctrl_rst_n`` ahead of their synchronizers, because it stops the PLL clock
before the PLL-ready flag could reach them. The synchronizer feeds a registered
internal reset, and every other
register uses it as a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous reset. Every port ready and every outgoing valid is the AND of its
register and the internal reset, so it changes only on a clock edge and is low
while its domain is in reset. In the first cycle after an internal reset is
released, ``trap_in0_ready``, ``trap_in1_ready``, ``axi_awready``,
``axi_wready`` and ``axi_arready`` are high. Synchronizer flip-flops stay out
of the scan chains.

At power-up no register, synchronizer or reset register holds a defined
value, and in functional mode the core and control clocks run only from the
first lock. ``ref_rst_n`` is therefore released first, and ``core_rst_n`` and
``ctrl_rst_n`` stay asserted until ``trap_in_clk`` and ``trap_out_clk`` have
run 64 edges (55.6 ns). Every output is undefined until then, and the
neighbours, which see the same forwarded edges, must ignore it. Once those 64
edges have run with ``ctrl_rst_n`` held, ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low from every power-up
state, and they are still low at the first ``axi_clk`` edge after the
release.

The minimum length of every reset, alone or together, is 8 reference cycles
(55.6 ns) while the clock of its domain runs. The length of ``ctrl_rst_n`` is
counted in core clock edges, because the divider stops the control clock while
it is asserted. The table shows the number of
edges that this gives in each domain and mode.

=================  ===========  ================  =============================
Domain             Mode         Period (ns)       Edges in 55.6 ns
=================  ===========  ================  =============================
core               func         0.868             64
control            func         1.736             32
reference          every mode   6.944             8
core               bypass       6.944             8
control            bypass       13.888            4
every domain       shift        10.0              5
=================  ===========  ================  =============================

Four edges are enough in the slowest case. One edge may be lost to
metastability, so the synchronizer captures at least three low samples, and
the internal reset is asserted for at least three edges. A synchronous reset
clears every pipeline valid bit, queue pointer and handshake register in one
edge. The PLL configuration handshake needs no minimum length, because it
recovers from a reset of either side. The control side stays busy until the
synchronized acknowledge is low, and the reference side only follows the
synchronized request.

10.3 Lock hold
--------------

In functional mode the core and control internal resets are also held until
the PLL lock, synchronized into that domain, has been seen since the port
reset was released, and until the first lock since ``ref_rst_n`` has been
seen. A later loss of lock resets nothing. It sets the sticky lock-lost bit in
the reference domain, which software reads in STATUS and clears by a write. In
bypass the lock is ignored.

Bypass is left in five steps: write PLL_CONFIG, wait for busy low and STATUS
lock, assert ``core_rst_n`` and ``ctrl_rst_n``, clear ``pll_bypass``, and
release the two resets. The internal resets are then held until the PLL is
locked with the new settings. A
PLL left disabled (enable 0) holds both domains in reset until the block
returns to bypass.

10.4 Stopped clocks
-------------------

Because assertion is synchronous, a reset takes effect only on clock edges. A
domain clock stops in three cases: the core and control clocks before the
first lock in functional mode, while ``ref_rst_n`` disables the PLL in
functional mode, and the control clock while ``ctrl_rst_n`` holds the divider.
A stopped clock is safe for three reasons.

* No register of the domain changes state without an edge.
* The neighbour on that interface is clocked by the forwarded copy of the same
  clock, so it sees no edge and no transfer can complete.
* The internal reset is asserted for at least three edges after the clock
  restarts. In the first two cases the lock hold keeps it asserted until the
  lock has passed the three-stage synchronizer. In the third case the divider
  stops only once the control reset register holds 0, which gates every AXI
  ready and valid low, and the core-side copy of ``ctrl_rst_n`` keeps that
  register at 0 until eight core edges after its release, so the control
  domain sees at least three edges in reset after ``axi_clk`` restarts.

When ``ref_rst_n`` stops the PLL in functional mode, ``ctrl_clk`` and
``axi_clk`` stop at whichever level the divider holds, high or low.

11 PLL
======

The PLL is the black box ``channel_pll``, instance ``u_pll``, at the southwest
corner where the line reference arrives. Its abstract, Liberty views (SS, TT
and FF) and simulation model are the project's own, written from the analog
team's data sheet. Its pins are listed below.

=============  =========  ==============================================
Pin            Direction  Description
=============  =========  ==============================================
ref_clk        input      144 MHz reference
clk_out        output     fb_div times the reference, 1.152 GHz at 8
lock           output     asynchronous
enable         input      timed to ref_clk
fb_div[5:0]    input      timed to ref_clk, 8 after reset
bw_sel[1:0]    input      timed to ref_clk, 0 after reset
VDD_PLL        supply     separate net at core voltage
VSS            ground     shared with the core
=============  =========  ==============================================

The views assume the data-sheet figures below. All of them are estimates until
the analog team confirms them.

=============================  ===================================  ==========
Figure                         Value                                Status
=============================  ===================================  ==========
outline                        40 x 30 um                           estimate
supply                         4 mW on ``VDD_PLL``                  estimate
clk_out before lock            held low from enable until lock      assumption
lock time (model only)         16 reference cycles                  estimate
signal pins                    M6 and M7, north and east edges      estimate
supply pins                    M8                                   estimate
=============================  ===================================  ==========

The PLL needs a 5 um cell-free halo and no signal routing on M1 to M5 over it
or the halo. ``VDD_PLL`` connects only to the PLL pins and to two dedicated
bumps.

The PLL leaves reset with fb_div 8 and locks without software, because the
control clock depends on it. Software changes fb_div, bw_sel and enable through
PLL_CONFIG only in bypass mode, where the PLL clocks nothing. fb_div must lie
from 1 to 8, so the core never runs faster than its timed period. The settings
cross to the reference domain by a four-phase handshake with synchronized
request and acknowledge and held data.

In shift and capture the setting registers are scan flip-flops on
``scan_clk``. While ``scan_mode`` is 1 the PLL pins therefore take the reset
setting with the PLL disabled (enable 0, fb_div 8, bw_sel 0), whatever the
registers hold, so no scan load reaches the PLL and its timing arcs against
the reference clock hold in every mode. The registers keep their values for
the readback, and ``ref_rst_n`` restores the reset setting after a scan test.
The PLL never locks in scan mode, so the lock hold (section 10.3) keeps the
core and control internal resets asserted unless ``pll_bypass`` is 1. A scan
test that runs the domains out of reset sets ``pll_bypass`` to 1.

11.1 Setting readback
---------------------

PLL_CONFIG reads back the setting that the reference domain drives to the
PLL pins (``u_pll_control.pll_fb_div``, ``pll_bw_sel`` and ``pll_enable``),
not the last value written. The setting changes on an accepted request in
bypass and asynchronously at ``ref_rst_n``, so no qualifier could be made
to lead every change. Each bit therefore has a synchronizer of its own in
the control domain, and a register behind them (``setting_last``) holds the
previous sample. The copy (``setting_copy``) loads the synchronized setting
whenever it equals that sample. A change that reaches some bits one edge
later than others is seen as two different samples and never loaded, and a
single change at the PLL pins reaches reads within seven control edges. On
a request the PLL enable follows fb_div and bw_sel one reference cycle
later. In bypass that is half a control cycle, so the filter sees at most
one sample of the partial change and never loads it. In functional mode the
setting changes only at ``ref_rst_n``, where every bit changes in one edge. The
copy loads during a control reset as well, so the first read after
``ctrl_rst_n`` returns the running setting. It resets to 0x0001_0008 only
in a cycle where the samples differ. The compare register has no reset,
like the synchronizer that it extends, because a reset value there would
keep the copy from loading during the control reset. Interface sections 5.2 and 6 give what
software reads in each case.

On an accepted request the reference domain applies the new setting in the
same edge that raises the acknowledge. The acknowledge then passes its own
synchronizer, the request falls, and the acknowledge must fall and pass the
synchronizer again before busy falls. In bypass, where the reference clock
runs at twice the control clock, that takes at least eight control edges,
against at most six for the copy, so a read after busy is low returns the
new setting.

The crossings between the control and reference domains are given below.

===============================  ==========================  ============  ==================================
Signal                           From, to                    Scheme        Capture
===============================  ==========================  ============  ==================================
request                          control, reference          synchronizer  three stages
acknowledge                      reference, control          synchronizer  three stages
fb_div, bw_sel, enable request   control, reference          qualified     on the synchronized request edge
lock_lost                        reference, control          synchronizer  three stages
PLL-ready flag                   reference, core, control    synchronizer  three stages
fb_div, bw_sel, enable setting   reference, control          synchronizer  three stages a bit, then two equal
                                                                           samples
===============================  ==========================  ============  ==================================

The 45 registers of the readback (27 synchronizer stages, 9 compare and 9
copy registers) were added in release 1.2 as a patch of the routed layout
(section 12.3). The 18 compare and copy registers are scan flip-flops and
the synchronizer stages stay out of the chains, like every synchronizer.

12 Floorplan and clocking
=========================

The die is a rectangle at 1.2:1 (width to height) with a starting utilization
of 53%, counting standard cells, macros and the PLL with its halo. The planned
outline is derived below.

=========================================================  ===============
Item                                                       Area (um2)
=========================================================  ===============
13,000 scan flip-flops at 0.3645 um2                       4,740
37,000 other cells at about 0.08 um2                       2,960
16 ``fakeram_256x64`` at 16.72 x 42.0 um                   11,236
4 ``fakeregfile_128x64`` at 8.36 x 33.6 um                 1,124
PLL with halo on its two inner sides, 45 x 35 um           1,575
Total                                                      21,635
Core area at 53%                                           40,820
=========================================================  ===============

At 1.2:1 this gives a core of about 221 x 184 um. The carry table columns are
four macros (168 um) tall, so the core must be at least about 172 um high. The
outline is derived again after the first synthesis from the counted cells and
is frozen at RTL freeze. The macro sizes come from the abstract SRAM models,
so every area here is an estimate.

The data flow runs from west to east, and the regions are placed as follows.

* PLL, halo, clock multiplexers, divider, reset synchronizers and PLL
  controller at the southwest corner.
* The four elastic buffer macros in a column near the west edge above the PLL
  (134.4 um), pins facing east, lane 0 above lane 1 as on the west pins.
* Clip lanes in the west centre (lane 0 north, lane 1 south), then the carry
  writer and lookup issue in the centre.
* AXI4-Lite slave and registers at the south edge near the AXI pins.
* The carry table in the east half in four columns of four macros. Each set
  has two columns facing one pin channel. The compare, way select, merge and
  output queues sit in the strip between the sets, and the output registers at
  the east edge are reached over the east set on M6.

Macros stand flush with the core edges or each other in R0 or MY with their
pins on M4. Channels are at least 10 um wide. Signals route on M1 to M7.

12.1 RTL freeze and frozen outline
----------------------------------

The RTL is frozen at commit ``e455388`` (the reference reset taken into the core
and control synchronizers). From then on every RTL change needs a reason from
a report, a review or a failing test. The first synthesis of the frozen RTL
gave 51,145 cells and 16,065 registers. The table gives the areas from which
the outline was derived, counting every flip-flop at the size of its scan
twin.

=========================================================  ===============
Item                                                       Area (um2)
=========================================================  ===============
Standard cells, flip-flops as ``SDFHx1``, about            9,550
16 ``fakeram_256x64`` and 4 ``fakeregfile_128x64``         12,359
PLL with its 5 um halo                                     1,575
Total, about                                               23,480
Core area at 53%, rounded up to whole rows and sites       44,306
=========================================================  ===============

At 1.2:1 with a 1.08 um margin this gives the frozen die of 232.956 x
194.130 um (45,224 um2) and a core of 230.796 x 191.970 um. The outline is
built by ``flow/floorplan.tcl`` from the values in ``flow/settings.tcl``, and
the macro, pin and keep-out placement by the same script. The SRAM areas come
from the abstract models, so the outline rests on estimates.

12.2 Compact outline
--------------------

The block is placed eight times on the chip, so a second outline is built
from the same netlist at 62% starting utilization, 1.2:1 and the same 1.08 um
margin. It is derived at every build from the synthesized netlist by
``flow/floorplan.tcl``, with the values in ``flow/settings.tcl``, and must stay
within 38,800 um2. The release outline of section 12.1 stays the default
build. The table gives the derivation from the netlist of the frozen RTL.

=====================================================  ==============================
Item                                                   Area (um2)
=====================================================  ==============================
Standard cells, flip-flops as ``SDFHx1``               9,538
16 ``fakeram_256x64`` and 4 ``fakeregfile_128x64``     12,359
PLL with its 5 um halo                                 1,575
Total                                                  23,472
Core area at 62%                                       37,859
Die at 1.2:1, rounded up to whole sites and rows       38,763 (215.568 x 179.820 um)
Core                                                   37,914 (213.408 x 177.660 um)
=====================================================  ==============================

The starting utilization of the rounded core is 61.9%. The die is 14.3%
smaller than the release die (45,224 um2), or 51,682 um2 less over eight
copies. The outline was frozen at this size from its first build, so that
its abstract stays the same for the chip. A netlist that no longer fits it
stops the flow.

The floorplan of section 12 is kept. The macros keep their columns,
orientations, channels and the order of the data flow, and only the outline
and the pin ranges, which follow the die height, change. Each column was
checked against the lower core, as the table shows.

=====================================  ============  ==============  ===================================
Column                                 Height (um)   Room (um)       Result
=====================================  ============  ==============  ===================================
carry table, four ``fakeram_256x64``   168.3         9.3 below       27 rows (7.3 um) outside the 2 um
                                                                     halo, under the table
elastic buffers, four                  134.7         7.9 above the   21 rows (5.7 um) outside the 2 um
``fakeregfile_128x64``                               PLL halo        halo, between the PLL halo and the
                                                                     column
=====================================  ============  ==============  ===================================

Neither gap is a macro pin channel. The carry table macros and the elastic
buffers keep their pins on the channels of section 12, which stay at least
10 um wide. The two gaps hold rows of cells and the routes of the south
pins.

The width is taken out of the region between the elastic buffers and the
carry table, which holds the clip lanes, the carry writer and the lookup
issue. The carry table starts 90.1 um from the west core edge, against 107.5
um in the release outline, and its strip, channels and east gap keep their
widths. The logic placed under the carry table in the release outline moves
mainly into the east gap beside the output pins.

The supply grid and the bump pads are derived by the same scripts, and
both outlines have the grid and the bump model of section 13. At 215.568
um the die holds four pad columns of each net, and their position is
chosen so that a VDD and a VSS column stand next to the elastic buffers.
The core total of section 13 comes to about 1.4 W/mm2 over its 0.038
mm2. Every area and the macro sizes rest on the abstract SRAM models, so
they are estimates.

12.3 Functional patch of release 1.2
-------------------------------------

Release 1.2 changes the PLL_CONFIG read path after RTL freeze, as a patch of
the routed database of release 1.1.1 in both outlines. The frozen RTL, the
testbench and the flow scripts stay as they are, so make rebuilds the
release 1.1.1 database from them in every clean checkout. The RTL and
testbench changes stand as patches in ``eco/``, which make applies to a copy
of the sources. The patch stage takes the registers that the patched RTL
adds, with their fan-in cones up to existing registers, from the synthesis
of the copy, and moves the read path's loads from the request registers to
the copy by the rules in ``eco/readback_rewire.txt``. The new cells are
placed in free sites near their neighbours with every existing cell locked,
the new flip-flops join existing leaf nets of the control tree and one scan
chain, and only the nets that the patch touches are routed again. The
sign-off command then proves the patched netlist equal to that synthesis
and to the patched RTL, and compares the layout with the rebuilt release
1.1.1 database.

12.4 Power-up and scan mend of release 1.4.1
--------------------------------------------

Release 1.4.1 changes the divider's stop condition (sections 8 and 10.4) and
the PLL pins in scan mode (section 11) as a mend of every delivered layout:
the release and compact outlines after the readback patch, the 1.28 GHz grade
and the 256x128 derivative. Each earlier layout is rebuilt by make as before,
and the RTL change stands as ``eco/powerup_rtl.patch``, which make applies
after the layout's own patches. The mend stage takes the fan-in cones of the
pins listed in ``eco/powerup_endpoints.txt`` (the divider's D pin and the
PLL's enable, fb_div and bw_sel) from the synthesis of the mended copy, down
to existing registers and ports, and moves those pins to the new gates. The
gates of the old cones that then drive nothing are removed. A register or
port is taken from its buffered copy nearest to the new gates, and one that
feeds four or more of them (``scan_mode`` for the nine PLL pins) drives them
through a buffer of its own. The new cells are placed at their endpoints
with every existing cell locked, and only the touched nets are routed
again. The table gives the mend of each layout.

=====================  ===========  =============  ===========
Layout                 Cells added  Gates removed  Nets routed
=====================  ===========  =============  ===========
release outline        17           2              43
compact outline        17           2              43
1.28 GHz grade         17           1              44
256x128 derivative     14           1              41
=====================  ===========  =============  ===========

13 Power
========

The core grid uses M1 and M2 rails, M5 and M6 straps, and M7 to M9 straps up
to the bump feed points. Macro supply stripes on M4 are tied by M5 straps.
Every supply shape on M8 and M9, merged on its layer, is at most 2.000 um
wide, the kit's maximum width of those layers (rules M8.W.5 and M9.W.5 of
its DRC deck, and the M8 ``MAXWIDTH`` of its technology LEF). The kit's
deck checks only for metal wider than 4 um, so the project's own width
check holds the layout to 2.000 um, and the sign-off DRC stays the check of
every other rule. The straps above the signal layers are listed below.

=====  ===============================  =========  ===============================
Layer  Straps                           Width      Pitch
=====  ===============================  =========  ===============================
M7     VDD and VSS                      0.544 um   5.4 um for each net
M8     VDD and VSS                      2.000 um   12.5 um for each net
M9     VDD and VSS                      2.000 um   6.25 um for each net, the nets
                                                   alternating every 3.125 um
M9     PLL ground, on the core VSS      2.000 um   three, 6.25 um apart, centred
       columns over the PLL                        on the PLL
M9     ``VDD_PLL``                      1.6 um     two, 24 um apart
=====  ===============================  =========  ===============================

The M9 metal of each net is that of the 4 um straps at 12.5 um of releases
1.0 to 1.1, and every crossing of an M8 and an M9 strap of one net carries
a via array. The estimated budget at SS is listed below.

==========================================  ===========
Consumer                                    Power (mW)
==========================================  ===========
16 carry table macros at 1.5 mW             24.0
4 elastic buffer macros at 1.2 mW           4.8
logic and clock tree                        25
Core total on VDD                           53.8
PLL on VDD_PLL                              4.0
==========================================  ===========

The core total is about 1.3 W/mm2 over 0.041 mm2. Over the PLL, M8 and M9
carry only ``VDD_PLL`` and ``VSS``. The static IR drop limit is 2% (12.6 mV
at 0.63 V) on VDD, VSS and VDD_PLL at SS. The macro and PLL figures are
estimates from the abstract models and the project's own PLL view.

13.1 Bump model
---------------

The static drop is computed with the chip's bump array as the block sees
it. ``scripts/bump_sites.py`` derives the pads from the final DEF and the
array origin of the outline, and refuses a plan in which a pad crosses the
die edge. The model is listed below.

================  ==================================================================
Item              Model
================  ==================================================================
pad               16 x 16 um
pitch             50 um on each net, in x and in y
pattern           VDD pads at (X0 + 50 i, Y0 + 50 j), VSS pads 25 um north and
                  3.125 um west of them, so that each pad is centred on an M9 strap
                  of its own net
origin (X0, Y0)   (17.963, 9.500) um in the release outline, (30.463, 15.000) um in
                  the compact outline, from the die origin
die edge          every pad lies wholly inside the die, and no pad of the array
                  crosses the edge
straps joined     every M9 strap of the pad's net whose 2 um width lies wholly under
                  the pad (three under a core pad), and none of the other net
feed points       5 on each joined strap, 3.2 um apart over the pad's length, where
                  the strap has metal
via stack         not counted, because the block draws nothing above M9 and the
                  chip's package model carries the pad, bump and via resistance
PLL pads          two ``VDD_PLL`` pads, each centred on one PLL strap, and one ground
                  pad on the three PLL ground straps. Array sites closer than 24 um
                  to them are left out.
================  ==================================================================

The release outline then has 19 VDD and 19 VSS core pads, and the compact
outline 15 VDD and 11 VSS, each with the three PLL pads. The chip places
every copy with a VDD pad of its array at (X0, Y0), so copies stand a whole
number of bump pitches apart. A copy may stand up to 0.75 um off in x, the
room between the outer straps under a pad and the pad's edge.

The origin was chosen from the drop map of the sign-off ``ir`` check. Most
current is drawn by the four elastic buffers at the west edge (6.4 mW each)
and the 16 carry table macros (3.2 mW each). Since the die edges must fall
between pad columns, the compact outline allows X0 of 30.463 or 36.713 um
only. The first puts a VDD and a VSS column 11 to 14 um east of the elastic
buffers and dropped 1.56% on VDD, against 1.99% for the second, and four
VDD rows (Y0 = 15 um) against three dropped 1.56% against 2.15%. The
release outline allows X0 of 11.713, 17.963 and 24.213 um, and 17.963 um
gave the lowest VSS drop (0.95% against 1.04% at 11.713 um).

14 Clock tree
=============

The root lies at the core multiplexers beside the PLL, and the farthest
registers at the northeast corner are about 330 um away. A buffered trunk on M6
and M7 with double width and double spacing carries the clock to the die
centre, where a balanced tree starts. The targets are listed below, measured
from ``u_pll/clk_out`` at SS with the 5% late derate.

=====================================  ==========  =========================================
Target                                 Limit       Measured by
=====================================  ==========  =========================================
insertion delay, core tree             350 ps      the project's insertion and skew script
insertion delay, control tree          420 ps      the project's insertion and skew script
skew over every sink of a tree         80 ps       the project's insertion and skew script
SRAM input hold at every corner        50 ps       sign-off timing
=====================================  ==========  =========================================

An LVT tree with ICGx1 gates comes to 326 to 389 ps, so the tree uses SLVT
clock buffers and ICGx4 or larger gates (about 1% of the cells) and is budgeted
level by level from the SS Liberty. Skew includes the SRAM clock pins, which
stay inside the arrival window of the flip-flops.

The SRAM inputs need 50 ps of hold plus 8 ps of uncertainty, while a register
beside the macro gives about 33 ps at FF. Delay cells close the gap, about
three per input on about 600 SRAM input nets (some 2,000 cells, counted in the
cell estimate). Advancing the SRAM clock instead would take 57 to 60 ps of the
80 ps skew at SS. The hold figure rests on the abstract SRAM models and is an
estimate.

14.1 Control and reference trees
---------------------------------

The control and reference trees are built short and then delayed into the
arrival window of the core registers, because the core and control clocks
are synchronous at 2:1 and every register shares one clock with the core
tree in bypass and shift. Any offset between two trees comes straight out of
the setup or hold slack of the paths between them.

The divider register (``SDFHx4``) takes its clock from the first trunk
repeater, at about 70 ps after ``u_pll/clk_out`` at SS, before the buffers
that balance the core registers. It stands with its buffer and the control
multiplexer at the centre of the 99 control registers on the south side, so
the control tree is two levels deep. Its clock pin is a through pin of the
tree and is not counted as a sink of the core tree. Chains of SLVT clock
buffers (``BUFx4``) beside the multiplexers then set the tree arrivals, as
listed below. The flow sizes each chain from the arrivals at the clock tree
stage and fixes it against later repair.

==========================  ========================  =================  ==============================================
Chain                       Place                     Modes              Aim
==========================  ========================  =================  ==============================================
control                     divided clock input of    func, bypass       centre of the core register window at SS and
                            the control multiplexer                      FF together
reference                   output of the reference   func, bypass,      mean core arrival in bypass
                            multiplexer               shift
control scan                scan clock input of the   shift              latest tree mean on the scan clock
                            control multiplexer
reference and core scan     scan clock inputs         shift              the same, only where a tree is early
==========================  ========================  =================  ==============================================

The reference chain also delays the reference-domain registers in functional
mode, by about 300 ps at SS and 190 ps at FF against the PLL's reference pin. These registers launch
the PLL settings (``enable``, ``fb_div``, ``bw_sel``), which the PLL samples
on its reference pin, so the delay is taken from the setup slack of a 6.944 ns
path and adds to its hold slack. The lock input is asynchronous and enters
synchronizers. The figures of the final layout are given in the run record of
the sign-off run and in the README.

15 Scan
=======

Every register outside the synchronizers is an ``SDFHx1_ASAP7_75t`` scan
flip-flop, stitched after global placement into 32 chains from ``scan_in[31:0]``
to ``scan_out[31:0]``. The ASAP7 scan flip-flop has only an inverted output,
so every flip-flop inverts the shifted data and a chain with an odd number of
flip-flops delivers its input inverted. The shift simulation predicts each
``scan_out`` bit from the chain length. A chain that crosses from one clock
tree to another gets a lockup latch. Clock gates take ``scan_en`` as their
test enable.

Shift runs with ``scan_mode`` and ``scan_en`` at 1 and ``scan_clk`` on every
register. Capture runs with ``scan_en`` at 0 and is timed in the shift mode
(section 9). The PLL pins hold the reset setting with enable 0 throughout
(section 11). The scan ports have 40% of the scan period (4.0 ns) of outside
delay each way.

16 Sizes and margins
====================

The main sizes follow from the pipeline and the targets. The table gives each
derivation.

===========================  ==========  ==================================================================
Size                         Value       Derivation
===========================  ==========  ==================================================================
output queue depth           20          credit loop of 17 cycles (issue to queue write 14, output transfer
                                         1, registered credit return 1, credit counter update 1) plus 3
                                         entries of margin, so one figure per clock per lane survives
elastic buffer ready         127 held    ready for the next cycle is set when the figures in P0 and the
                                         buffer after this edge number at most 127, so the one figure that
                                         can transfer while ready is high still finds an entry
elastic buffer depth         128         absorbs output back-pressure, lookup alternation and the skew
                                         between the two lanes' markers
lookup latency               5 cycles    L0 to L5, 3 cycles below the limit of 8
carry hold                   5 cycles    section 7, W1 at issue + 8 must follow the swap at marker + 12
occupancy counter            11 bits     0 to 1,032 records per set
scan chain length            518         16,044 scan flip-flops over 32 chains (501), plus the 18 of the
                                         readback patch in one chain
scan load time               5.2 us      518 shifts at 10 ns
counter wrap                 >= 1.86 s   2^32 events at two per core cycle
===========================  ==========  ==================================================================

The registers counted so far are the output queues (5,120), valid bits
(2,048), overflow stores (880), lane pipelines (about 2,000), lookup (about
800) and the rest (about 1,000), some 11,850 in all. The plan carries 13,000
to leave room for operands and counters that the first synthesis will show.
The register count, and with it the chain length, is derived again from that
synthesis before the scan ports are frozen.

17 1.28 GHz grade
=================

17.1 Purpose and sources
------------------------

The 1.28 GHz grade serves channels that run 4,096-pixel lines at 1.25 MHz. It
is a second implementation of release 1.2's function, the PLL_CONFIG readback
included, in the release outline (232.956 x 194.130 um) with the same ports,
pin shapes and order, and the same M9 straps and bump pads, so the chip can
place either grade on one site of its bump array. Everything below M9 is laid
out again from synthesis.

The grade's RTL is release 1.2's RTL without change. make applies the patches
of ``eco/readback_*`` to a copy of the frozen sources in the grade's build
folder and synthesizes that copy at the grade's clock. No unit or register
differs from release 1.2, because the first attempt, synthesis and layout of
the unchanged RTL at 781.25 ps, met timing (section 17.3). The pipeline table
of section 4 therefore holds edge for edge, and with it the carry hold of
section 7 and the output queue depth of section 16.

17.2 Clocks and figures that follow from them
---------------------------------------------

The PLL multiplies its reference by 8, as in release 1.2, so the reset value
of PLL_CONFIG is unchanged and the chip supplies a 160 MHz line reference.
Bypass runs the core tree on the reference and the control clock at half of
it. Scan stays at 100 MHz. The clocks of section 8 become the following.

============  ==============================================  ============================
Clock         Source                                          Period (ns)
============  ==============================================  ============================
core_clk      PLL pin ``u_pll/clk_out``                       0.78125 (6.25 in bypass)
ctrl_clk      core clock divided by 2 at the trunk            1.5625 (12.5 in bypass)
ref_clk       port ``pll_ref_clk``                            6.25
scan_clk      port ``scan_clk``                               10.0
============  ==============================================  ============================

The figures that follow from the clock are restated below. Every other
figure of this specification, in cycles, bits, entries, micrometres and
picoseconds of budget, holds for the grade as written.

=======================================  ====================  ==========================================
Figure                                   Release 1.2           1.28 GHz grade
=======================================  ====================  ==========================================
figure rate (section 5)                  2.304 x 10^9 per s    2.56 x 10^9 per s
port budgets, outside delay (section 8)  350 ps trapezoid,     unchanged, leaving 431 ps and 692 ps
                                         870 ps AXI4-Lite      inside at the new periods
crossing and reset bounds (constraints)  868 ps                781.25 ps, one core period
reference period of the design           6.944 ns              6.25 ns
description and the bench
reference period of the test top         6.944 ns              6.25 ns
minimum reset length (section 10.2)      8 reference cycles,   8 reference cycles, 50.0 ns
                                         55.6 ns
core edges in the minimum reset          64                    64, in 50.0 ns
reference chain delay (section 14.1)     from a 6.944 ns path  from a 6.25 ns path
counter wrap (section 16)                >= 1.86 s             >= 1.68 s
SRAM power at SS (section 13)            1.5 and 1.2 mW        1.667 and 1.334 mW, scaled by 1280/1152
=======================================  ====================  ==========================================

The constraints of the grade are ``constraints/kanpur_sst_1280_*.sdc`` and
``constraints/crossings_1280.tcl``. They differ from the released ones only
in the periods and the crossing bounds. The clock tree targets of section 14
(350 ps, 420 ps through the divider, 80 ps of skew) and the uncertainty of
26 ps and 8 ps apply unchanged.

17.3 Layout
-----------

The grade is laid out by the release flow with three differences, each
set in the flow for the grade alone.

* Synthesis and every layout stage take the grade's constraints, so the
  netlist is mapped and sized for 781.25 ps. This alone closed the ten
  path families that release 1.2.1 misses at the grade's clock, 174
  endpoints at up to -58.4 ps.
* The floorplan places every signal pin at the layer, centre and size
  that the release outline's abstract ``handoff/kanpur_sst.lef`` gives it,
  in place of the pin placer, so the pins equal release 1.2.1's.
* The clock tree splits a clock gate's registers into groups of at most
  30 um down to single registers, where the release flow stops at groups
  of fewer than four. Without it two registers 89 um apart shared one gate
  copy at their midpoint, and the core insertion reached 353.1 ps.

The netlist fits the release outline at 54.9% of the core, within the
two points above the 53% start that the utilization check allows. The
supply grid, the M9 straps and the bump pads are those of the release
outline, and the drop is computed with the pads of section 13.1. The
trial of RTL changes and the three attempts are recorded in run 28, and
the figures of the signed-off layout in run 29.

18 Derivative with 256x128 carry macros
=======================================

18.1 Purpose and sources
------------------------

The derivative keeps each carry record, both 64-bit words, in one
single-port ``fakeram_256x128`` macro (16.72 x 84.0 um, every pin on M4
along one long edge, the Liberty timing of ``fakeram_256x64``). A way of a
set is one macro, a set four, and the carry table eight, so the block has
12 macros in place of 20. Function, capacity, clocks, modes and every cycle
at the ports and registers are those of release 1.2. The derivative stands
on release 1.2.1's site of the chip's bump array with the release outline
(232.956 x 194.130 um), its ports, pin shapes and order, its M9 straps and
its bump pads. Everything below M9 is laid out again from synthesis.

The derivative's RTL is release 1.2's with two files replaced:
``rtl_256x128/carry_table.sv`` and the wrapper
``rtl_256x128/sram_sp_256x128.sv``. make copies the frozen sources, applies
the patches of ``eco/readback_*`` and puts the two files in place, in the
derivative's build folder (``make DERIVATIVE=256x128``). The released
outlines and the 1.28 GHz grade build from the same checkout unchanged.

18.2 Record and wrapper
-----------------------

A record is written and read as one 128-bit word. The table gives its
place in the macro, which keeps the two words of section 7 where the
release's high and low macros keep them.

=================  ================  ==========================================
Macro bits         Record bits       Release 1.2 macro
=================  ================  ==========================================
``[127:64]``       ``[127:64]``      ``u_setS_wayW_high``, bits ``[63:0]``
``[63:0]``         ``[63:0]``        ``u_setS_wayW_low``, bits ``[63:0]``
=================  ================  ==========================================

The macro of set S and way W is ``u_seam_unit.u_carry_table.u_setS_wayW``,
with the kit cell as ``u_macro`` inside the wrapper. Its enable, write and
address are those of both release macros of the way. The record check of
the testbench reaches the macros through the derivative's own bind
(``tb_256x128/carry_record_check_256x128.sv``), which registers each macro
as both words of its set and way and passes both words of a write to the
record package in the same time step.

18.3 Floorplan and pin channels
-------------------------------

The table below gives the areas from the derivative's first synthesis,
counting every flip-flop at the size of its scan twin. The macros take the
same area as the release's, so the netlist fits the release outline at
53.1%.

=========================================================  ===============
Item                                                       Area (um2)
=========================================================  ===============
Standard cells, flip-flops as ``SDFHx1`` (51,510 cells)    9,585
8 ``fakeram_256x128`` at 16.72 x 84.0 um                   11,236
4 ``fakeregfile_128x64`` at 8.36 x 33.6 um                 1,124
PLL with its 5 um halo                                     1,575
Total                                                      23,519
Core of the release outline                                44,306
=========================================================  ===============

A 256x128 macro is exactly two 256x64 macros stacked, so the four columns
of section 12 hold two macros each and keep their height (168.1 um) and
their places in the east half. The orientation follows from the data flow.
Every lookup read ends in the strip between the sets, where each loaded
read bit goes to one cell that selects between the same way of both sets
and drives a ``stored2_q`` register. Only 54 of a macro's 128 read pins
have a load, 15.6 to 36.6 um above its lower edge. The inner columns
therefore face the strip (MY on the west, R0 on the east), and only the
outer columns' reads cross a macro, on M6. In the release's plan every
read crossed one.

=======  ==============  =====================  ============  ================
Column   x (um)          Macros                 Orientation   Pins face
=======  ==============  =====================  ============  ================
1        108.6 - 125.3   set 0, ways 0 and 1    MY            channel of set 0
2        137.3 - 154.0   set 0, ways 2 and 3    MY            strip
3        175.6 - 192.4   set 1, ways 0 and 1    R0            strip
4        204.4 - 221.1   set 1, ways 2 and 3    R0            channel of set 1
=======  ==============  =====================  ============  ================

The channels stay 12 um wide. A channel now holds the pins of one column
and the back of the next, 267 pins a macro on 84 um, the pin density of
the release's columns. The strip stays 21.6 um wide and receives the read
pins of both inner columns. In each column the lower-numbered way stands
above the other, as in the release. Run 31 compares this plan with the
release's column plan and with set 1 mirrored.

18.4 Supply grid and clock tree
-------------------------------

The grid is that of section 13. The SRAM grid crosses each macro's M4
supply stripes with M5 straps at 2.7 um over its whole 84 um height, and
the core grid's M6 and M7 straps run over the columns. M8 and M9 are
release 1.2.1's.

The carry table has 8 SRAM clock pins in place of 16, with the 8 clock
pins of the elastic buffers 16 in all. Each is hung on the register tree
through one buffer, as in section 14, and judged with the registers for
skew (80 ps in every mode) and insertion (350 ps from ``u_pll/clk_out``,
420 ps through the control divider).

18.5 Power and drop
-------------------

One 256x128 macro makes the accesses of the two 256x64 macros that it
replaces. Each of those is counted as its abstract Liberty power (3.2 mW on
the workload) and 1.5 mW, and the 256x128 abstract states the same 3.2 mW
as one 256x64, so each 256x128 macro is counted at 3.2 mW and a further
6.2 mW. The carry table then draws what it draws in release 1.2.1, and a
power and drop gain that would come from the abstract model alone is not
shown. Every SRAM figure is an estimate.

==========================================  ===========
Consumer, added to the abstract power       Power (mW)
==========================================  ===========
8 carry table macros at 6.2 mW              49.6
4 elastic buffer macros at 1.2 mW           4.8
==========================================  ===========

The drop is judged with release 1.2.1's pads (section 13.1) at 2% on VDD,
VSS and ``VDD_PLL``.

18.6 Figures that differ from the release
-----------------------------------------

The table lists every figure of the derivative that differs from release
1.2.1's release outline, from the sign-off run of run 32. Every other
figure of this specification holds as written. The SRAM figures rest on
the abstract SRAM models and are estimates.

=========================================  ====================  ====================
Figure                                     Release 1.2.1         Derivative
=========================================  ====================  ====================
SRAM macros                                20                    12
SRAM macro area, with the PLL halo (um2)   13,934                13,934
SRAM clock pins                            24                    16
cells after synthesis                      51,514                51,497
utilization at the floorplan               53.0%                 53.1%
core insertion at SS                       342.1 ps              335.6 ps
core skew at SS                            61.3 ps               43.4 ps
power on the workload at SS                141.7 mW              141.2 mW
=========================================  ====================  ====================
