.. ----------------------------------------------------------------------
.. run15_pll_power_once.rst : power and drop with the PLL counted once
.. ----------------------------------------------------------------------

==============================================
Run 15: power and drop, PLL counted once
==============================================

The locked limits no longer give ``macro_mw`` for ``channel_pll``, because
the PLL's own Liberty view already states its 4 mW and the sign-off power
adds ``macro_mw`` on top of Liberty. Release 1.0 had counted the PLL twice,
8.0 mW in the power and in the ``VDD_PLL`` drop. The run 10 layout was
rebuilt from commit ``6069af8`` (its DEF, netlist and synthesized netlist
are byte for byte those of run 10), and the power and drop checks were run
again on it with the copied limits.

::

  signoff run signoff/kanpur_sst.toml --only parasitics,power,ir --record --out build/signoff_pwr

  PASS  parasitics   3 of 3 items passed, 319 s
  PASS  power        4 of 4 items passed, 466 s
  PASS  ir           3 of 3 items passed, 682 s
  N/A   record       1 figures were written to runs/signoff.csv, not compared
  figures: power_mw=141.72

The power check's instance list gives ``u_pll`` 4.0005 mW, of which 4.0 mW is
the leakage of its Liberty view and 0.5 uW the switching of its pins, so the
PLL still counts its 4 mW, now once. The ``VDD_PLL`` drop is computed from
that load and is not zero.

::

  drop/VDD      1.1629 % (at most 2), 7.33 mV at u_lane_input1.u_buffer_high.u_macro (16.06, 108.96)
  drop/VDD_PLL  0.6054 % (at most 2), 3.81 mV at u_pll (21.088, 13.604)
  drop/VSS      1.2394 % (at most 2), 7.81 mV at u_lane_input0.u_buffer_high.u_macro (16.06, 175.968)

The figures before and after are given below. ``power_mw`` in
``runs/signoff.csv`` was renewed by the run (145.716 to 141.716).

==============================  ==============  ==============
Figure                          Run 10          Run 15
==============================  ==============  ==============
power, whole block              145.7 mW        141.7 mW
power, macros                   114.0 mW        110.0 mW
``channel_pll``                 8.0 mW          4.0 mW
static drop, VDD                1.16%           1.16%
static drop, VSS                1.24%           1.24%
static drop, VDD_PLL            1.21%           0.61%
==============================  ==============  ==============

The SRAM figures are still their abstract Liberty power plus the
specification's assumption of 1.5 mW and 1.2 mW per macro, so each SRAM
counts 4.7 mW and each register file 7.6 mW. The VDD and VSS drops therefore
overstate the specification's IR case, and every figure here is an estimate.

The planted fault of the IR check scaled the ``VDD_PLL`` drop by 2.5, which
gave 1.51% on this run and no longer crossed the limit. It now sets the drop
to 2.5% outright, and ``ir_check`` reads ``FAIL ir_drop VDD_PLL: 2.500%`` on
the damaged report of this run and passes on the report itself.
