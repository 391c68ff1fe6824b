# CLOCK TRUNK AND H-TREE
# Root buffer at the clk pin, trunk to the die centre, H-tree to one tap in the
# middle of each channel slice. The local trees are built from the taps. Buffer
# names end in _buffer, since a netlist can't give an instance and a net one name.
set block [ord::get_db_block]
set tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set slice_width [expr {($core_right - $core_left) / 4.0}]
set centre_x [expr {($core_left + $core_right) / 2.0}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]

set port [$block findBTerm clk]
set clock_net [$port getNet]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
utl::report "Clock trunk: clk pin at x = $pin_x, die centre at ([format %.2f $centre_x], [format %.2f $centre_y])"

proc place_buffer {name x y} {
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc drive {inst net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# MACRO CLOCK PINS
# The register files' clock pins leave the net before the tree and are hung on
# leaf nets of the register tree after it, so that the tree builder does not
# give them a macro tree of their own, clocked early.
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
utl::report "Clock trunk: [llength $::macro_clock_pins] macro clock pins taken off until the tree is built"

# SINKS BY SLICE
set sinks {0 {} 1 {} 2 {} 3 {}}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  set slice [expr {min(3, max(0, int(([um $x] - $core_left) / $slice_width)))}]
  dict lappend sinks $slice $iterm
}

# ROOT AND TRUNK
set row_height 0.27
set root [place_buffer clk_root_buffer [expr {$pin_x - 1.0}] [expr {$core_top - 2 * $row_height}]]
[$root findITerm A] connect $clock_net
set trunk [drive $root clk_trunk]
set centre [place_buffer clk_centre_buffer $centre_x $centre_y]
[$centre findITerm A] connect $trunk

# H-TREE
set htree [drive $centre clk_htree]
set taps {}
foreach {side first} {west 0 east 2} {
  set branch_x [expr {$core_left + ($first + 1) * $slice_width}]
  set branch [place_buffer clk_branch_${side}_buffer $branch_x $centre_y]
  [$branch findITerm A] connect $htree
  set branch_net [drive $branch clk_branch_$side]
  foreach slice [list $first [expr {$first + 1}]] {
    set tap_x [expr {$core_left + ($slice + 0.5) * $slice_width}]
    set tap [place_buffer clk_tap_${slice}_buffer $tap_x $centre_y]
    [$tap findITerm A] connect $branch_net
    set tap_net [drive $tap clk_tap_$slice]
    foreach iterm [dict get $sinks $slice] {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend taps [$tap_net getName]
    utl::report "Clock trunk: tap $slice at x = [format %.2f $tap_x] drives [llength [dict get $sinks $slice]] sinks"
  }
}

# TRUNK WIRES
# Double width and spacing on M6 and M7. Clock nets that reach no register stay on
# those two layers.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach name {clk_trunk clk_htree clk_branch_west clk_branch_east} {
  assign_ndr -ndr clock_trunk -net $name
}
set_routing_layers -clock M6-M7
foreach name {clk_root_buffer clk_centre_buffer clk_branch_west_buffer clk_branch_east_buffer} {
  set_dont_touch [get_cells $name]
}
foreach name {clk clk_trunk clk_htree clk_branch_west clk_branch_east} {
  set_dont_touch [get_nets $name]
}

# CLOCK GATE COPIES
# The registers behind one gate spread over up to 50 um, and a buffered tree
# behind the gate made its clock pin lead its registers by about 85 ps, more than
# the skew limit allows when gate pins count as sinks. Each gate is copied so
# that every copy drives at most 24 registers in about 15 um directly.
proc clusters {points count} {
  set centres {}
  set sorted [lsort -real -index 1 $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]] item x y
    lappend centres [list $x $y]
  }
  for {set round 0} {$round < 12} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point item x y
      set best 0
      set best_distance 1e12
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres [lmap group $groups {
      if {![llength $group]} { list 0 0 } else {
        list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}] \
             [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
      }
    }]
  }
  return [lmap group $groups centre $centres {
    if {![llength $group]} continue
    list $centre [lmap point $group {lindex $point 0}]
  }]
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gated {}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm [um $x] [um $y]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
  set count [expr {max(int(ceil([llength $points] / 24.0)), int(round($area / $::env(CLOCK_GATE_AREA))))}]
  set count [expr {max(1, min($count, int(ceil([llength $points] / 8.0))))}]
  set index 0
  foreach cluster [clusters $points $count] {
    lassign $cluster centre members
    lassign $centre x y
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    lappend gated [$net getName]
    incr index
  }
}
utl::report "Clock trunk: [llength $gates] clock gates, $copies copies, [llength $gated] gated clock nets"

# GATED TREES
# Built ahead of the tap trees, so that these see the delay behind each clock gate
# and balance the gated registers against the free ones.
set_dont_use $::env(DONT_USE_CELLS)
# Names go as one plain string, so that their escaped brackets reach the tree builder.
clock_tree_synthesis -clk_nets [join $gated " "] -buf_list $tree_cells {*}$::env(CLOCK_TREE_OPTIONS)

# The stock step then builds the tap trees.
set ::env(CTS_ARGS) [list -clk_nets $taps -buf_list $tree_cells {*}$::env(CLOCK_TREE_OPTIONS) {*}$::env(CLOCK_TAP_OPTIONS)]
