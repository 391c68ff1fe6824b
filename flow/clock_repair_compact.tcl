# MACRO CLOCK PINS OF THE COMPACT BLOCK
# flow/clock_repair.tcl feeds each register file's clock buffer from the net above the
# nearest leaf buffer of the register tree. In the compact block the tree is shorter:
# on trial 1 (run 033) the registers' clock pins ended at 208 ps at SS, the register
# files' at up to 222 ps, 40 ps behind the nets that fed their buffers, and the earliest
# clock gate at 142 ps, which left 0.7 ps of the 80 ps skew limit. Here each register
# file's buffer is fed one level higher, from the net above the driver of the net that
# flow/clock_repair.tcl would pick, which arrives some 25 to 35 ps earlier. The rest of
# flow/clock_repair.tcl (constraints, setup, scan enable and hold repair) then runs
# unchanged; its own macro step finds no pins left and reports 0. The other levels keep
# flow/clock_repair.tcl alone, so their layouts stay as released.
set block [ord::get_db_block]
proc compact_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc compact_free_branch {inst} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[regexp {^clk_tap_\d+_buffer$} [$inst getName]]} { return 1 }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
    set inst [compact_driver [[$inst findITerm A] getNet]]
    if {$inst eq ""} { return 0 }
  }
  return 0
}

# leaf buffers of free branches, with the net one level above the net above each
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  set leaf [compact_driver $clock_net]
  if {$leaf eq "" || [dict exists $leaves [$leaf getName]]} continue
  if {![regexp {^BUF} [[$leaf getMaster] getName]] || ![compact_free_branch $leaf]} continue
  set above [compact_driver [[$leaf findITerm A] getNet]]
  if {$above eq "" || ![regexp {^BUF} [[$above getMaster] getName]]} continue
  lassign [$leaf getLocation] x y
  dict set leaves [$leaf getName] [list $x $y [[$above findITerm A] getNet]]
}

# SPARE FLIP-FLOPS
# Each goes on the leaf net of the register tree whose buffer stands nearest.
set spares 0
if {[info exists ::spare_clock_pins]} {
  foreach name $::spare_clock_pins {
    set inst [$block findInst $name]
    lassign [$inst getLocation] spare_x spare_y
    set best ""
    set best_distance 1e12
    dict for {leaf_name leaf} $leaves {
      lassign $leaf x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf_name
      }
    }
    if {$best eq ""} { utl::error FLW 942 "No register tree leaf found for $name." }
    [$inst findITerm CLK] connect [[[$block findInst $best] findITerm Y] getNet]
    incr spares
  }
  set ::spare_clock_pins {}
}
utl::report "Clock repair: $spares spare flip-flops hung on the nearest leaf net"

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
  if {$best eq ""} { utl::error FLW 941 "No register tree branch found for $macro." }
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
utl::report "Clock repair: $index register files clocked one level above the register tree's leaves"
set ::macro_clock_pins {}

source [file join [file dirname [info script]] clock_repair.tcl]
