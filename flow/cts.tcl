# ----------------------------------------------------------------------
# cts.tcl : clock trees from the PLL pin and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
read_stage $build_dir/place.odb 0

set block [ord::get_db_block]
set db    [ord::get_db]

set_dont_use {
  *x1p*_ASAP7_75t_*
  *_ASAP7_75t_SRAM
  SDF*
  ICG*
  DFF*
  DHL*
  DLL*
}

# ======================================================================
# Clock root beside the PLL
# ======================================================================

set root_net [[[$block findInst $pll_instance] findITerm clk_out] getNet]
set root_cells {}
while {1} {
  set loads [lmap iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set iterm
  }]
  if {[llength $loads] > 4} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  lappend root_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_net [$iterm getNet]
    }
  }
}
if {[llength $root_cells] != 2} {
  error "expected two clock multiplexers after $pll_instance/clk_out, found [llength $root_cells]"
}

set pll_box [[$block findInst $pll_instance] getBBox]
set x [expr {[$pll_box xMax] + [ord::microns_to_dbu $pll_halo] + [ord::microns_to_dbu 0.5]}]
set y [expr {[$pll_box yMin] + [ord::microns_to_dbu $clock_mux_height]}]
foreach inst $root_cells {
  regsub {_[LR]$} [[$inst getMaster] getName] _SL master
  $inst swapMaster [$db findMaster $master]
  $inst setLocation $x $y
  set x [expr {$x + [[$inst getMaster] getWidth] + [ord::microns_to_dbu 0.5]}]
}
detailed_placement

# ======================================================================
# Pins taken off the tree
# ======================================================================

# The SRAM clock pins and the forwarded clock buffers are disconnected
# here and hung on the finished tree. Left on it, the tree builder
# balances the macros on a tree of their own.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $table_master $buffer_master]} {
    continue
  }
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

set forwarded_pins {}
foreach {name tree} $forwarded_clock_buffers {
  set iterm [[$block findInst $name] findITerm A]
  lappend forwarded_pins [list $iterm $tree]
  $iterm disconnect
}

# ======================================================================
# Trunk to the tree root
# ======================================================================

# The root sits at the core centre, or west of the macro column that
# covers it, so that no corner of the core lies further from the PLL
# through the root than the northeast corner.
set core     [$block getCoreArea]
set root_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y   [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {$root_x >= [$box xMin] && $root_x <= [$box xMax] && $root_y >= [$box yMin] && $root_y <= [$box yMax]} {
    set root_x [expr {[$box xMin] - [ord::microns_to_dbu 2.0]}]
  }
}
lassign [[lindex $root_cells end] getLocation] mux_x mux_y

set sinks [lmap iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set iterm
}]

# Repeaters along a staircase from the multiplexers to the root.
set start_x [expr {$x + [ord::microns_to_dbu 0.5]}]
set span_x  [expr {$root_x - $start_x}]
set span_y  [expr {$root_y - $mux_y}]
set step    [ord::microns_to_dbu $clock_trunk_step]
set count   [expr {max(1, int(ceil(double(abs($span_x) + abs($span_y)) / $step)))}]
set places {}
for {set index 0} {$index <= $count} {incr index} {
  lappend places [list [expr {$start_x + $span_x * $index / $count}] [expr {$mux_y + $span_y * $index / $count}]]
}
set trunk_nets [list $root_net]
set index 0
foreach place $places {
  set buffer [odb::dbInst_create $block [$db findMaster $clock_trunk_cell] clock_trunk_$index]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $trunk_nets end]
  set net [odb::dbNet_create $block clock_trunk_net_$index]
  [$buffer findITerm Y] connect $net
  lappend trunk_nets $net
  incr index
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect [lindex $trunk_nets end]
}
set tree_root  [[lindex $trunk_nets end] getName]
set trunk_nets [lrange $trunk_nets 0 end-1]
global_connect
detailed_placement

create_ndr -name clock_trunk -spacing [list $trunk_layers *2]
foreach net [lrange $trunk_nets 1 end] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers [string map {: -} $trunk_layers] [get_nets [$net getName]]
}

set divider [[$block findInst $divider_instance] findITerm CLK]
$divider disconnect
$divider connect [lindex $trunk_nets 1]

# ======================================================================
# Clock gates split by place
# ======================================================================

# A gate whose registers spread over much of the core needs a deep tree
# of its own below it, which the free tree cannot balance. Such a gate is
# copied, one copy for each group of its registers, and every copy stands
# at the centre of its group. Groups are halved across their longer side
# until they span at most clock_gate_span.
proc split_group {iterms} {
  global clock_gate_span clock_gate_least
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs_sorted [lsort -integer $xs]
  set ys_sorted [lsort -integer $ys]
  set dx [expr {[lindex $xs_sorted end] - [lindex $xs_sorted 0]}]
  set dy [expr {[lindex $ys_sorted end] - [lindex $ys_sorted 0]}]
  if {$dx + $dy <= [ord::microns_to_dbu $clock_gate_span] || [llength $iterms] < 2 * $clock_gate_least} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $iterms x $xs y $ys {
    list $iterm [expr {$axis == 0 ? $x : $y}]
  }]]
  set half [expr {[llength $ordered] / 2}]
  set low  [lmap entry [lrange $ordered 0 [expr {$half - 1}]] { lindex $entry 0 }]
  set high [lmap entry [lrange $ordered $half end] { lindex $entry 0 }]
  return [concat [split_group $low] [split_group $high]]
}

proc centre_of {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$output getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set iterm
  }]
  set groups [split_group $loads]
  $gate setLocation {*}[centre_of [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} { continue }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set net [odb::dbNet_create $block [$output getName]_copy$index]
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[centre_of $group]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
global_connect
detailed_placement
puts "cts: $gate_copies clock gate copies"

# ======================================================================
# Divider on the trunk
# ======================================================================

# The divider is clocked from the first trunk repeater, ahead of the
# buffers that balance the core registers, and stands with its buffer and
# the control multiplexer at the centre of the control registers. The
# control tree then starts early enough to be padded into the core
# arrival window, so core-to-control paths see no offset between trees.
set divider_inst [$block findInst $divider_instance]
$divider_inst swapMaster [$db findMaster $divider_master]
set path_net [[$divider_inst findITerm QN] getNet]
set other_loads {}
foreach iterm [$path_net getITerms] {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[regexp {^(INV|BUF)x[0-9]+[a-z]*_ASAP7_75t_[LRS]+$} $cell]} {
    $inst swapMaster [$db findMaster $divider_path_inverter]
    lappend divider_cells [$inst getName]
  } elseif {[[$iterm getMTerm] getName] ne "SI"} {
    lappend other_loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}

# The toggle logic hangs behind a buffer of its own, so that the
# divider output drives only the control clock path and its scan load.
if {[llength $other_loads] > 0} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $other_loads \
    -buffer_name divider_load_buffer -net_name divider_load
}

set control_loads {}
foreach iterm [[[[$block findInst $control_mux] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend control_loads $iterm
  }
}
lassign [centre_of $control_loads] cx cy
foreach name [concat [list $divider_instance] $divider_cells] {
  set inst [$block findInst $name]
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement

# ======================================================================
# Clock trees
# ======================================================================

# Clock wires are estimated on M5, since the kit's mean overprices them.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_tree_layers

# A gate with a few registers drives them itself. Left to the tree
# builder, each such gate gets a root buffer of its own, which adds about
# 20 ps to the latest sinks.
set gated_nets {}
set direct_gates 0
set other_roots {}
set control_root ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set net [[$inst findITerm GCLK] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > $clock_gate_direct} {
      lappend gated_nets [$net getName]
    } else {
      incr direct_gates
    }
  }
}
puts "cts: [llength $gated_nets] gated trees, $direct_gates gates driving their registers directly"

foreach source $other_clock_sources {
  if {[string first / $source] > 0} {
    set net [[get_pins $source] net]
    set net [$block findNet [get_full_name $net]]
  } else {
    set net [[$block findBTerm $source] getNet]
  }

  # A port buffer stands between the reference clock port and the
  # multiplexers, so the roots are looked for behind it.
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isBlock] || $inst in $root_cells} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend other_roots [$output getNet]
        if {$control_root eq ""} {
          set control_root [[$output getNet] getName]
        }
      }
    }
  }
}

set tree_options [list \
  -root_buf  $clock_root_cell \
  -buf_list  $clock_tree_cells \
  -max_slew  $clock_max_slew \
  -max_skew  $clock_max_skew \
  -apply_ndr none]

# The trees behind the clock gates are built first, so that the tree
# from the root sees their delay and balances gated registers against
# free ones.
clock_tree_synthesis {*}$tree_options -clk_nets $gated_nets
clock_tree_synthesis {*}$tree_options \
  -clk_nets [concat $tree_root [lmap net $other_roots {$net getName}]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ======================================================================
# Taps for the SRAMs, the divider and forwarded clocks
# ======================================================================

proc nearest {candidates x y} {
  set best ""
  set best_distance 1e12
  foreach candidate $candidates {
    lassign $candidate net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Nets of the ungated core tree with their driver's place and arrival.
proc tree_taps {root clock} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_*_$root [$inst getName]] && ![string match clock_trunk_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set at [late_arrival [get_pins [$inst getName]/Y] $clock]
    if {$at eq ""} { continue }
    lappend taps [list [$output getNet] {*}[$inst getLocation] $at]
  }
  return $taps
}

proc register_window {clock} {
  global divider_instance sram_clock_pins
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [$pin instance]] eq $divider_instance} { continue }
    set late [late_arrival $pin $clock]
    if {$late ne ""} { lappend arrivals $late }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}]
  return [list [lindex $arrivals 0] $mean [lindex $arrivals end]]
}

# Hangs a load pin on a chain of clock buffers beside it. Every tap in
# reach is tried, and the chain grows by one buffer while the best tap
# still leaves the pin early by more than half a buffer.
proc hang_on_tree {iterm taps target reach name} {
  global db block clock_leaf_cell
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$db findMaster $clock_leaf_cell]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]

  set near {}
  while {[llength $near] < 2 && $reach < 1000} {
    set near {}
    foreach tap $taps {
      lassign $tap net tx ty at
      if {abs($tx - $px) + abs($ty - $py) <= [ord::microns_to_dbu $reach]} {
        lappend near $tap
      }
    }
    set reach [expr {2 * $reach}]
  }
  # The nearest taps are mostly late leaves at the far corners, so the
  # nearest taps that arrive before the target are tried as well.
  set ranked [lsort -integer -index 4 [lmap tap $near {
    lassign $tap net tx ty at
    list $net $tx $ty $at [expr {abs($tx - $px) + abs($ty - $py)}]
  }]]
  set early [lmap tap $ranked {
    if {[lindex $tap 3] >= $target} { continue }
    set tap
  }]
  set ranked_all [lsort -integer -index 4 [lmap tap $taps {
    lassign $tap net tx ty at
    list $net $tx $ty $at [expr {abs($tx - $px) + abs($ty - $py)}]
  }]]
  set near [lsort -unique -index 0 [concat \
    [lrange $ranked 0 [expr {$::sram_tap_choices - 1}]] \
    [lrange $early 0 [expr {$::sram_tap_choices - 1}]]]]

  set buffers {}
  set input $iterm
  for {set depth 1} {$depth <= 4} {incr depth} {
    set buffer [odb::dbInst_create $block $master ${name}_[expr {$depth - 1}]]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net_[expr {$depth - 1}]]
    [$buffer findITerm Y] connect $net
    if {$input ne $iterm} {
      $input disconnect
    }
    $input connect $net
    lappend buffers $buffer
    set input [$buffer findITerm A]

    set best ""
    set best_gap 1e9
    foreach tap $near {
      lassign $tap tap_net tx ty tap_at
      $input connect $tap_net
      estimate_parasitics -placement
      set gap [expr {$target - [late_arrival $pin core_clk]}]
      $input disconnect
      if {abs($gap) < abs($best_gap)} {
        set best $tap_net
        set best_gap $gap
        set best_at $tap_at
      }
    }
    # Where even the best tap leaves the pin far too late, the chain costs
    # more than the early leaves gain, as beside a crowded channel. The
    # nearest taps that lead the target by that cost are tried as well.
    set step [expr {($target - $best_gap - $best_at) / $depth}]
    if {$depth == 1 && $best_gap < -$::sram_late_retry} {
      set earlier [lmap tap $ranked_all {
        if {[lindex $tap 3] > $target - $step} { continue }
        set tap
      }]
      foreach tap [lrange $earlier 0 [expr {$::sram_tap_choices - 1}]] {
        lassign $tap tap_net tx ty tap_at
        $input connect $tap_net
        estimate_parasitics -placement
        set gap [expr {$target - [late_arrival $pin core_clk]}]
        $input disconnect
        if {abs($gap) < abs($best_gap)} {
          set best $tap_net
          set best_gap $gap
          set best_at $tap_at
        }
      }
      set step [expr {$target - $best_gap - $best_at}]
    }
    $input connect $best
    if {$best_gap < 0.6 * $step} {
      break
    }
  }
  estimate_parasitics -placement
  puts [format "cts: %s on %s through %d buffers, %.1f ps against %.1f" \
          [get_full_name $pin] [$best getName] [llength $buffers] [late_arrival $pin core_clk] $target]
}

set taps [tree_taps $tree_root core_clk]
lassign [register_window core_clk] window_low window_mean window_high
puts [format "cts: core registers %.1f to %.1f ps, mean %.1f" $window_low $window_high $window_mean]

# The SRAM clock pins sit at the end of the longest tap wires, which
# read later once routed, so they are aimed at the start of the window.
set index 0
foreach iterm $sram_pins {
  hang_on_tree $iterm $taps $window_low $sram_reach sram_clock_$index
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# ======================================================================
# Control and reference trees into the core window
# ======================================================================

# Each tree is padded by chains of clock buffers beside its multiplexer:
# the control tree on the divided clock input, the reference tree at its
# root, which serves bypass and shift alike, and in shift on the scan
# clock inputs. A chain grows while each buffer brings the tree's mean
# arrival nearer the core registers, and a buffer that would carry it
# further away is taken out again. Every chain is fixed against later
# repair.
proc group_mean {pins clock scene} {
  set sum   0.0
  set count 0
  foreach pin $pins {
    set late [late_arrival $pin $clock $scene]
    if {$late ne ""} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {$count == 0} {
    error "no pin of the group is reached by $clock in scene $scene"
  }
  return [expr {$sum / $count}]
}

# The newest buffer of a chain stands next to the padded pin.
proc newest_pad {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "no buffer beside [get_full_name $pin]"
}

proc remove_pad {buffer} {
  global block
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Distance of a group from the centre of each window, in half widths,
# taken at the worst scene.
proc window_distance {pins clock windows} {
  set worst 0.0
  set means {}
  foreach {scene centre half} $windows {
    set mean [group_mean $pins $clock $scene]
    lappend means [format %.1f $mean]
    set worst [expr {max($worst, abs($mean - $centre) / $half)}]
  }
  return [list $worst $means]
}

proc pad_clock_input {pin_name pins clock windows prefix} {
  global block clock_pad_cell clock_pad_limit
  set pin   [get_pins $pin_name]
  set inst  [$block findInst [get_full_name [$pin instance]]]
  lassign [$inst getLocation] x y
  lassign [window_distance $pins $clock $windows] distance means
  set start $means
  set count 0
  while {$count < $clock_pad_limit} {
    if {[get_property $pin direction] eq "output"} {
      set target_args [list -net [get_nets -of_objects $pin]]
    } else {
      set target_args [list -load_pins $pin]
    }
    insert_buffer -buffer_cell $clock_pad_cell {*}$target_args \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    estimate_parasitics -placement
    lassign [window_distance $pins $clock $windows] next next_means
    if {$next >= $distance} {
      remove_pad [newest_pad $pin]
      estimate_parasitics -placement
      break
    }
    set distance $next
    set means    $next_means
    incr count
  }
  foreach buffer [$block getInsts] {
    if {[string match ${prefix}_* [$buffer getName]]} {
      set_dont_touch [get_cells [$buffer getName]]
    }
  }
  puts "cts: $pin_name padded by $count buffers, $clock mean $start to $means ps against {$windows}"
  return $count
}

# Groups are taken in func, where each tree has its own clock.
set core_pins {}
set index 0
foreach pin [sink_pins core_clk] {
  if {$index % $clock_core_sample == 0} {
    lappend core_pins $pin
  }
  incr index
}
set control_pins   [sink_pins ctrl_clk]

# The reference clock reaches the core tree too through the bypass
# multiplexer, so its registers are found behind the reference
# multiplexer instead.
proc tree_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output $candidate
      }
    }
    if {$output ne "" && [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
      lappend pins {*}[tree_sinks [$output getNet]]
    } else {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
set reference_pins [tree_sinks [[[$block findInst $reference_mux] findITerm Y] getNet]]
puts "cts: [llength $core_pins] core, [llength $control_pins] control and [llength $reference_pins] reference sinks balanced"

puts [format "cts: divider on %s at %.1f ps" [[lindex $trunk_nets 1] getName] \
        [late_arrival [get_pins [$divider_inst getName]/CLK] core_clk]]

read_test_modes

# The control path holds more cell delay than the core tree and shrinks
# more at FF, so it is centred in the core window of the registers at SS
# and at FF together.
proc scene_window {pins clock scene} {
  set arrivals {}
  foreach pin $pins {
    set late [late_arrival $pin $clock $scene]
    if {$late ne ""} {
      lappend arrivals $late
    }
  }
  set arrivals [lsort -real $arrivals]
  set low  [lindex $arrivals 0]
  set high [lindex $arrivals end]
  return [list $scene [expr {($low + $high) / 2}] [expr {max(1.0, ($high - $low) / 2)}]]
}

set_mode func
pad_clock_input $control_mux/A1 $control_pins ctrl_clk \
  [concat [scene_window $core_pins core_clk slow] [scene_window $core_pins core_clk fast]] control_pad

set_mode bypass
set core_mean [group_mean $core_pins ref_clk bypass_slow]
pad_clock_input $reference_mux/Y $reference_pins ref_clk [list bypass_slow $core_mean 1.0] reference_pad

# In shift every tree starts at scan_clk, so the latest one sets the
# target and the other two are padded up to it.
set_mode shift
set shift_groups [list \
  $core_mux      $core_pins      core_shift_pad \
  $control_mux   $control_pins   control_shift_pad \
  $reference_mux $reference_pins reference_shift_pad]
set target 0.0
foreach {mux pins prefix} $shift_groups {
  set target [expr {max($target, [group_mean $pins scan_clk shift_slow])}]
}
foreach {mux pins prefix} $shift_groups {
  pad_clock_input $mux/B1 $pins scan_clk [list shift_slow $target 1.0] $prefix
}

set_mode func
global_connect
detailed_placement
estimate_parasitics -placement

proc mean_register_arrival {clock} {
  set sum   0.0
  set count 0
  foreach pin [sink_pins $clock] {
    set late [late_arrival $pin $clock]
    if {$late ne ""} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  return [expr {$sum / max($count, 1)}]
}

foreach entry $forwarded_pins {
  lassign $entry iterm tree
  set inst    [$iterm getInst]
  if {$tree eq "core"} {
    set clock core_clk
    set tree  $tree_root
  } else {
    set clock ctrl_clk
    set tree  $control_root
  }
  lassign [$inst getLocation] x y
  set taps {}
  foreach candidate [$block getInsts] {
    if {![string match clkbuf_*_$tree [$candidate getName]]} {
      continue
    }
    lappend taps [list [[$candidate findITerm Y] getNet] {*}[$candidate getLocation]]
  }
  $iterm connect [nearest $taps $x $y]
  estimate_parasitics -placement
  set target [mean_register_arrival $clock]
  set own    [expr {[late_arrival [get_pins [$inst getName]/Y] $clock] - \
                    [late_arrival [get_pins [$inst getName]/A] $clock]}]
  set best ""
  set best_gap 1e9
  foreach tap $taps {
    lassign $tap net tx ty
    if {abs($tx - $x) + abs($ty - $y) > [ord::microns_to_dbu $forwarded_tap_reach]} {
      continue
    }
    set driver [lindex [lmap t [$net getITerms] { if {[$t isOutputSignal]} { set t } else { continue } }] 0]
    set at  [late_arrival [get_pins [[$driver getInst] getName]/Y] $clock]
    set gap [expr {abs($at + $own - $target)}]
    if {$at ne "" && $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect $best
  }
  puts [format "cts: %s tapped on %s, %.1f ps from the mean register arrival" \
          [$inst getName] [[$iterm getNet] getName] $best_gap]
}
detailed_placement

set divider_output [[[$block findInst $divider_instance] findITerm QN] getNet]
foreach iterm [$divider_output getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
      -load_pins [get_pins [[$iterm getInst] getName]/SI] \
      -buffer_name divider_scan_buffer -net_name divider_scan
  }
}

# ======================================================================
# Timing repair at SS and FF
# ======================================================================

set ::clock_tree_built 1
foreach mode [concat func $test_modes] {
  set_mode $mode
  read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : "$::env(SDC_PREFIX)_$mode.sdc"}]
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
report_stage cts_tree

# The gate copies share the scan enable net of their original, which
# breaks the slew limit until it is buffered again.
set_max_fanout 24 [current_design]
repair_design
repair_timing -setup -skip_pin_swap

# Hold in every mode, then setup and limits again in func.
repair_all_modes
detailed_placement
check_placement

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
report_stage cts
write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
