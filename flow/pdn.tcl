# ----------------------------------------------------------------------
# pdn.tcl : core, SRAM and PLL supply grids
# ----------------------------------------------------------------------

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD     -inst_pattern {.*}    -pin_pattern {^VDD$}     -power
add_global_connection -net VSS     -inst_pattern {.*}    -pin_pattern {^VSS$}     -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# ======================================================================
# Core grid
# ======================================================================

# Vias from M6 up to M7 and from M8 up to M9 are spread out, because the
# default arrays break the cut spacing rules of the kit.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The M5 straps of each net stand 1.35 um apart, so that the rails under
# dense logic reach a via stack within 0.7 um. M8 and M9 carry no signals
# and are filled far more than the layers below.
set pll_box    [[[ord::get_db_block] findInst $pll_instance] getBBox]
set pll_centre [expr {([$pll_box xMin] + [$pll_box xMax]) / 2e3}]
set m9_pitch   12.5
set m9_offset  [expr {fmod($pll_centre - $core_margin - $m9_pitch / 2.0, $m9_pitch)}]

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  1.35 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  2.7  -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch  5.4  -offset 1.000 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 4.250 -pitch 12.5  -offset 4.000 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 4.000 -spacing 2.250 -pitch $m9_pitch -offset $m9_offset -nets {VDD VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ======================================================================
# SRAM grids
# ======================================================================

# The macros bring their supply as M4 stripes, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $table_master $buffer_master] -orient {R0 MY} \
  -halo [lrepeat 4 $macro_row_halo]
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ======================================================================
# PLL supply
# ======================================================================

# VDD_PLL never meets the core grid: over the PLL and its halo, M8 and M9
# carry only VDD_PLL and VSS. The PLL ground comes up on M9 at the PLL
# centre, under its own VSS bump, and the two VDD_PLL straps 12 um either
# side of it land the two PLL bumps.
define_pdn_grid -name pll -voltage_domains CORE -macro \
  -instances $pll_instance -halo [lrepeat 4 $pll_halo]
set pll_width [expr {([$pll_box xMax] - [$pll_box xMin]) / 1e3}]
lassign $pll_ground_straps ground_width ground_count
if {$ground_count == 1} {
  add_pdn_stripe -grid pll -layer M9 -width $ground_width -pitch 50.0 -offset [expr {$pll_width / 2.0}] -nets {VSS}
} else {
  set ground_pitch [expr {$ground_width + 2.0}]
  add_pdn_stripe -grid pll -layer M9 -width $ground_width -spacing 2.0 -pitch $ground_pitch \
    -offset [expr {$pll_width / 2.0 - ($ground_count - 1) * $ground_pitch / 2.0}] \
    -number_of_straps $ground_count -nets {VSS}
}
add_pdn_stripe  -grid pll -layer M9 -width  1.6 -pitch 24.0 -offset [expr {$pll_width / 2.0 - 12.0}] \
  -nets {VDD_PLL}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ======================================================================
# PLL ground to the core grid
# ======================================================================

# The PLL grid is built apart from the core grid, so its VSS strap is
# carried on M9 up to the core VSS strap on the same centreline. Only a
# piece as wide as the core strap meets it, and the wide part stops 1.2 um
# short, clear of the core VDD straps that start beside it.
set tech      [[ord::get_db] getTech]
set m9        [$tech findLayer M9]
set vss_wire  [lindex [[[ord::get_db_block] findNet VSS] getSWires] 0]
set clearance [ord::microns_to_dbu 1.2]
set bridges   0
foreach pll_strap [$vss_wire getWires] {
  if {[$pll_strap isVia] || [$pll_strap getTechLayer] ne $m9 || [$pll_strap yMax] > [$pll_box yMax] \
        || [$pll_strap xMax] > [$pll_box xMax]} {
    continue
  }
  foreach core_strap [$vss_wire getWires] {
    if {![$core_strap isVia] && [$core_strap getTechLayer] eq $m9 && [$core_strap xMin] < [$pll_strap xMax] \
          && [$core_strap xMax] > [$pll_strap xMin] && [$core_strap yMin] > [$pll_strap yMax]} {
      odb::dbSBox_create $vss_wire $m9 [$pll_strap xMin] [$pll_strap yMax] \
        [$pll_strap xMax] [expr {[$core_strap yMin] - $clearance}] STRIPE
      odb::dbSBox_create $vss_wire $m9 [$core_strap xMin] [$pll_strap yMax] \
        [$core_strap xMax] [$core_strap yMin] STRIPE
      incr bridges
      break
    }
  }
}
if {$bridges == 0} {
  error "the PLL ground found no core VSS strap to join"
}

# ======================================================================
# PLL supply pins
# ======================================================================

# Each VDD_PLL strap on M9 is the landing of one of the two bumps.
set pll_supply [[ord::get_db_block] findNet VDD_PLL]
set pll_bterm  [odb::dbBTerm_create $pll_supply VDD_PLL]
$pll_bterm setSigType POWER
$pll_bterm setIoType INOUT
foreach strap [[lindex [$pll_supply getSWires] 0] getWires] {
  if {[$strap getTechLayer] eq $m9} {
    set pin [odb::dbBPin_create $pll_bterm]
    odb::dbBox_create $pin $m9 [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]
    $pin setPlacementStatus FIRM
  }
}

check_power_grid -net VSS
check_power_grid -net VDD
check_power_grid -net VDD_PLL
