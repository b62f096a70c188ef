# ----------------------------------------------------------------------
# scan_shift_netlist.tcl : netlist and scan chain list of a layout
# ----------------------------------------------------------------------

set out_dir $::env(SCAN_OUT_DIR)
file mkdir $out_dir

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Taps, fillers and decaps carry no signal, and the cell models have none.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v

# ======================================================================
# Chain tracing
# ======================================================================

# The next element of a chain is the scan input of a flop, the data
# input of a lockup latch or a scan_out port, found through any buffers
# and inverters that repair put on the net. Each result is a list of
# kind, instance or port, and the inversions on the way.
proc chain_next {net} {
  set found {}
  set queue [list [list $net 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions depth
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {$depth < 16 && [regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions [expr {$depth + 1}]]
      } elseif {$depth < 16 && [regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  return [$bterm getNet]
}

# ======================================================================
# Chains
# ======================================================================

set report [open $out_dir/chains.txt w]
puts $report [format "# %-5s %7s %7s %10s  %s" chain flops lockups inversions end]
set total  0
set chain  0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set net        [port_net "scan_in\[$chain\]"]
  set flops      0
  set lockups    0
  set inversions 0
  set end        ""
  while {$end eq ""} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      error "chain $chain: [llength $next] successors after $flops flops on [$net getName]"
    }
    lassign [lindex $next 0] kind element step
    incr inversions $step
    switch $kind {
      port {
        set end $element
      }
      flop {
        incr flops
        incr inversions
        set net [[$element findITerm QN] getNet]
      }
      latch {
        incr lockups
        set net [[$element findITerm Q] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "chain $chain: open output after $flops flops"
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    error "chain from scan_in\[$chain\] ends at $end"
  }
  puts $report [format "  %-5d %7d %7d %10d  %s" $chain $flops $lockups $inversions $end]
  incr total $flops
  incr chain
}
close $report

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan_shift: $chain chains, $total of $scan_flops scan flops traced"
if {$total != $scan_flops} {
  error "[expr {$scan_flops - $total}] scan flops are on no chain"
}
