.. ----------------------------------------------------------------------
.. run31_derivative_layout.rst : layout attempts of the 256x128 derivative
.. ----------------------------------------------------------------------

==============================================================
Run 31: layout attempts of the derivative with 256x128 macros
==============================================================

The derivative's sources were synthesized once at 868 ps: 51,510 cells
(16,110 registers, area 21,719 um2), the clock estimated met by 1 ps. The
floorplan fits the release outline at 53.1%. Three column plans were laid
out from that netlist with 8 threads each, all with the release flow and
the release abstract's pins. Each was judged at placement, at the clock
tree stage, where the flow first repairs timing, and at global route.
The placement stage carries no timing repair, so its slack reads the
spread of one pipeline stage rather than the plan.

1 Attempts
==========

A keeps the release's column plan: each set's columns face their own
channel (MY, R0, MY, R0). B turns the inner columns to the strip (MY, MY,
R0, R0), where every lookup read ends. C adds to B set 1 as the mirror of
set 0, so the two macros of a way stand at the same distance from the
strip.

=======================================  ===========  ===========  ===========
Figure                                   A            B            C
=======================================  ===========  ===========  ===========
placed setup WNS / TNS at SS (ps)        -213.8 /     -67.6 /      -141.9 /
                                         -2,389       -808         -2,120
read HPWL at placement (mm)              16.4         16.8         15.9
write HPWL at placement (mm)             44.5         39.0         34.5
setup WNS at SS, clock tree (ps)         +18.9        +29.8        +29.8
core insertion at SS, clock tree (ps)    328.8        333.0        336.6
global route edges over capacity         2,148        548          527
setup WNS at SS, global route (ps)       -59.3        +17.1        n/a
core insertion, global route (ps)        349.1        350.1        398.0
setup WNS at SS, routed (ps)             +15.8        +22.0        +32.4
hold WNS at FF, routed (ps)              +9.3         +7.8         +7.2
core insertion / skew, routed (ps)       330.5 / 46.1 335.2 / 46.2 373.7 / 82.9
=======================================  ===========  ===========  ===========

The placed figures of all three end on the same path, ``key2_q`` to
``exact3_q`` of the lookup, where one compare's result register was
placed west of the table. The clock tree stage's repair closed it in
every attempt.

C failed its clock tree at global route. 817 registers arrived after
345 ps, all under one branch buffer in the strip, whose level below
stood in set 0's channel and served the strip and the logic west of the
table across both columns of set 0 (loads from x = 89 to 173 um). The
branch buffer's delay rose from 33.6 ps at the tree stage to 58.4 ps
routed. A also routed clean, but its global route left four times B's
overflow and missed setup by 59.3 ps before detailed routing. B was
taken. Its eco stage found no violation on extracted wires (+22.0 ps,
+7.8 ps) and kept the routed database.

2 Expectations of run 30
========================

=======================================  ==========================  ==========================
Expectation                              Release 1.2.1               Derivative (B)
=======================================  ==========================  ==========================
loaded read nets a lookup                216, 44 and 10 a way        216, 54 on each macro
selects and ``stored2_q`` in the strip   x 156.4 to 173.3 um         loads x 156.4 to 173.0 um
read HPWL a lookup at placement          8.1 and 8.8 mm              8.2 and 8.6 mm
routed read wire over HPWL               2.15 and 1.35               1.14 and 1.01
routed read wire a lookup                17.3 and 11.9 mm            9.4 and 8.7 mm
overflow edges over the near columns     3,612 and 123               322 and 0
M6 use over the near columns             52.2% and 45.4%             43.6% and 27.5%
=======================================  ==========================  ==========================

The clock pins and the write margins are judged at sign-off in the table
of section 3.

3 Sign-off of layout B
======================

The first whole run of layout B stopped on a full disk, after 20 checks
had passed and ``electrical`` had failed: the mode select inverter of the
clock multiplexers (``u_clock_reset.u_core_mux.u_select_inverter``, an
INVxp33 placed by hand in the RTL) drove 6.9 fF to the three multiplexers
at 326 ps of slew at SS, against the 320 ps limit. The eco stage now
swaps it for INVxp67 in SLVT, which has the same footprint and pins, so
no wire moved. The second whole run passed every check but ``frozen``,
which could not read release 1.2.1's layout, because the derivative's
configuration named no 256x64 macro. With its abstract named, ``frozen``
read 0 changes in ports, pins, pin order, outline and M9. Run 32 repeats
the whole run from a clean checkout.

=======================================  ==========================  ==========================
Expectation of run 30 (sign-off)         Release 1.2.1               Derivative (B)
=======================================  ==========================  ==========================
carry clock pins and the core skew       16, 61.3 ps at SS           8, 43.4 ps at SS
hold into the carry macros at FF         18.5 ps                     above the block's +8.0 ps
setup into the carry macros at SS        74.4 ps                     above the block's +28.9 ps
=======================================  ==========================  ==========================

The worst setup and hold paths of the block are not at the carry macros.
Their excerpts stand in the record of run 32.
