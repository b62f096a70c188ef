# ----------------------------------------------------------------------
# clock_tree_check.tcl : clock insertion delay, skew and slew
# ----------------------------------------------------------------------

set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# ======================================================================
# Targets
# ======================================================================

set core_insertion_limit    350.0
set control_insertion_limit 420.0
set skew_limit              80.0
set ocv_derate              0.05

# Clock of each tree by mode. The insertion limits count from the PLL
# output pin, so they bind in func only; bypass and shift hold each tree
# to the skew limit and report insertion. In shift, scan_clk feeds every
# register through the scan multiplexers.
set trees {
  func   {core core_clk control ctrl_clk}
  bypass {core ref_clk control ctrl_clk}
  shift  {core scan_clk}
}

# These masters latch on the falling clock edge at their pin.
set falling_masters {DFFL* SDFL* DHL*}

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label  "$mode/$corner"

# The tree of a sink is named by the first cell behind it that is no
# buffer, inverter or clock gate, such as a clock multiplexer.
proc tree_root {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" \
            && [[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      return [$inst getName]
    }
  }
  return "unknown"
}

proc check_all {} {
  global trees falling_masters mode corner label ocv_derate skew_limit \
         core_insertion_limit control_insertion_limit

  if {![dict exists $trees $mode]} {
    error "mode $mode has no tree definition"
  }
  foreach name {CHECK_DEF CHECK_SDC} {
    if {![file exists $::env($name)]} {
      error "$name $::env($name) does not exist"
    }
  }

  # ====================================================================
  # Layout, libraries and constraints
  # ====================================================================

  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
  puts "note $label: layout $::env(CHECK_DEF)"

  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  set_timing_derate -early [expr {1.0 - $ocv_derate}] -cell_delay
  set_timing_derate -late  [expr {1.0 + $ocv_derate}] -cell_delay
  set_timing_derate -early [expr {1.0 - $ocv_derate}] -net_delay
  set_timing_derate -late  [expr {1.0 + $ocv_derate}] -net_delay

  # Named parasitics that are missing stop the check rather than fall back
  # to estimates.
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
  if {$spef ne "" && ![file exists $spef]} {
    error "parasitics $spef do not exist"
  }
  if {$spef ne ""} {
    read_spef $spef
    puts "note $label: parasitics from $spef"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "note $label: no extracted parasitics, so wires are estimated from placement and every figure is an estimate"
  }

  # ====================================================================
  # Sink arrivals
  # ====================================================================

  # The timing graph holds arrivals only after a full update.
  sta::find_timing_cmd 1

  # A register whose output drives a clock multiplexer, through buffers
  # and inverters only, divides the clock of the tree behind it. Its
  # clock pin is a through pin of the tree in every mode and not a sink,
  # even where case analysis selects the other multiplexer input.
  set block [ord::get_db_block]
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set through_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set register [sta::sta_to_db_inst [$pin instance]]
    set front [list $register]
    for {set depth 0} {$depth < 64 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach inst $front {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
              lappend next $cell
              continue
            }
            if {[$cell isBlock] || [string match ICG* $master] || [$cell findITerm CLK] ne "NULL"} {
              continue
            }
            foreach cell_output [$cell getITerms] {
              if {[$cell_output isOutputSignal] && [$cell_output getNet] ne "NULL" \
                    && [dict exists $clock_nets [[$cell_output getNet] getName]]} {
                dict set through_pins [get_full_name $pin] [$cell getName]
              }
            }
          }
        }
      }
      set front $next
    }
  }

  set latencies [dict create]
  set by_root   [dict create]
  set sources   [dict create]
  set unclocked {}
  set macro_sinks 0
  set sinks [all_registers -clock_pins]
  foreach pin $sinks {
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    if {[dict exists $through_pins [get_full_name $pin]]} {
      continue
    }
    set on_macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
    incr macro_sinks $on_macro
    set edge rise
    foreach pattern $falling_masters {
      if {[string match $pattern $master]} {
        set edge fall
      }
    }

    # Arrivals come from the timing graph, one path for each clock edge
    # that reaches the pin. Only clock-network tags count.
    set found 0
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\m(\S+) ([\^v]) \(clock prop\) clk_src (\S+)} [$path tag] -> clock_name clock_edge source]} {
        continue
      }
      set clock [get_clocks $clock_name]
      set edge_time [lindex [$clock waveform] [expr {$clock_edge eq "^" ? 0 : 1}]]
      set latency [picoseconds [expr {[$path arrival] - $edge_time}]]
      dict lappend latencies $clock_name [list $latency [get_full_name $pin] $on_macro]
      dict lappend by_root [tree_root $pin] $latency
      dict set sources $clock_name $source
      set found 1
    }
    $paths finish
    if {!$found} {
      lappend unclocked [get_full_name $pin]
    }
  }
  dict for {name generated} $through_pins {
    set pin [get_pins $name]
    set arrivals {}
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\m(\S+) \^ \(clock prop\)} [$path tag] -> clock_name]} {
        lappend arrivals [format "%s %.1f ps" $clock_name [picoseconds [expr {[$path arrival] - [lindex [[get_clocks $clock_name] waveform] 0]}]]]
      }
    }
    $paths finish
    puts "note $label: $name drives the clock multiplexer $generated and is a through pin of the tree, not a sink ([join $arrivals {, }])"
  }
  result [expr {[llength $unclocked] == 0}] "$label sinks" \
    "[llength $sinks] register and macro clock pins, $macro_sinks on macros, [llength $unclocked] reached by no clock [lrange $unclocked 0 2]"

  # ====================================================================
  # Insertion delay and skew
  # ====================================================================

  set core_clock [dict get $trees $mode core]
  if {$mode eq "func"} {
    set root [expr {[dict exists $sources $core_clock] ? [dict get $sources $core_clock] : "none"}]
    result [expr {$root eq "u_pll/clk_out"}] "$label root" "$core_clock starts at $root"
  }

  dict for {role clock_name} [dict get $trees $mode] {
    if {![dict exists $latencies $clock_name]} {
      result 0 "$label $role" "clock $clock_name reaches no sink"
      continue
    }
    set entries [lsort -real -index 0 [dict get $latencies $clock_name]]
    lassign [lindex $entries 0] earliest earliest_pin
    lassign [lindex $entries end] latest latest_pin
    set macro_count 0
    foreach entry $entries {
      incr macro_count [lindex $entry 2]
    }
    set latest_five [lmap entry [lrange [lreverse $entries] 0 4] {
      format "%s %.1f" [lindex $entry 1] [lindex $entry 0]
    }]
    puts "note $label $role latest: [join $latest_five {, }]"
    set limit [expr {$role eq "core" ? $core_insertion_limit : $control_insertion_limit}]
    set origin [dict get $sources $core_clock]
    set text [format "%.1f ps (limit %.0f) from %s to %s over %d sinks, %d on macros" \
                $latest $limit $origin $latest_pin [llength $entries] $macro_count]
    if {$mode eq "func"} {
      result [expr {$latest <= $limit}] "$label $role insertion" $text
    } else {
      puts "note $label $role insertion: $text, not judged outside func"
    }
    result [expr {$latest - $earliest <= $skew_limit}] "$label $role skew" \
      [format "%.1f ps (limit %.0f) between %s at %.1f and %s at %.1f" \
         [expr {$latest - $earliest}] $skew_limit $earliest_pin $earliest $latest_pin $latest]
  }

  dict for {root arrivals} $by_root {
    set arrivals [lsort -real $arrivals]
    puts [format "note %s: tree from %s, %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $label $root [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
            [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }

  dict for {clock_name entries} $latencies {
    if {$clock_name ni [dict values [dict get $trees $mode]]} {
      set entries [lsort -real -index 0 $entries]
      puts [format "note %s: %s is no target tree, insertion %.1f ps and skew %.1f ps over %d sinks" \
              $label $clock_name [lindex $entries end 0] \
              [expr {[lindex $entries end 0] - [lindex $entries 0 0]}] [llength $entries]]
    }
  }

  # ====================================================================
  # Clock slew
  # ====================================================================

  # Every pin on a clock net counts: buffers, gates, multiplexers and the
  # clock pins at the end of the tree.
  set worst_slew 0.0
  set worst_pin  ""
  set worst_sink_slew 0.0
  set tree_pins 0
  set sink_names [dict create]
  foreach pin $sinks {
    dict set sink_names [get_full_name $pin] 1
  }
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      incr tree_pins
      foreach vertex [sta::Pin_vertices $pin] {
        if {$vertex eq "NULL" || $vertex eq ""} {
          continue
        }
        foreach edge {rise fall} {
          set slew [picoseconds [$vertex slew $edge max]]
          if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
          }
          if {[dict exists $sink_names $name] && $slew > $worst_sink_slew} {
            set worst_sink_slew $slew
          }
        }
      }
    }
  }
  if {$tree_pins == 0} {
    error "no pin lies on a clock net"
  }

  # The limit is taken from the constraints as read, so a value set in a
  # sourced file counts as well.
  set written $::env(CHECK_WORK)/[string map {/ _} $label].sdc
  write_sdc -no_timestamp $written
  set stream [open $written]
  set limit ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_max_transition\s+(?:-\S+\s+)*?-clock_path\s+(?:-\S+\s+)*?([0-9.eE+-]+)} $line -> value] \
          || [regexp {^set_max_transition\s+([0-9.eE+-]+)\s+(?:-\S+\s+)*-clock_path} $line -> value]} {
      set seconds [sta::time_ui_sta $value]
      if {$limit eq "" || [picoseconds $seconds] < $limit} {
        set limit [picoseconds $seconds]
      }
    }
  }
  close $stream
  set detail [format "%.1f ps at %s over %d tree pins, %.1f ps at the sinks" \
                $worst_slew $worst_pin $tree_pins $worst_sink_slew]
  if {$limit eq ""} {
    puts "note $label slew: the constraints set no set_max_transition -clock_path, so the slew is reported only"
    puts "note $label slew: $detail"
  } else {
    result [expr {$worst_slew <= $limit}] "$label slew" "$detail (limit [format %.1f $limit])"
  }
}

# ======================================================================
# Verdict
# ======================================================================

if {[catch {check_all} message]} {
  puts "FAIL $label check: $message"
  exit 1
}
if {$failures > 0} {
  puts "FAIL $label clock tree: $failures failures"
  exit 1
}
puts "PASS $label clock tree"
exit 0
