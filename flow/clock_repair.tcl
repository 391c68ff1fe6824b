# MACRO CLOCK PINS
# Each register file gets a buffer beside its clock pins, fed from the net above
# the nearest leaf buffer of the register tree, so that it is clocked with the
# registers around it. A long branch of a leaf net had clocked it 90 ps late.
set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc free_branch {inst} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[regexp {^clk_tap_\d+_buffer$} [$inst getName]]} { return 1 }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
    set inst [driver_of [[$inst findITerm A] getNet]]
    if {$inst eq ""} { return 0 }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  if {$leaf eq "" || [dict exists $leaves [$leaf getName]]} continue
  if {[regexp {^BUF} [[$leaf getMaster] getName]] && [free_branch $leaf]} {
    lassign [$leaf getLocation] x y
    dict set leaves [$leaf getName] [list $x $y [[$leaf findITerm A] getNet]]
  }
}

# Each clock pin of the register file loads 25 fF.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set index 0
foreach macro [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]] {
  set inst [$block findInst $macro]
  lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  dict for {name leaf} $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set macro_box [$inst getBBox]
  set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
  set buffer [odb::dbInst_create $block $master clk_macro_${index}_buffer]
  $buffer setLocation [expr {$pin_x + $side * 1500}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block clk_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} { [$inst findITerm $pin] connect $net }
  incr index
}
utl::report "Clock repair: $index register files clocked from the register tree"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS_DIR)/4_clock_skew.rpt

# REPAIR
repair_timing_helper -setup

# SCAN ENABLE SLEW
# Functional mode holds scan_en by case analysis, and the estimator then gives
# the held nets no wire at all, so no repair sees their slew. The gate copies
# load those nets after the placement repair, and the setup repair above is free
# to downsize their drivers (an INVx4 with 11 loads became an INVx1). The case
# is taken off for one repair after it and set again. Hold repair, which comes
# next, leaves these nets alone.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# The delay cells (HB*xp67) are barred by the platform's *xp* pattern. Hold repair
# needs them, since each macro input wants about 50 ps.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
