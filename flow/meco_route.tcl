set platform $::env(PLATFORM_DIR)
set out $::env(MECO_OUT)
file mkdir $out
set_thread_count $::env(MECO_THREADS)
set faults 0

proc fault {message} {
  puts "meco: FAULT $message"
  incr ::faults
}

proc read_lines {path} {
  set stream [open $path]
  set lines {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne ""} { lappend lines $line }
  }
  close $stream
  return $lines
}

# LIBRARY AND SCRATCH LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(MECO_DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# CHANGED NETS
set changed {}
foreach name [read_lines $::env(MECO_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fault "$name is not in the scratch layout"
  } elseif {[$net isSpecial]} {
    fault "$name is held as a special net"
  } elseif {[$net getWire] ne "NULL"} {
    fault "$name already has wiring"
  } else {
    lappend changed $net
  }
}

# Any other open net would be routed too, so the run stops here.
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    fault "[$net getName] is neither held nor in the list of changed nets"
  }
}
if {$faults} { exit 1 }
puts "meco: [llength $changed] changed nets, [llength [$block getInsts]] cells"

# HELD RULES
# Held clock nets get their non-default rule back, so that new wires keep its spacing.
if {[info exists ::env(MECO_RULES)] && $::env(MECO_RULES) ne ""} {
  set ruled 0
  foreach line [read_lines $::env(MECO_RULES)] {
    if {![regexp {^(\S+)\s+(\S+)$} $line -> name rule_name]} {
      fault "malformed rule line: $line"
      continue
    }
    set net [$block findNet $name]
    set rule [$block findNonDefaultRule $rule_name]
    if {$net eq "NULL" || $rule eq "NULL"} {
      fault "rule $rule_name of $name not found"
      continue
    }
    $net setNonDefaultRule $rule
    incr ruled
  }
  puts "meco: $ruled held nets with a non-default rule"
}

# ROUTING
set_routing_layers -signal M2-M5
global_route -guide_file $out/meco_route.guide -verbose

set route_args {}
if {[info exists ::env(MECO_ROUTE_ARGS)]} {
  set route_args $::env(MECO_ROUTE_ARGS)
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
  -output_drc $out/meco_route_drc.rpt -verbose 1 {*}$route_args

set violations [drt::detailed_route_num_drvs]
puts "meco: detailed route violations $violations"
if {$violations > 0} {
  fault "$violations violations left by the detailed router"
}
if {[llength [$block getInsts]] != $cells} {
  fault "cells changed from $cells to [llength [$block getInsts]]"
}

# CONNECTIVITY
# Shapes are {layer xMin yMin xMax yMax}. A via joins its own metal boxes, and
# two shapes on one layer join where they touch.
proc wire_groups {net} {
  set groups {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $groups }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        set boxes {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
        lappend groups [list via [$via getName] $boxes]
      } else {
        set rect [$shape getBox]
        set layer [$shape getTechLayer]
        lappend groups [list wire [$layer getName] \
          [list [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]]
      }
    }
  }
  return $groups
}

proc pin_groups {net} {
  set groups {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend groups [list pin [$iterm getName] $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend groups [list pin [$bterm getName] $boxes]
  }
  return $groups
}

proc root {index} {
  while {$::parent($index) != $index} {
    set ::parent($index) $::parent($::parent($index))
    set index $::parent($index)
  }
  return $index
}

proc touches {a b} {
  lassign $a layer_a left_a bottom_a right_a top_a
  lassign $b layer_b left_b bottom_b right_b top_b
  expr {$layer_a eq $layer_b && $left_a <= $right_b && $left_b <= $right_a
        && $bottom_a <= $top_b && $bottom_b <= $top_a}
}

# Returns the number of pins that no wire joins to the first pin and the number of
# wire pieces that reach no pin.
proc open_count {net} {
  set groups [concat [pin_groups $net] [wire_groups $net]]
  array unset ::parent
  set count [llength $groups]
  for {set index 0} {$index < $count} {incr index} {
    set ::parent($index) $index
  }
  for {set first 0} {$first < $count} {incr first} {
    set boxes_first [lindex $groups $first 2]
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      if {[root $first] == [root $second]} continue
      foreach a $boxes_first {
        foreach b [lindex $groups $second 2] {
          if {[touches $a $b]} {
            set ::parent([root $second]) [root $first]
            break
          }
        }
        if {[root $first] == [root $second]} break
      }
    }
  }
  set pin_roots {}
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $groups $index 0] eq "pin"} { lappend pin_roots [root $index] }
  }
  set opens [expr {[llength [lsort -unique $pin_roots]] - 1}]
  set floating 0
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $groups $index 0] ne "pin" && [lsearch -exact $pin_roots [root $index]] < 0} {
      incr floating
    }
  }
  return [list $opens $floating]
}

# CHANGED NETS CHECK
set bottom_level [[$tech findLayer M2] getRoutingLevel]
set top_level [[$tech findLayer M5] getRoutingLevel]
set open_nets 0
foreach net $changed {
  set name [$net getName]
  lassign [open_count $net] opens floating
  if {$opens > 0 || $floating > 0} {
    fault "$name has $opens open pins and $floating loose wire pieces"
    incr open_nets
  }
  set layers {}
  foreach group [wire_groups $net] {
    lassign $group kind shape_name boxes
    foreach box $boxes {
      set level [[$tech findLayer [lindex $box 0]] getRoutingLevel]
      if {$level > $top_level || ($kind eq "wire" && $level < $bottom_level)} {
        fault "$name has $kind $shape_name on [lindex $box 0]"
      }
      lappend layers [lindex $box 0]
    }
  }
  puts "meco: $name [lsort -unique $layers] opens $opens"
}
puts "meco: [llength $changed] changed nets routed, $open_nets of them open"

write_def $out/meco_routed.def

if {$faults} {
  puts "meco: $faults faults"
  exit 1
}
puts "meco: route passed"
