# ----------------------------------------------------------------------
# patch.tcl : functional patch of the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
read_stage $::env(BASE_DIR)/supply.odb
source $build_dir/patch_plan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Every wire stays as routed, and the router takes up only the nets that
# the patch touches.
global_route -start_incremental

# ======================================================================
# Synchronizers
# ======================================================================

# Flops of sync_cell instances keep their plain cells and stay out of
# the chains, as in the flow that built the database.
set sync_names {}
foreach file $::env(RTL_FILES) {
  set handle [open $file]
  set text   [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline \
      {\msync_cell\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend sync_names $name
  }
}
set sync_names [lsort -unique $sync_names]

proc is_synchronizer {inst_name} {
  global sync_names
  foreach name $sync_names {
    if {[regexp "(^|\[./\])${name}(\\\[\[0-9\]+\\\])?\[./\]" $inst_name]} {
      return 1
    }
  }
  return 0
}

# ======================================================================
# Nets of the plan
# ======================================================================

# The database keeps the brackets of flattened names escaped, as the
# netlist reader wrote them, so that DEF and SPEF tell them from buses.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set plan_nets    [dict create]
set touched_nets [dict create]
set net_count    0

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# A kept register's output is found by its pin, or behind the inverter
# that the scan swap put after a flop with a true output.
proc register_net {name pin} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no register $name in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" && $pin eq "Q"} {
    set inverter [$block findInst ${name}_inverter]
    if {$inverter eq "NULL"} {
      error "patch: $name has no pin Q and no inverter"
    }
    set iterm [$inverter findITerm Y]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_[string map {. _ $ _ [ _ ] _} $name]_$pin]
    $iterm connect $net
  }
  return $net
}

proc plan_net {key} {
  global plan_nets net_count
  if {[dict exists $plan_nets $key]} {
    return [dict get $plan_nets $key]
  }
  set block [ord::get_db_block]
  switch [lindex $key 0] {
    new {
      set net [odb::dbNet_create $block eco_net_$net_count]
      incr net_count
    }
    pin {
      set net [register_net [lindex $key 1] [lindex $key 2]]
    }
    port {
      set net [[$block findBTerm [lindex $key 1]] getNet]
    }
    default {
      error "patch: unknown net key $key"
    }
  }
  dict set plan_nets $key $net
  touch $net
  return $net
}

# ======================================================================
# Cells and registers
# ======================================================================

set new_insts  {}
set scan_flops {}
set clock_twins [dict create]

foreach entry $eco_cells {
  lassign $entry name master_name connections
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach connection $connections {
    lassign $connection pin key
    [$inst findITerm $pin] connect [plan_net $key]
  }
  lappend new_insts $inst
}

set scan_enable [$block findNet scan_en]
foreach entry $eco_registers {
  lassign $entry name master_name connections twins
  if {[is_synchronizer $name]} {
    set master [$db findMaster $master_name]
  } elseif {[regexp {^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$} $master_name -> edge flavour]} {
    set master [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour]
  } else {
    error "patch: no scan twin for $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  foreach connection $connections {
    lassign $connection pin key
    if {[lindex $key 0] ne "clock"} {
      [$inst findITerm $pin] connect [plan_net $key]
    }
  }
  dict set clock_twins $name $twins
  if {[string match SDF* [$master getName]]} {
    lappend scan_flops $inst
  }
  lappend new_insts $inst
}

# Loads of the read path move to the copy, through an inverter where
# they want the true value.
foreach entry $eco_rewires {
  lassign $entry load_name pin register inverted
  set register_inst [$block findInst $register]
  set net [[$register_inst findITerm QN] getNet]
  if {!$inverted} {
    set inverter_name [db_name ${register}_read]
    set inverter [$block findInst $inverter_name]
    if {$inverter eq "NULL"} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] $inverter_name]
      [$inverter findITerm A] connect $net
      set read_net [odb::dbNet_create $block eco_net_$net_count]
      incr net_count
      [$inverter findITerm Y] connect $read_net
      touch $read_net
      lappend new_insts $inverter
    }
    set net [[$inverter findITerm Y] getNet]
  }
  set iterm [[$block findInst $load_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}
puts "patch: [llength $eco_cells] gates and [llength $eco_registers] registers added, [llength $eco_rewires] loads moved"

# ======================================================================
# Placement
# ======================================================================

# Each new cell starts at the mean of the placed cells that it shares a
# net with, clock and scan nets aside, and takes free sites near it.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}

proc neighbour_mean {inst located} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![dict exists $located [$peer getName]]} {
        continue
      }
      lassign [dict get $located [$peer getName]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set located [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst isPlaced]} {
    dict set located [$inst getName] [$inst getLocation]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set mean [neighbour_mean $inst $located]
    if {$mean ne {}} {
      dict set located [$inst getName] $mean
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $located [$inst getName]]} {
    error "patch: no placed neighbour for [$inst getName]"
  }
}

# The fillers give way and are placed again once the new nets are routed.
set filler_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr filler_count
  }
}
remove_fillers
puts "patch: $filler_count fillers removed"

set kept_status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    lassign [dict get $located [$inst getName]] x y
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
# Clock and scan enable
# ======================================================================

# Each new register joins the nearest leaf net of its clock's tree that
# has taken fewer than eight new sinks, and the scan enable net of the
# nearest scan flop.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set leaf_loads [dict create]
foreach entry $eco_registers {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  set leaves [dict create]
  foreach twin [dict get $clock_twins $name] {
    set twin_inst [$block findInst $twin]
    if {$twin_inst eq "NULL"} {
      continue
    }
    set net  [[$twin_inst findITerm CLK] getNet]
    set gap  [distance $inst $twin_inst]
    set leaf [$net getName]
    if {![dict exists $leaves $leaf] || $gap < [lindex [dict get $leaves $leaf] 0]} {
      dict set leaves $leaf [list $gap $net]
    }
  }
  set clock_net ""
  foreach leaf [lsort -integer -index 0 [dict values $leaves]] {
    set net [lindex $leaf 1]
    set key [$net getName]
    if {![dict exists $leaf_loads $key] || [dict get $leaf_loads $key] < 8} {
      dict incr leaf_loads $key
      set clock_net $net
      break
    }
  }
  if {$clock_net eq ""} {
    error "patch: no clock leaf for $name among [dict size $leaves]"
  }
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net
}
dict for {net count} $leaf_loads {
  puts [format "patch: clock leaf %-40s +%d" $net $count]
}

set kept_scan {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend kept_scan $inst
  }
}
foreach inst $scan_flops {
  set best ""
  set best_distance ""
  foreach other $kept_scan {
    set gap [distance $inst $other]
    if {$best eq "" || $gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  set net [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $net
  touch $net
}

# ======================================================================
# Scan chain
# ======================================================================

# The new flops join a chain between two kept flops of their clock, at
# the link nearest to them, in nearest-neighbour order.
proc chain_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

set twin_names [dict create]
foreach twin [dict get $clock_twins [plain_name [lindex $scan_flops 0]]] {
  dict set twin_names $twin 1
}
set link ""
set link_distance ""
foreach inst $kept_scan {
  if {![dict exists $twin_names [plain_name $inst]]} {
    continue
  }
  set source [chain_source [$inst findITerm SI]]
  if {$source eq "" || ![dict exists $twin_names [plain_name $source]]} {
    continue
  }
  set gap [distance $inst [lindex $scan_flops 0]]
  if {$link eq "" || $gap < $link_distance} {
    set link $inst
    set link_distance $gap
  }
}
if {$link eq ""} {
  error "patch: no chain link between two flops of the new flops' clock"
}

set ordered {}
set remaining $scan_flops
set current $link
while {[llength $remaining] > 0} {
  set best_index 0
  set best_distance ""
  for {set index 0} {$index < [llength $remaining]} {incr index} {
    set gap [distance $current [lindex $remaining $index]]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best_index $index
      set best_distance $gap
    }
  }
  set current [lindex $remaining $best_index]
  lappend ordered $current
  set remaining [lreplace $remaining $best_index $best_index]
}

set link_input [$link findITerm SI]
set chain_net  [$link_input getNet]
touch $chain_net
$link_input disconnect
foreach inst $ordered {
  [$inst findITerm SI] connect $chain_net
  set chain_net [[$inst findITerm QN] getNet]
}
$link_input connect $chain_net
puts "patch: [llength $ordered] scan flops inserted before [$link getName]"

# ======================================================================
# Route
# ======================================================================

dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "patch: [dict size $touched_nets] nets to route"
global_route -end_incremental -congestion_report_file $report_dir/patch_congestion.rpt

detailed_route \
  -output_drc           $report_dir/patch_drc.rpt \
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
detailed_route -check_only -output_drc $report_dir/patch_check_drc.rpt -verbose 0

write_db      $build_dir/patch.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ======================================================================
# Reports
# ======================================================================

set violations 0
foreach report [list $report_dir/patch_drc.rpt $report_dir/patch_check_drc.rpt] {
  if {[file exists $report]} {
    set handle [open $report]
    incr violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage patch [list "router violations" $violations]
