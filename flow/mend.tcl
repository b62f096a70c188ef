# ----------------------------------------------------------------------
# mend.tcl : functional mend of a routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
read_stage $::env(MEND_BASE_DB)
source $::env(MEND_PLAN)

set db    [ord::get_db]
set block [ord::get_db_block]

# Every wire stays as routed, and the router takes up only the nets that
# the mend touches.
global_route -start_incremental

# ======================================================================
# Nets of the plan
# ======================================================================

# The database keeps the brackets of flattened names escaped.
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "mend: no instance $name in the database"
}

set plan_nets    [dict create]
set touched_nets [dict create]
set net_count    0

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# A register's output is found by its pin, or behind the inverter that
# the scan swap put after a flop with a true output.
proc register_net {name pin} {
  set inst  [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" && $pin eq "Q"} {
    set iterm [[find_inst ${name}_inverter] findITerm Y]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "mend: $name has no connected pin $pin"
  }
  set net [$iterm getNet]

  # The divider's output carries the control clock, and its toggle logic
  # hangs behind the buffer that the clock tree stage put there.
  if {$name eq $::divider_instance} {
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && [string match divider_load_buffer* [$load_inst getName]]} {
        return [[$load_inst findITerm Y] getNet]
      }
    }
    error "mend: no toggle logic buffer behind $name"
  }
  return $net
}

# A register or port output reaches the layout's logic through buffers
# of the same value, and a gate takes the copy nearest to its endpoint.
proc nearest_copy {net x y} {
  set best      $net
  set best_gap  ""
  set best_xy   [list $x $y]
  set queue     [list $net]
  set seen      [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] ix iy
      set gap [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best     $current
        set best_gap $gap
        set best_xy  [list $ix $iy]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set copy [[$inst findITerm Y] getNet]
        if {$copy ne "NULL" && [$copy getSigType] eq "SIGNAL"} {
          lappend queue $copy
        }
      }
    }
  }
  return [list $best $best_xy]
}

# A source of many new gates drives them through a buffer of its own,
# placed where its copy comes nearest to them, so that the long wire to
# the gates loads neither a weak repair buffer nor a port.
proc source_net {net key} {
  global source_xy source_loads buffered net_count
  lassign [nearest_copy $net {*}[dict get $source_xy $key]] copy xy
  if {[dict get $source_loads $key] < 4} {
    return $copy
  }
  set block  [ord::get_db_block]
  set name   mend_buffer_[llength $buffered]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $copy
  set net [odb::dbNet_create $block mend_net_$net_count]
  incr net_count
  [$buffer findITerm Y] connect $net
  lappend buffered [list $buffer $xy]
  touch $copy
  return $net
}

proc plan_net {key} {
  global plan_nets net_count source_xy
  if {[dict exists $plan_nets $key]} {
    return [dict get $plan_nets $key]
  }
  set block [ord::get_db_block]
  switch [lindex $key 0] {
    new {
      set net [odb::dbNet_create $block mend_net_$net_count]
      incr net_count
    }
    pin {
      set net [source_net [register_net [lindex $key 1] [lindex $key 2]] $key]
    }
    port {
      set net [source_net [[$block findBTerm [lindex $key 1]] getNet] $key]
    }
    default {
      error "mend: unknown net key $key"
    }
  }
  dict set plan_nets $key $net
  touch $net
  return $net
}

# ======================================================================
# Gates and endpoints
# ======================================================================

# Each register or port of a cone is taken near the mean of the
# endpoints that it serves.
set drivers [dict create]
foreach entry $mend_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  foreach connection $connections {
    lassign $connection pin key
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set drivers $key $connections
    }
  }
}

set source_loads [dict create]
set buffered     {}
foreach entry $mend_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  foreach connection $connections {
    lassign $connection pin key
    if {[[$master findMTerm $pin] getIoType] ne "OUTPUT"} {
      dict incr source_loads $key
    }
  }
}

set served [dict create]
foreach entry $mend_endpoints {
  lassign $entry name pin key
  lassign [[[find_inst $name] findITerm $pin] getAvgXY] found x y
  if {!$found} {
    lassign [[find_inst $name] getLocation] x y
  }
  set queue [list $key]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    if {[lindex $current 0] ne "new"} {
      dict lappend served $current [list $x $y]
      continue
    }
    foreach connection [dict get $drivers $current] {
      lassign $connection pin_name input
      if {$input ne $current} {
        lappend queue $input
      }
    }
  }
}
set source_xy [dict create]
dict for {key points} $served {
  set xs 0
  set ys 0
  foreach point $points {
    set xs [expr {$xs + [lindex $point 0]}]
    set ys [expr {$ys + [lindex $point 1]}]
  }
  dict set source_xy $key [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
}

set new_insts {}
foreach entry $mend_cells {
  lassign $entry name master_name connections
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach connection $connections {
    lassign $connection pin key
    [$inst findITerm $pin] connect [plan_net $key]
  }
  lappend new_insts $inst
}

# Each new gate starts at the endpoint that its cone feeds.
set old_nets  {}
set endpoint_xy [dict create]
foreach entry $mend_endpoints {
  lassign $entry name pin key
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    touch $old
  }
  $iterm disconnect
  set net [plan_net $key]
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  dict set endpoint_xy [$net getName] [list $x $y]
}
foreach entry $buffered {
  lappend new_insts [lindex $entry 0]
}
puts "mend: [llength $mend_cells] gates and [llength $buffered] buffers added, [llength $mend_endpoints] pins moved"

# ======================================================================
# Dead logic
# ======================================================================

# A gate of the old cones that now drives nothing goes, and so does
# every gate that then drives nothing in turn.
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set queue   $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[catch {$net getName}] || ![unloaded $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getType] ne "CORE"
      || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$driver getMaster] getName]]} {
    continue
  }
  set outputs_free 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $pin_net
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  foreach pin_net $inputs {
    touch $pin_net
    lappend queue $pin_net
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "mend: [llength $removed] dead gates removed"

# ======================================================================
# Placement
# ======================================================================

# A gate sits at the endpoint of its cone, found through the nets that
# it drives, and takes free sites near it.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}

proc cone_location {inst} {
  global endpoint_xy
  set queue [list $inst]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[dict exists $endpoint_xy [$net getName]]} {
        return [dict get $endpoint_xy [$net getName]]
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  error "mend: [$inst getName] reaches no endpoint"
}

set buffer_xy [dict create]
foreach entry $buffered {
  dict set buffer_xy [[lindex $entry 0] getName] [lindex $entry 1]
}

remove_fillers

set kept_status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $buffer_xy [$inst getName]]} {
    lassign [dict get $buffer_xy [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  } elseif {[dict exists $new_names [$inst getName]]} {
    lassign [cone_location $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  } elseif {[$inst isPlaced]} {
    dict set kept_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $kept_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# ======================================================================
# Route
# ======================================================================

dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "mend: [dict size $touched_nets] nets to route"
global_route -end_incremental -congestion_report_file $report_dir/mend_congestion.rpt

detailed_route \
  -output_drc           $report_dir/mend_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -droute_end_iter      $route_iterations \
  -verbose              0

# ======================================================================
# Fill and hand-off
# ======================================================================

filler_placement [list DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*]
global_connect
check_placement
detailed_route -check_only -output_drc $report_dir/mend_check_drc.rpt -verbose 0

write_db      $build_dir/mend.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

set handle [open $report_dir/mend_cells.rpt w]
puts $handle "# added"
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $handle [format "%-14s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                  [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $handle "# removed"
foreach line $removed {
  puts $handle $line
}
close $handle

# ======================================================================
# Reports
# ======================================================================

set violations 0
foreach report [list $report_dir/mend_drc.rpt $report_dir/mend_check_drc.rpt] {
  if {[file exists $report]} {
    set handle [open $report]
    incr violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage mend [list "router violations" $violations "gates added" [llength $new_insts] \
                     "gates removed" [llength $removed]]
