.. ----------------------------------------------------------------------
.. run27_grade_miss.rst : release 1.2.1 timed at 1.28 GHz
.. ----------------------------------------------------------------------

=====================================================
Run 27: release 1.2.1 timed at the 1.28 GHz grade
=====================================================

Before any change for the 1.28 GHz grade, the routed release 1.2.1 layout
of the release outline was timed with the grade's constraints
(``constraints/kanpur_sst_1280_*.sdc``: core 781.25 ps, control 1562.5 ps,
reference 6.25 ns, scan 10 ns, the 26 and 8 ps uncertainty and 5% OCV,
with scan flip-flops and clock gates as built). The layout is the GDS of
release 1.2.1 byte for byte, rebuilt by make, and the parasitics are the
sign-off extraction of run 26. The command was::

  make ECO=readback path-families FAMILY_SDC=constraints/kanpur_sst_1280 \
    FAMILY_SPEF=build/signoff_extraction-readback/parasitics THREADS=2

It runs ``scripts/path_families.tcl`` once for each mode and corner and
groups the failing endpoints by unit, start and end registers, depth, largest
stage and the share of cell, wire and macro delay. This record is the plan of
the grade: each later attempt names the families it addresses.

1 Misses by mode and corner
===========================

Only the functional mode at SS fails. Bypass and shift run the core tree
on the reference or scan clock, whose periods leave wide margins, and hold
at FF does not depend on the core period.

======  ======  =========  =========  ====================================================
Mode    Corner  Failing    TNS (ps)   Least slack (ps)
======  ======  =========  =========  ====================================================
func    SS      174        -2,981.2   -58.4, repeater to the carry writer probe
bypass  SS      0          0          +678.4, ``ctrl_rst_n`` into its synchronizer
shift   SS      0          0          +3,483.4, ``pll_bypass`` to a request register
func    FF      0          0          +2.1, lookup record into an overflow key scan input
bypass  FF      0          0          +2.1, the same path
shift   FF      0          0          +2.1, the same path
======  ======  =========  =========  ====================================================

2 Path families in func at SS
=============================

The failing endpoints fall into ten families, listed below by their total
negative slack. Depth counts cell stages. Wire delay is 0 to 10% of each
path and macro delay none, so the misses are logic and sizing, not
placement.

===========================================================  =========  =======  ========  =====  =========================
Family (start to end)                                        Endpoints  Worst    TNS       Depth  Largest stage (ps)
===========================================================  =========  =======  ========  =====  =========================
clip lane C2 to C3, product rows (``c2_stage`` to            97         -39.8    -1,368.8  13.1   ``FAx1`` 107.3
``product_sum``, ``product_carry``)
clip lane C4 to C5, way hashes (``crossing`` to              26         -51.0    -681.7    14.0   ``FAx1`` 91.4
``out_figure``)
carry writer probe, R3 to L0 (repeater ``data_q`` to         8          -58.4    -275.9    14.2   ``AND5x1`` 122.4
``free_lane_q``)
lookup L3 to L4, winner (``winner4_q`` to ``record_*``,      10         -48.8    -206.1    18.5   ``AND5x1`` 92.1
``occupancy_q``)
carry table overflow allocation, L0 to W1 (``figure_valid``  18         -31.4    -204.8    14.9   ``OR3x4`` 78.0
to ``key_q`` and its clock gate)
lookup L2 compare (``set2_q``, ``key2_q`` to ``exact3_q``,   4          -48.6    -121.3    16.8   ``OR5x2`` 134.6
``whole3_q``)
output queue head (``read_select_q``, ``trap_out1_ready``    3          -19.7    -51.0     8.0    ``INVx1`` 113.0
to ``head_q``)
lane input (``trap_in0_valid`` to ``held_count_q``,          4          -17.1    -38.2     12.5   ``HB3xp67`` 71.7
``head_q`` to ``read_address_q``)
event counters (event to ``value``)                          3          -19.6    -21.2     23.0   ``AO33x2`` 46.8
carry write data into the SRAM (``write_lane_q`` to          1          -12.3    -12.3     9.0    ``HB1xp67`` 107.2
``wd_in``)
===========================================================  =========  =======  ========  =====  =========================

The largest stages are full adders and wide gates that synthesis chose for
868 ps, many in RVT, and high-fanout nets that the 868 ps repair left
unbuffered. The netlist of release 1.2.1 was mapped and sized for 868 ps,
so a new synthesis at 781.25 ps is the cheapest attempt. Only if it leaves
a family would logic move between registers.

3 Port paths
============

The port budgets keep their outside delays (350 ps on the trapezoid ports,
870 ps on AXI4-Lite), so at the new periods 431 ps and 692 ps remain inside.

==================  ==========  =========================================================
Ports               Slack (ps)  Path
==================  ==========  =========================================================
trapezoid inputs    -17.1       ``trap_in0_valid`` to ``u_lane_input0.held_count_q[2]``
trapezoid outputs   +28.2       ``u_output_queue1.head_q[81]`` to ``trap_out1_data[81]``
AXI4-Lite inputs    +64.5       ``axi_araddr[9]`` to ``u_ctrl_regs.rdata_q[1]``
AXI4-Lite outputs   +284.2      ``u_clock_reset.ctrl_rst_n_q`` to ``axi_bvalid``
==================  ==========  =========================================================

4 Hold at FF
============

No endpoint fails hold in any mode. The least slack, +2.1 ps, is the scan
input of an overflow key register behind a lookup record register, as in
release 1.2.1 (run 26). The grade's layout must keep it non-negative with
its own tree.

5 Not covered
=============

The TT corner was not timed here, since sign-off judges setup at SS and
hold at FF. The paths were grouped from the first 20,000 failing endpoints,
which held all 174.
