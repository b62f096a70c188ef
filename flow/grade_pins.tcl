# ----------------------------------------------------------------------
# grade_pins.tcl : signal pins of the release outline's abstract
# ----------------------------------------------------------------------

# The 1.28 GHz grade and the 256x128 derivative stand on release 1.2.1's
# site, so every signal pin takes the layer, centre and size that the
# release outline's abstract gives it, in place of the pin placer's
# choice.
set pin_source handoff/kanpur_sst.lef

set handle [open $pin_source]
set text   [read $handle]
close $handle

set placed 0
foreach {match name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $text] {
  if {![regexp {USE SIGNAL ;} $body]} {
    continue
  }
  if {[regexp -all {\mRECT\M} $body] != 1} {
    error "grade_pins: pin $name has other than one shape in $pin_source"
  }
  regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer -placed_status \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}

set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "grade_pins: $placed pins in $pin_source for $ports ports of the netlist"
}
puts "grade_pins: $placed signal pins placed from $pin_source"
