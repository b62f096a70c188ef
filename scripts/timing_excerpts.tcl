# ----------------------------------------------------------------------
# timing_excerpts.tcl : paths and clock offsets for the run records
# ----------------------------------------------------------------------

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label  "$mode/$corner"

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Path properties are in the constraints' unit (ps), raw arrivals in
# seconds.
proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# The cell or net with the largest delay on the data part of a path.
proc dominant_stage {path} {
  set worst ""
  set worst_delay -1.0
  set previous ""
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && $arrival - $previous > $worst_delay} {
      set worst_delay [expr {$arrival - $previous}]
      set worst [get_full_name $pin]
    }
    set previous $arrival
  }
  return [format "%s (%.1f ps)" $worst $worst_delay]
}

proc print_paths {kind paths} {
  global label
  foreach path $paths {
    puts [format "%s %s: %.1f ps from %s to %s, largest stage at %s" $label $kind \
            [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [dominant_stage $path]]
  }
}

# ======================================================================
# Worst paths
# ======================================================================

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set count [expr {$mode eq "func" && $corner eq "slow" ? 5 : 1}]
set paths [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1]]
print_paths "$delay path" [lrange $paths 0 [expr {$count - 1}]]

# ======================================================================
# Core and control against each other
# ======================================================================

if {$mode eq "func"} {
  foreach {from to} {core_clk ctrl_clk ctrl_clk core_clk} {
    print_paths "$delay $from to $to" [find_timing_paths -path_delay $delay -from [get_clocks $from] \
                                         -to [get_clocks $to] -group_path_count 1]
  }

  # The reference domain's phase against the PLL's own reference pin.
  set pll_pin [get_pins u_pll/ref_clk]
  set register [lindex [get_pins -of_objects [get_cells -hierarchical u_pll_control.pll_fb_div*] -filter "name==CLK"] 0]
  foreach pin [list $pll_pin $register] {
    set arrival ""
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp {\mref_clk \^ \(clock prop\)} [$path tag]]} {
        set arrival [picoseconds [$path arrival]]
      }
    }
    $iterator finish
    puts [format "%s ref_clk arrival: %.1f ps at %s" $label $arrival [get_full_name $pin]]
  }

  # Settings into the PLL, timed to its reference pin.
  set setting_pins [get_pins -of_objects [get_cells u_pll] -filter "direction==input"]
  set setting_pins [lsearch -all -inline -not -glob [lmap pin $setting_pins { get_full_name $pin }] *ref_clk]
  print_paths "$delay PLL setting" [find_timing_paths -path_delay $delay -to [get_pins $setting_pins] \
                                      -group_path_count 1]
}
puts "$label done"
