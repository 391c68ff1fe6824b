# PINS OF THE COMPACT BLOCK
# Each signal pin keeps the edge of the frozen layout's pin and its place along that
# edge, scaled by the ratio of the die widths (both dies are 2:1, so the heights scale
# alike), with the same layer and shape, and is fixed there before the pin placer
# runs. The scaled place is put on the nearest track of the pin's layer; where two
# neighbours would then come closer than two tracks, the later one moves on, so the
# order along each edge is kept. Pins stay at the frozen layout's depth from the edge.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set pitch 48
set offset 12
set gap [expr {2 * $pitch}]

set in [open $::env(FROZEN_PIN_DEF)]
set pins {}
set name ""
set inside 0
set old_width 0
set old_height 0
while {[gets $in line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> old_width old_height]} continue
  if {[regexp {^PINS } $line]} { set inside 1; continue }
  if {!$inside} continue
  if {[regexp {^END PINS} $line]} break
  if {[regexp {^\s*- (\S+) \+ NET \S+ .*USE SIGNAL} $line -> name]} continue
  if {[regexp {^\s*- } $line]} { set name ""; continue }
  if {$name eq ""} continue
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    dict set pins $name shape [list $layer $x1 $y1 $x2 $y2]
  }
  if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
    dict set pins $name origin [list $x $y]
  }
}
close $in
if {$old_width == 0 || $old_height == 0} {
  utl::error FLW 921 "No die area in $::env(FROZEN_PIN_DEF)."
}
set scale [expr {double($width) / $old_width}]
if {abs(double($height) / $old_height - $scale) > 1e-4} {
  utl::error FLW 922 "The die is not the frozen die scaled: widths give $scale, heights [expr {double($height) / $old_height}]."
}

# Sort the pins by edge and by place along it.
set edges {top {} bottom {} left {} right {}}
dict for {name pin} $pins {
  if {![dict exists $pin origin] || ![dict exists $pin shape]} {
    utl::error FLW 923 "Pin $name has no place in $::env(FROZEN_PIN_DEF)."
  }
  lassign [dict get $pin origin] x y
  if {$y < 500} {
    dict lappend edges bottom [list $x $name $y]
  } elseif {$y > $old_height - 500} {
    dict lappend edges top [list $x $name [expr {$old_height - $y}]]
  } elseif {$x < 500} {
    dict lappend edges left [list $y $name $x]
  } elseif {$x > $old_width - 500} {
    dict lappend edges right [list $y $name [expr {$old_width - $x}]]
  } else {
    utl::error FLW 924 "Pin $name of $::env(FROZEN_PIN_DEF) lies on no edge."
  }
}

set placed {}
set moved 0
foreach edge {top bottom left right} {
  set length [expr {$edge in {top bottom} ? $width : $height}]
  set last -1e9
  foreach item [lsort -integer -index 0 [dict get $edges $edge]] {
    lassign $item along name depth
    set target [expr {round((($along * $scale) - $offset) / double($pitch)) * $pitch + $offset}]
    if {$target < $last + $gap} {
      set target [expr {$last + $gap}]
      incr moved
    }
    if {$target > $length - $gap} {
      utl::error FLW 925 "Pin $name runs off the $edge edge at $target."
    }
    set last $target
    switch $edge {
      top { set origin [list $target [expr {$height - $depth}]] }
      bottom { set origin [list $target $depth] }
      left { set origin [list $depth $target] }
      right { set origin [list [expr {$width - $depth}] $target] }
    }
    dict set placed $name $origin
  }
}

set count 0
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ne "SIGNAL"} continue
  set name [string map {\\ {}} [$port getName]]
  if {![dict exists $placed $name]} {
    utl::error FLW 926 "Pin $name has no place in $::env(FROZEN_PIN_DEF)."
  }
  lassign [dict get $pins $name shape] layer x1 y1 x2 y2
  lassign [dict get $placed $name] x y
  foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $pin setPlacementStatus FIRM
  incr count
}
if {$count != [dict size $pins]} {
  utl::error FLW 927 "Placed $count pins, but $::env(FROZEN_PIN_DEF) has [dict size $pins] signal pins."
}
utl::report "Pins: $count signal pins placed as in $::env(FROZEN_PIN_DEF), scaled by [format %.6f $scale]; $moved moved on to keep two tracks from the pin before"
