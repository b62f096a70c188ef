# ----------------------------------------------------------------------
# kanpur_sst_256x128_bypass.sdc : PLL bypass mode, 256x128 derivative
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

# The reference clock runs the core tree through the bypass multiplexer,
# so every register is in one synchronous family with it.
create_clock -name ref_clk  -period 6944 [get_ports pll_ref_clk]

# The PLL keeps running and reaches nothing but the bypass multiplexer
# input. It is declared at its functional period so that its output net
# is still checked as a clock net for slew and capacitance.
create_clock -name core_clk -period 868  [get_pins u_pll/clk_out]

create_generated_clock -name ctrl_clk -source [get_ports pll_ref_clk] -master_clock ref_clk -divide_by 2 \
  [get_pins u_clock_reset.u_ctrl_divider_buffer.u_cell/Y]

set core_clock     ref_clk
set core_source    [get_ports pll_ref_clk]
set control_clock  ctrl_clk
set control_source [get_pins u_clock_reset.u_ctrl_divider_buffer.u_cell/Y]

# ======================================================================
# Mode
# ======================================================================

set_case_analysis 1 [get_ports pll_bypass]   ;# the reference clock drives the core tree
set_case_analysis 0 [get_ports scan_mode]    ;# functional clocks on every tree
set_case_analysis 0 [get_ports scan_en]      ;# scan flops take functional data

source constraints/clocks_256x128.tcl
source constraints/interfaces.tcl

# ======================================================================
# Resets and the PLL lock
# ======================================================================

# The resets are asynchronous inputs into three-stage synchronizers.
set reset_ports [get_ports {ref_rst_n ctrl_rst_n core_rst_n}]
set_max_delay 868 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The lock output has no timing arc; its synchronizers are bounded from
# the pin.
set_max_delay 868 -ignore_clock_latency -from [get_pins u_pll/lock]

# ======================================================================
# Scan ports
# ======================================================================

# The chain ends carry no functional data in this mode; they keep a
# nominal 100 ps outside delay on the core tree so that every port is
# timed.
set scan_outside [at_mean_arrival $core_clock]

set_input_delay  {*}$scan_outside -max 100 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
