.. ----------------------------------------------------------------------
.. run30_derivative_plan.rst : release 1.2.1's carry table, read as a plan
.. ----------------------------------------------------------------------

==============================================================
Run 30: the carry table of release 1.2.1, read as a plan
==============================================================

Before the derivative with 256x128 carry macros was laid out, the routed
release outline of release 1.2.1 was read around its carry table. The
layout was ``build/kanpur_sst-readback/final.def`` as make rebuilt it in
this session (GDS ``916ffad9...``, byte for byte release 1.2.1), with the
sign-off extraction of the same DEF and the stage reports of the release
1.1.1 base build. Timing was read from sign-off's tables and again in the
router's timer on the sign-off SPEF, which agreed within 4 ps.

1 Read and write nets
=====================

The lookup keeps ``{read_record[127:112], read_record[91:54]}`` of each
way, so only 216 of a set's 512 read bits have a load, 44 on each high
macro and 10 on each low one. Each loaded bit goes to one AO32 cell that
selects set 0 or set 1 and drives a ``stored2_q`` register. All 216 AO32
cells and registers stand in the 21.6 um strip between the sets, so every
read net crosses a macro column: the far columns' nets cross their
channel and the near column, and the near columns' nets cross their own
column back to the strip. Each low macro has 22 write bits tied low, the
record's zero field.

=====================  ===============  ===================  ===============
Lookup of              Read nets        Routed wire (um)     HPWL (um)
=====================  ===============  ===================  ===============
set 0                  216              17,316               8,059
set 1                  216              11,917               8,818
=====================  ===============  ===================  ===============

Set 0's ways 1 and 3 are routed at 2.8 and 3.7 times their HPWL, against
1.0 to 1.8 elsewhere. The write nets are shared: one driver feeds the
same way, word and bit of both sets, 25.5 mm of wire per set.

2 Congestion
============

Over the macros M1 to M4 are blocked and routing ends at M7, so M6 is
the only horizontal layer that crosses a column. The global route reported
4,187 gcell edges over the derated capacity (real tracks free, detailed
routing clean), 3,612 of them over the near column of set 0.

=====================  ===========  ======  ======  ======
Region                 Edges over   M5      M6      M7
=====================  ===========  ======  ======  ======
channel of set 0       175          36.8%   25.5%   31.1%
near column, set 0     3,612        14.0%   52.2%   16.1%
strip between sets     85           33.5%   27.0%   28.3%
near column, set 1     123          6.7%    45.4%   7.0%
=====================  ===========  ======  ======  ======

3 Timing and clock at the macros
================================

The read side has over 400 ps of setup margin at SS (clock to ``rd_out``,
then one AO32). The tight places are the writes: setup 74.4 ps at SS into
``wd_in`` (writer logic, not wire) and hold 18.5 ps at FF into a low macro
whose clock arrives 16.5 ps after the mean, against the macro's fixed
50 ps hold. The 16 carry clock pins arrive over 40.1 ps at SS (261.5 to
301.6 ps) against 52.5 ps for all flops, and widen the tree's spread to
54.7 ps at SS and from 34.1 to 41.4 ps at FF.

4 Expectations for the derivative
=================================

The 256x128 macro has the 256x64's Liberty timing and the same pin order
on its long edge, with ``rd_out`` in its lower 39 um. Each expectation
below is checked after placement, and at routing and sign-off where
marked, in run 31.

===  =======================================================  ==========================
No.  Expectation                                              Release 1.2.1
===  =======================================================  ==========================
1    216 loaded read nets a lookup, 54 on each macro, on      216, 44 and 10 a way
     pins 15.6 to 36.6 um above the macro's lower edge
2    AO32 selects and ``stored2_q`` stay in the strip          x 156.4 to 173.3 um
3    read HPWL a lookup within 15% at placement                8.1 and 8.8 mm
4    routed read wire at most 1.5 times HPWL (routed)          2.15 and 1.35
5    fewer overflow edges over the near columns (routed)       3,612 and 123
6    one macro pin a control net, four macros a lookup         two pins, eight macros
7    8 carry clock pins in place of 16, inside the flop        16, span 40.1 ps at SS
     window (clock tree)
8    hold into ``wd_in`` at FF at least 10 ps (sign-off)       18.5 ps
9    setup into ``wd_in`` bound by logic, at least 50 ps       74.4 ps
     at SS (sign-off)
===  =======================================================  ==========================
