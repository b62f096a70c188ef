============================
kanpur-sst interface
============================

1 Ports
=======

kanpur-sst takes figures from the fracture front end on its west edge, sends
clipped figures to the rasterizer on its east edge, and is configured by the
register bridge over AXI4-Lite on its south edge. It is the clock source of
its channel and forwards a clock to each neighbour. Every synchronous port is
timed to the forwarded clock of its interface, and a transfer takes place at
the rising edge at which valid and ready are both high.

The ports are listed below. Clock names are those of the specification,
section 8.

=================  =====  =====  =============  ============  ==============================================
Port               Dir    Width  Clock          Edge          Description
=================  =====  =====  =============  ============  ==============================================
trap_in0_valid     in     1      trap_in_clk    west, upper   lane 0 figure valid
trap_in0_ready     out    1      trap_in_clk    west, upper   lane 0 ready, from a register
trap_in0_data      in     128    trap_in_clk    west, upper   lane 0 input figure
trap_in1_valid     in     1      trap_in_clk    west, lower   lane 1 figure valid
trap_in1_ready     out    1      trap_in_clk    west, lower   lane 1 ready, from a register
trap_in1_data      in     128    trap_in_clk    west, lower   lane 1 input figure
trap_in_clk        out    1      core tree      west          forwarded core clock for the front end
trap_out0_valid    out    1      trap_out_clk   east, upper   lane 0 output valid, from a register
trap_out0_ready    in     1      trap_out_clk   east, upper   lane 0 rasterizer ready
trap_out0_data     out    128    trap_out_clk   east, upper   lane 0 output figure, from a register
trap_out1_valid    out    1      trap_out_clk   east, lower   lane 1 output valid, from a register
trap_out1_ready    in     1      trap_out_clk   east, lower   lane 1 rasterizer ready
trap_out1_data     out    128    trap_out_clk   east, lower   lane 1 output figure, from a register
trap_out_clk       out    1      core tree      east          forwarded core clock for the rasterizer
axi_clk            out    1      ctrl tree      south         forwarded control clock for the bridge
axi_awvalid        in     1      axi_clk        south         write address valid
axi_awready        out    1      axi_clk        south         write address ready
axi_awaddr         in     12     axi_clk        south         write byte address, bits 1:0 ignored
axi_wvalid         in     1      axi_clk        south         write data valid
axi_wready         out    1      axi_clk        south         write data ready
axi_wdata          in     32     axi_clk        south         write data
axi_wstrb          in     4      axi_clk        south         write strobes, 4'b1111 only
axi_bvalid         out    1      axi_clk        south         write response valid
axi_bready         in     1      axi_clk        south         write response ready
axi_bresp          out    2      axi_clk        south         OKAY 2'b00 or SLVERR 2'b10
axi_arvalid        in     1      axi_clk        south         read address valid
axi_arready        out    1      axi_clk        south         read address ready
axi_araddr         in     12     axi_clk        south         read byte address, bits 1:0 ignored
axi_rvalid         out    1      axi_clk        south         read data valid
axi_rready         in     1      axi_clk        south         read data ready
axi_rdata          out    32     axi_clk        south         read data
axi_rresp          out    2      axi_clk        south         OKAY 2'b00 or SLVERR 2'b10
pll_ref_clk        in     1      ref_clk        west, lower   144 MHz line reference, beside the PLL
pll_bypass         in     1      static         west, lower   1 runs the core tree on pll_ref_clk
ref_rst_n          in     1      asynchronous   south         reference domain reset, active low
ctrl_rst_n         in     1      asynchronous   south         control domain reset, active low
core_rst_n         in     1      asynchronous   south         core domain reset, active low
scan_clk           in     1      scan_clk       south         100 MHz scan clock
scan_mode          in     1      static         south         1 puts scan_clk on every register, PLL off
scan_en            in     1      scan_clk       south         1 shifts, 0 captures
scan_in            in     32     scan_clk       south         chain inputs
scan_out           out    32     scan_clk       south         chain outputs
=================  =====  =====  =============  ============  ==============================================

The timing budgets of the ports are given below. Outside delays count from the
mean clock arrival at the block's registers, which is where each forwarded
clock is tapped.

================================  ============  ============  ==============================
Ports                             Input delay   Output delay  Clock
================================  ============  ============  ==============================
trap_in*, trap_out*               350 ps        350 ps        core_clk
axi_*                             870 ps        870 ps        ctrl_clk
scan_in, scan_out, scan_en        4.0 ns        4.0 ns        scan_clk (40% of the period)
================================  ============  ============  ==============================

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with
4 fF, in every mode.

2 Forwarded clocks
==================

The block drives three clocks. Each is a generated clock on its output port,
tapped from its tree at the mean register arrival.

==============  =======================  ===========================  =============================
Port            Functional               Bypass                       While in reset
==============  =======================  ===========================  =============================
trap_in_clk     core_clk, 1.152 GHz      pll_ref_clk, 144 MHz         runs, but in functional mode is
                                                                      stopped low before the first lock
                                                                      and while ref_rst_n disables the
                                                                      PLL
trap_out_clk    core_clk, 1.152 GHz      pll_ref_clk, 144 MHz         as trap_in_clk
axi_clk         ctrl_clk, 576 MHz        pll_ref_clk / 2, 72 MHz      stopped low while ctrl_rst_n
                                                                      holds the divider
==============  =======================  ===========================  =============================

In shift mode all three carry ``scan_clk``. Every high phase of ``axi_clk``
lasts one full core period. ``axi_clk`` stops low one control cycle after the
control domain enters reset, when its ready and valid outputs are already low,
and restarts about three core cycles after ``ctrl_rst_n`` is released. When
``pll_bypass`` changes, the forwarded clocks switch with the tree, so the
neighbours must be idle.

3 Figure streams
================

Each lane accepts one figure per ``trap_in_clk`` cycle and sends one per
``trap_out_clk`` cycle. The data formats are given in the specification,
section 2.

* ``trap_inN_ready`` comes from a register and is high whenever the elastic
  buffer can take a figure in that cycle. The front end may raise and drop
  valid at any edge. Data is sampled only at a transfer.
* ``trap_outN_valid`` and ``trap_outN_data`` come from the output queue. Once
  valid is high, valid and data stay unchanged until the transfer, except when
  ``core_rst_n`` is asserted.
* Figures leave each lane in the order in which they arrived, less the
  dropped figures and stale markers. The two markers of a pair issue in one
  cycle, but each leaves when its own queue reaches it, so the output lanes
  may be skewed by back-pressure.
* The uncontended port-to-port latency is 19 cycles.

4 Reset behaviour of the ports
==============================

Every ready and valid output is the AND of a register and the registered
internal reset of its domain. It therefore changes only on a rising edge of
its clock and is low for as long as its domain is in reset. The control
clock stops in a control reset only once that registered reset is low, so
from any power-up state the AXI readies and valids are low by the time the
start-up order of the specification, section 10.2, releases ``ctrl_rst_n``,
and the first ``axi_clk`` edge after the release finds them low. The table
gives each output.

=========================================  ===========  ===============================================
Output                                     Reset        Value in reset, and in the first cycle after it
=========================================  ===========  ===============================================
trap_in0_ready, trap_in1_ready             core_rst_n   low, then high in the first cycle after release
trap_out0_valid, trap_out1_valid           core_rst_n   low, and low until a figure reaches the queue
trap_out0_data, trap_out1_data             core_rst_n   undefined while valid is low
axi_awready, axi_wready, axi_arready       ctrl_rst_n   low, then high in the first cycle after release
axi_bvalid, axi_rvalid                     ctrl_rst_n   low
axi_bresp, axi_rresp, axi_rdata            ctrl_rst_n   undefined while in reset, zero in the first cycle after it
scan_out                                   none         last flip-flop of each chain, meaningful in shift
trap_in_clk, trap_out_clk, axi_clk         see above    section 2
=========================================  ===========  ===============================================

The minimum length of every reset is 8 reference cycles (55.6 ns) while the
clock of its domain runs. What each reset alone does is given in the
specification, section 10.

5 AXI4-Lite
===========

5.1 Transfers
-------------

The slave runs on ``ctrl_clk`` and keeps one write and one read in flight.

* ``axi_awready`` and ``axi_wready`` are independent. Each is high while the
  slave holds no address (or no data) and no write response is pending, and
  falls at the edge that accepts it.
* The write is performed at the edge after the one that accepts the later of
  address and data. ``axi_bvalid`` rises at that edge and stays high until
  ``axi_bready``.
  Both ready outputs rise again in the cycle after the response transfer.
* ``axi_arready`` is high while no read response is pending. The edge that
  accepts a read loads ``axi_rdata`` and ``axi_rresp`` from the register values
  present just before it, and ``axi_rvalid`` stays high until ``axi_rready``.
* Address bits 11:2 are decoded fully and bits 1:0 are ignored.
* A write with ``axi_wstrb`` other than 4'b1111 returns SLVERR and changes
  nothing, at every address.
* An unmapped address returns SLVERR, with read data 0.
* A write to a read-only register (ID, the counters) returns OKAY and changes
  nothing.

5.2 Register map
----------------

The registers are listed below. Reset values apply after ``ctrl_rst_n``,
except for the counters, which ``core_rst_n`` clears, and PLL_CONFIG, which
reads the setting of the reference domain and therefore changes with
``ref_rst_n``.

=======  ==============  ======  ============  ===========================================
Offset   Name            Access  Reset         Contents
=======  ==============  ======  ============  ===========================================
0x000    ID              RO      0x5353_0001   block identifier
0x004    STATUS          RO/W1C  see below     lock, lock lost, bypass, PLL request busy
0x008    PLL_CONFIG      RW      0x0001_0008   fb_div, bw_sel and enable that the PLL runs
0x010    DROPPED         RO      0             figures dropped before the first marker pair
                                               or outside the stripe
0x014    STALE           RO      0             markers retired alone
0x018    MISMATCH        RO      0             rejoined figures with a crossing mismatch
0x01C    NORECORD        RO      0             continuing figures without a record
0x020    ORPHANS         RO      0             records never looked up, taken at the swap
0x024    OVERFLOW        RO      0             carry records dropped for lack of a slot
0x030    COUNTER_CLEAR   WO      0             bit k clears counter k, reads 0
=======  ==============  ======  ============  ===========================================

Offsets 0x00C, 0x028, 0x02C and 0x034 to 0xFFC are unmapped.

The STATUS fields are given below.

=====  ===========  ======  =================================================================
Bit    Field        Access  Description
=====  ===========  ======  =================================================================
0      lock         RO      PLL lock, synchronized into the control domain
1      lock_lost    W1C     set when the lock falls after it was high, kept in the reference
                            domain and read through a synchronizer
2      bypass       RO      the ``pll_bypass`` pin
3      busy         RO      a PLL request is in progress (request or synchronized
                            acknowledge high)
31:4   reserved     RO      0
=====  ===========  ======  =================================================================

Writing STATUS with bit 1 set sends a clear request through the PLL handshake.
It returns SLVERR and changes nothing when busy is set. Writing STATUS with
bit 1 clear returns OKAY and changes nothing. The other bits are ignored. A
clear request changes only lock_lost, never the PLL settings. A loss of lock
in the same reference cycle as the clear wins, so the bit stays set. The
cleared value is visible in STATUS once the request has completed (busy low).
After a control reset, busy can read high until a request left by power-up or
by the reset has been withdrawn. That takes the reference synchronizer and
acknowledge register, then the control synchronizer, at most 8 reference
cycles and 16 control cycles after the release.

The PLL_CONFIG fields are given below.

=====  ===========  =====  ==========================================
Bit    Field        Reset  Description
=====  ===========  =====  ==========================================
5:0    fb_div       8      feedback divider, 1 to 8
9:8    bw_sel       0      loop bandwidth select
16     enable       1      PLL enable
other  reserved     0      ignored on write, 0 on read
=====  ===========  =====  ==========================================

A PLL_CONFIG write returns SLVERR and changes nothing when ``pll_bypass`` is
0, when busy is set, or when fb_div is 0 or above 8. Otherwise it returns OKAY,
the value is held and sent to the reference domain by a four-phase handshake,
and busy stays set until the handshake has completed.

A PLL_CONFIG read returns the fb_div, bw_sel and enable that the reference
domain drives to the PLL pins. Each of the nine bits passes a three-stage
synchronizer on ``ctrl_clk``, and a copy register takes the synchronized
value only when two samples in a row agree, so a read never returns a mix of
an old and a new setting. A change at the PLL pins reaches reads accepted
from the seventh control edge after it. The table gives what a read returns
in each case.

=========================================  =========================================================
Case                                       PLL_CONFIG read
=========================================  =========================================================
busy low                                   the setting that the PLL runs, except within seven control
                                           edges of a change that ``ref_rst_n`` makes at the PLL pins
after an accepted write, once busy is low  the written value, which reaches the copy before busy falls
after ``ctrl_rst_n`` alone                 the setting that the PLL still runs, from the first read
after ``ref_rst_n`` alone                  0x0001_0008, the reset setting, from the seventh control
                                           edge after the PLL enable rises, five reference edges after
                                           the release
while ``ref_rst_n`` is held in bypass      enable 0, because the reference domain holds the PLL
                                           disabled, and fb_div 8, bw_sel 0
after a return from bypass                 the setting written in bypass
busy high                                  the setting from before the request until the reference
                                           domain applies the new one, then the new setting
=========================================  =========================================================

While busy is high either value can be read, so software that checks a write
reads PLL_CONFIG once busy is low. In functional mode ``ref_rst_n`` also
resets the control domain, so no read can be accepted while it is asserted.

The counters are 32 bits wide, wrap, live in the core domain and are read
directly, because core and control are one clock family. A read returns the
count before the edge that accepts it. A COUNTER_CLEAR write with bit k set
clears counter k (0 DROPPED, 1 STALE, 2 MISMATCH, 3 NORECORD, 4 ORPHANS,
5 OVERFLOW) at the first core edge after the edge that performs the write.
Bits 31:6 are ignored. An event is counted at a fixed edge of the pipeline
table of the specification, section 4: DROPPED and STALE at e5, OVERFLOW at
e14, MISMATCH and NORECORD at e18, and ORPHANS at m+14 for the pair issued at
m. For an item that waits at its head, the edges move with its issue.

6 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address or
resource in one cycle. Edges are ``ctrl_clk`` edges for AXI and core edges for
the figure path.

=============================================  ======================================================================
Case                                           Outcome
=============================================  ======================================================================
AXI write and read of one register, read       The read returns the value from before the write. A read accepted at
accepted at or before the edge that performs   any later edge returns the new value. PLL_CONFIG is the exception:
the write                                      it follows the PLL, as given in section 5.2.
Counter cleared while it counts                The counter becomes the number of events in the core cycle of the
                                               clear. A read accepted at the edge that performs the clear write
                                               returns the old count, a read accepted at a later edge the new one.
Core reset and a counter read in one cycle     The read returns the count before the edge. The counters clear at the
                                               first core edge after the internal reset is asserted, so a read
                                               accepted at that edge returns the old count and later reads return 0.
PLL_CONFIG write while busy                    SLVERR, no change. The request in progress completes unchanged.
STATUS write with bit 1 set while busy         SLVERR, no change. Software waits for busy low and writes again.
Write with a partial strobe                    SLVERR at every address, no change, no PLL request, no counter clear.
Unmapped address                               SLVERR. Reads return 0, writes change nothing.
Write to ID or a counter                       OKAY, no change.
ctrl_rst_n during a PLL request                The request is withdrawn. The reference side may or may not have
                                               applied it, and the order is free. Busy reads low after the reset
                                               once the acknowledge is low, and PLL_CONFIG then shows which
                                               setting the PLL runs.
ref_rst_n during a PLL request                 The PLL restarts with 0x0001_0008 whether or not the request was
                                               applied. Busy falls once the acknowledge is low.
PLL_CONFIG read while busy                     The setting from before the request until at most seven control edges
                                               after the reference domain applies the new one, then the new one,
                                               never a mix.
Two lanes carry into one set in one cycle      Lane 0 takes the lowest free of ways 0 and 1, lane 1 the lowest free
                                               of ways 2 and 3. Records that find both their ways full take the
                                               overflow store, lane 0 first. Both are stored or counted in OVERFLOW.
Carry into a slot freed or filled one cycle    The choice sees every record written in earlier cycles.
earlier
Two lanes need a lookup in one cycle           One lookup issues. The lane that did not take the previous contended
                                               lookup goes first, lane 0 at the start, and the other waits. A head
                                               that cannot issue for want of a credit or because of the carry hold
                                               does not contend, and the turn does not change.
Two lookups hit one record                     The older lookup consumes it. Its clear is seen by the next lookup,
                                               even one cycle later, which then misses or takes another record.
Several hits for one lookup                    The lowest exact hit wins, ways 0 to 3 then overflow entries 0 to 7.
                                               Without an exact hit the lowest whole hit wins in the same order.
Lookup and marker pair                         They never issue in one cycle. Lookups before the pair read and clear
                                               the old set before the swap at L4. Lookups after it read the new set.
Carry and marker pair                          Carries wait until 5 cycles after the pair, so no new record reaches
                                               the set before the swap takes its occupancy and clears it.
Marker on one lane, figure on the other        The figure issues. The marker waits for a marker on the other lane.
Markers with different stripe numbers          The older is retired alone and counted in STALE, and needs no credit.
                                               The other waits. Markers exactly 2^15 apart retire the lane 0 marker.
Lookup and carry write on one macro            Cannot occur. Carries write the current set, lookups read the other.
=============================================  ======================================================================
