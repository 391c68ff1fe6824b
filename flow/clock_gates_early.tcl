# EARLY CLOCK GATES
# The tap trees drive each clock gate early by the delay of the gated tree behind it, and
# in sched_eco2's layout a few gates whose gated trees are deep arrive 20 to 45 ps before
# the rest, which takes the skew over its limit where gate pins count as sinks. Each gate
# whose clock pin leads the median gate by more than 15 ps gets a buffer in front of it.
# The macro step and the repair then run as in flow/clock_repair_compact.tcl.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max > /dev/null

set gate_arrivals {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { dict set gate_arrivals [$inst getName] [get_property $pin arrival_max_rise] }
  }
}
set sorted [lsort -real [dict values $gate_arrivals]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]

set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set count 0
dict for {name arrival} $gate_arrivals {
  if {$arrival >= $median - 15.0} continue
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set feed [$clock_pin getNet]
  lassign [$gate getLocation] x y
  set buffer [odb::dbInst_create $block $master clk_gate_delay_${count}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clk_gate_delay_$count]
  $net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  utl::report [format "Clock gate %s: %.1f ps against the median %.1f ps, buffered" $name $arrival $median]
  incr count
}
utl::report "Clock repair: $count early clock gates buffered"

source [file join [file dirname [info script]] clock_repair_compact.tcl]
