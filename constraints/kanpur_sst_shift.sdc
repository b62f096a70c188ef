# ----------------------------------------------------------------------
# kanpur_sst_shift.sdc : scan mode constraints, shift and capture
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

# Every register runs on the scan clock. The reference clock still runs
# the PLL, whose output reaches only the bypass multiplexer input. It is
# declared at its functional period so that its output net is still
# checked as a clock net for slew and capacitance.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name ref_clk  -period 6944  [get_ports pll_ref_clk]
create_clock -name core_clk -period 868   [get_pins u_pll/clk_out]

set core_clock     scan_clk
set core_source    [get_ports scan_clk]
set control_clock  scan_clk
set control_source [get_ports scan_clk]

# ======================================================================
# Mode
# ======================================================================

# scan_en is left free, so that shift paths and the capture of
# functional paths are both timed on the scan clock.
set_case_analysis 1 [get_ports scan_mode]    ;# scan clock on every tree

source constraints/clocks.tcl
source constraints/interfaces.tcl

# ======================================================================
# Scan ports (40% of the scan period each way)
# ======================================================================

set scan_outside [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$scan_outside -max 4000 $scan_inputs
set_input_delay  {*}$scan_outside -min 0    $scan_inputs
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[*]}]

# pll_bypass is static; it is bounded here so that it is timed in one
# mode, through the PLL controller's view of it.
set_max_delay 4000 -ignore_clock_latency -from [get_ports pll_bypass]
set_false_path -hold -from [get_ports pll_bypass]

# ======================================================================
# Resets and the PLL lock
# ======================================================================

# The resets are asynchronous inputs into three-stage synchronizers.
set reset_ports [get_ports {ref_rst_n ctrl_rst_n core_rst_n}]
set_max_delay 4000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The lock output has no timing arc; its synchronizers are bounded from
# the pin.
set_max_delay 4000 -ignore_clock_latency -from [get_pins u_pll/lock]

# ======================================================================
# PLL settings against the reference clock
# ======================================================================

# Up to the layout stage before the power-up mend, the PLL pins follow
# the setting registers, which shift on scan_clk here while the PLL
# samples them on the reference clock, unrelated to the scan clock. Those
# paths get the bound of the other asynchronous inputs of this mode and
# no hold check. The mend's gates (mend_cell_*) hold the pins at the
# reset setting while scan_mode is 1, which leaves no such path, so the
# mended layout takes neither exception.
if {[llength [get_cells -quiet mend_cell_*]] == 0} {
  set_max_delay 4000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ref_clk]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ref_clk]
}
