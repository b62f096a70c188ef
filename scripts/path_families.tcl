# ----------------------------------------------------------------------
# path_families.tcl : failing endpoints of one mode and corner, grouped
# ----------------------------------------------------------------------

# Reads a routed layout with its extraction and one mode's constraints,
# and prints the failing endpoints grouped by path family: the unit, the
# start and end registers with their bit indices taken off, the logic
# depth, the largest stage, and the share of cell, wire and macro delay.
# Every line starts with "mode/corner". Environment:
#   CHECK_DEF CHECK_SPEF CHECK_LIBS CHECK_SDC CHECK_MODE CHECK_CORNER
#   CHECK_PATHS  largest number of endpoints read (default 20000)

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label  "$mode/$corner"
set limit  [expr {[info exists ::env(CHECK_PATHS)] ? $::env(CHECK_PATHS) : 20000}]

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

# ======================================================================
# Names and stages
# ======================================================================

# A register's family: its instance name without bit indices, without
# the synthesis suffix, and with generate indices kept as [*].
proc family {name} {
  regsub -all {\\} $name {} name
  regsub {\$_[A-Z_]+_$} $name {} name
  regsub {/[A-Za-z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc unit_of {name} {
  regsub -all {\\} $name {} name
  set parts [split $name .]
  if {[llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc is_macro {instance} {
  if {$instance eq "NULL" || $instance eq ""} { return 0 }
  set master [get_property [get_lib_cells -of_objects $instance] name]
  return [regexp {^(fakeram|fakeregfile|channel_pll)} $master]
}

# Sums of the data part of a path: cell delay, wire delay, macro delay
# (clock-to-output of an SRAM), the number of cell stages and the
# largest stage.
proc path_shares {path} {
  set cell 0.0
  set wire 0.0
  set macro 0.0
  set depth 0
  set largest ""
  set largest_delay -1.0
  set previous_pin ""
  set previous_arrival ""
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      set instance [get_cells -quiet -of_objects $pin]
      set previous_instance [get_cells -quiet -of_objects $previous_pin]
      set same [expr {$instance ne "" && $previous_instance ne "" && [get_full_name $instance] eq [get_full_name $previous_instance]}]
      if {$same} {
        if {[is_macro $instance]} {
          set macro [expr {$macro + $step}]
        } else {
          set cell [expr {$cell + $step}]
        }
        incr depth
        if {$step > $largest_delay} {
          set largest_delay $step
          set largest [get_property [get_lib_cells -of_objects $instance] name]
        }
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  return [list $cell $wire $macro $depth $largest $largest_delay]
}

# ======================================================================
# Failing endpoints
# ======================================================================

set delay [expr {$corner eq "slow" ? "max" : "min"}]

# Each search frees the paths of the one before, so the least slack is
# read into text first.
set least [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
set least_text [format "least slack %.1f ps from %s to %s" [get_property $least slack] \
                  [get_full_name [get_property $least startpoint]] [get_full_name [get_property $least endpoint]]]

set paths [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -slack_max 0]
set failing [llength $paths]
set total 0.0
foreach path $paths {
  set total [expr {$total + [get_property $path slack]}]
}
puts [format "%s summary: %d failing endpoints, total %.1f ps%s, %s" \
        $label $failing $total [expr {$failing >= $limit ? " (read only the first $limit)" : ""}] $least_text]

array unset groups
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set key   "[unit_of $end] | [family $start] -> [family $end]"
  lassign [path_shares $path] cell wire macro depth largest largest_delay
  set slack [get_property $path slack]
  if {![info exists groups($key)]} {
    set groups($key) [list 0 0.0 0.0 0.0 0.0 0.0 0 "" 0.0]
  }
  lassign $groups($key) count tns wns cells wires macros depths big big_delay
  incr count
  set tns [expr {$tns + $slack}]
  if {$slack < $wns} { set wns $slack }
  set cells  [expr {$cells + $cell}]
  set wires  [expr {$wires + $wire}]
  set macros [expr {$macros + $macro}]
  incr depths $depth
  if {$largest_delay > $big_delay} {
    set big $largest
    set big_delay $largest_delay
  }
  set groups($key) [list $count $tns $wns $cells $wires $macros $depths $big $big_delay]
}

# Families by total negative slack, worst first.
set keys [lsort -command {apply {{a b} {
  set ta [lindex $::groups($a) 1]
  set tb [lindex $::groups($b) 1]
  expr {$ta < $tb ? -1 : ($ta > $tb ? 1 : 0)}
}}} [array names groups]]
foreach key $keys {
  lassign $groups($key) count tns wns cells wires macros depths big big_delay
  set sum [expr {$cells + $wires + $macros}]
  if {$sum <= 0} { set sum 1e-12 }
  puts [format "%s family: %s: %d endpoints, worst %.1f, total %.1f ps, depth %.1f, cell/wire/macro %.0f/%.0f/%.0f%%, largest %s %.1f ps" \
          $label $key $count $wns $tns [expr {double($depths) / $count}] \
          [expr {100 * $cells / $sum}] [expr {100 * $wires / $sum}] [expr {100 * $macros / $sum}] \
          $big $big_delay]
}

# ======================================================================
# Port paths
# ======================================================================

proc worst_port_path {label kind args} {
  set found [find_timing_paths -path_delay $::delay {*}$args -group_path_count 1]
  if {[llength $found] == 0} {
    puts "$label port $kind: no path"
    return
  }
  set path [lindex $found 0]
  puts [format "%s port %s: %.1f ps from %s to %s" $label $kind [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

worst_port_path $label "trap inputs"  -from [get_ports -quiet {trap_in*_valid trap_in*_data[*] trap_out*_ready}]
worst_port_path $label "trap outputs" -to   [get_ports -quiet {trap_in*_ready trap_out*_valid trap_out*_data[*]}]
worst_port_path $label "axi inputs"   -from [get_ports -quiet {axi_aw* axi_w* axi_bready axi_ar* axi_rready}]
worst_port_path $label "axi outputs"  -to   [get_ports -quiet {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
puts "$label done"
