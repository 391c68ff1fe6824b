# SPARE FLIP-FLOPS BEFORE THE TREE
# The spare flip-flops stand on a fixed grid, away from the registers that the tree
# builder clusters, so they leave the clock net until the tree is built and are hung
# on the nearest leaf net after it (flow/clock_repair_compact.tcl).
set ::spare_clock_pins {}
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match spare_* [$inst getName]]} continue
  lappend ::spare_clock_pins [$inst getName]
  $iterm disconnect
}
utl::report "Clock trunk: [llength $::spare_clock_pins] spare flip-flops taken off until the tree is built"

source [file join [file dirname [info script]] clock_trunk.tcl]
