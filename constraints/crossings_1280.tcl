# ----------------------------------------------------------------------
# crossings_1280.tcl : resets and reference crossings, 1.28 GHz grade
# ----------------------------------------------------------------------

# Used in the functional mode, where the reference clock is asynchronous
# to the core family. Every bound is one core period.

# ======================================================================
# Resets
# ======================================================================

# The three resets are asynchronous inputs into three-stage synchronizers,
# so their paths are bounded rather than timed against a clock.
set reset_ports [get_ports {ref_rst_n ctrl_rst_n core_rst_n}]
set_max_delay 781.25 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ======================================================================
# Reference clock against core and control
# ======================================================================

# The PLL handshake, its held data, the lock-lost flag and the PLL-ready
# flag cross between the reference clock and the core family through
# synchronizers, so each path gets a bound and no hold check.
set_max_delay 781.25 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks {core_clk ctrl_clk}]
set_max_delay 781.25 -ignore_clock_latency -from [get_clocks {core_clk ctrl_clk}] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks {core_clk ctrl_clk}]
set_false_path -hold -from [get_clocks {core_clk ctrl_clk}] -to [get_clocks ref_clk]

# The PLL lock output has no timing arc, so its synchronizers are bounded
# from the pin.
set_max_delay 781.25 -ignore_clock_latency -from [get_pins u_pll/lock]
