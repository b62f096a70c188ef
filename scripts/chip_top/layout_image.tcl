# ----------------------------------------------------------------------
# layout_image.tcl : picture of the eight-copy test top
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(CHIP_TOP_LEF)
if {[info exists ::env(CHIP_TOP_SECOND_LEF)]} {
  read_lef $::env(CHIP_TOP_SECOND_LEF)
}
read_def $::env(CHIP_TOP_DEF)

save_image -width 1000 $::env(IMAGE)
