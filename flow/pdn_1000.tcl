# GRID BELOW M8 FOR THE 1,000 MHz GRADE
# Runs after the grid generator has built flow/pdn.tcl's grid, which the grade keeps
# unchanged on M8 and M9, with their V7 and V8 cuts. The drop map of the frozen grid
# has every worst point at a register file's supply pins: the macro's current reaches
# M9 only through the few stacks next to it, while the stacks over the logic carry a
# tenth as much. Two additions spread that current over more stacks, and neither adds
# a cut on V7 or V8:
# - A second M6 strap pair midway between each pair of the grid, joined to the M5
#   straps of its net (the core's and the macro grids') through V5 only.
# - An M7 strap along each M9 strap, as wide as the stacks' M7 pads, joining every
#   stack of that M9 strap at M7, and each added M6 strap through V6.

proc grid_strap_boxes {net layer direction} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      set wide [expr {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]}]
      if {($direction eq "horizontal") == $wide} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc grid_vias {net bottom top} {
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} continue
      if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} continue
      lappend vias [list $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $vias
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m9 [$tech findLayer M9]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu 5.4]

foreach name {VSS VDD} {
  set net [$block findNet $name]
  set v5 [grid_vias $net M5 M6]
  set v6 [grid_vias $net M6 M7]
  if {[llength $v5] == 0 || [llength $v6] == 0} {
    utl::error FLW 940 "$name: the grid has no V5 via or no stack, so nothing can be added."
  }
  set v5_via [lindex $v5 0 0]
  set v6_via [lindex $v6 0 0]
  set m6_straps [grid_strap_boxes $net $m6 horizontal]
  set m5_straps [grid_strap_boxes $net $m5 vertical]
  set m9_straps [grid_strap_boxes $net $m9 vertical]
  set wire [odb::dbSWire_create $net ROUTED]

  # M6 straps midway, joined to M5 through V5 where a strap of the net crosses
  set added_m6 {}
  set v5_count 0
  foreach strap $m6_straps {
    lassign $strap x1 y1 x2 y2
    set low [expr {$y1 + $pitch / 2}]
    set high [expr {$y2 + $pitch / 2}]
    if {$high > [$core yMax]} continue
    odb::dbSBox_create $wire $m6 $x1 $low $x2 $high STRIPE
    set y [expr {($low + $high) / 2}]
    lappend added_m6 [list $x1 $x2 $y]
    foreach column $m5_straps {
      lassign $column cx1 cy1 cx2 cy2
      set x [expr {($cx1 + $cx2) / 2}]
      if {$x < $x1 || $x > $x2 || $low < $cy1 || $high > $cy2} continue
      odb::dbSBox_create $wire $v5_via $x $y STRIPE
      incr v5_count
    }
  }

  # M7 straps along the M9 straps, as wide as the stacks' M7 pads
  set pad_width 0
  foreach shape [$v6_via getBoxes] {
    if {[$shape getTechLayer] eq $m7} { set pad_width [expr {[$shape xMax] - [$shape xMin]}] }
  }
  set m7_count 0
  set v6_count 0
  foreach strap $m9_straps {
    lassign $strap sx1 sy1 sx2 sy2
    set x [expr {($sx1 + $sx2) / 2}]
    odb::dbSBox_create $wire $m7 [expr {$x - $pad_width / 2}] [$core yMin] [expr {$x + $pad_width / 2}] [$core yMax] STRIPE
    incr m7_count
    foreach added $added_m6 {
      lassign $added x1 x2 y
      if {$x < $x1 || $x > $x2} continue
      odb::dbSBox_create $wire $v6_via $x $y STRIPE
      incr v6_count
    }
  }
  utl::info FLW 941 "$name: [llength $added_m6] M6 straps added with $v5_count V5 vias, $m7_count M7 straps with $v6_count V6 vias; [llength $v6] stacks kept."
}
