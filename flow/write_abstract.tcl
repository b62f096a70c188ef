# ----------------------------------------------------------------------
# write_abstract.tcl : block abstract and netlist for the top
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_setup.tcl]
set block [ord::get_db_block]

# ======================================================================
# Supply pins
# ======================================================================

# The top joins VDD and VSS on their M9 straps and VDD_PLL on its two
# bump straps, so the abstract is refused if any of them lost its pins.
foreach name {VDD VSS VDD_PLL} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "write_abstract: no pin for supply $name"
  }
}

# ======================================================================
# Abstract and netlist
# ======================================================================

# Every layer below the supply layer is closed over the whole outline,
# so the top routes nothing across the block. The supply layer is opened
# again from the writer's draft, with every strap on it a pin.
set abstract_draft $handoff_dir/work/$::env(DESIGN)_draft.lef
set abstract_lef   $handoff_dir/$::env(DESIGN).lef
file mkdir [file dirname $abstract_draft]
write_abstract_lef -bloat_occupied_layers $abstract_draft
source [file join [file dirname [info script]] abstract_supply.tcl]

write_verilog $handoff_dir/$::env(DESIGN).v
