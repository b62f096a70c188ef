# ----------------------------------------------------------------------
# kanpur_sst_256x128_func.sdc : functional mode, 256x128 derivative
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

create_clock -name core_clk -period 868  [get_pins u_pll/clk_out]
create_clock -name ref_clk  -period 6944 [get_ports pll_ref_clk]

# Created on the buffer after the divider register, since a clock on the
# divider's own output stops the tree builder.
create_generated_clock -name ctrl_clk -source [get_pins u_pll/clk_out] -divide_by 2 \
  [get_pins u_clock_reset.u_ctrl_divider_buffer.u_cell/Y]

set core_clock     core_clk
set core_source    [get_pins u_pll/clk_out]
set control_clock  ctrl_clk
set control_source [get_pins u_clock_reset.u_ctrl_divider_buffer.u_cell/Y]

# ======================================================================
# Mode
# ======================================================================

# Functional mode: the PLL drives the core tree and scan is off.
set_case_analysis 0 [get_ports pll_bypass]   ;# the PLL drives the core tree
set_case_analysis 0 [get_ports scan_mode]    ;# functional clocks on every tree
# The layout flow sets ::scan_enable_free, so that its hold repair also
# covers the scan enable, the scan inputs and the shift paths, which are
# timed on the same tree in shift mode. Sign-off holds scan_en at 0.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  set_input_delay {*}[at_mean_arrival $core_clock] -max 100 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival $core_clock] -min 0   [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]    ;# scan flops take functional data
}

source constraints/clocks_256x128.tcl
source constraints/interfaces.tcl
source constraints/crossings.tcl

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
