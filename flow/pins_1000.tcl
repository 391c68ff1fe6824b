# PINS OF THE 800 MHZ BLOCK
# The grade takes the frozen block's places in the floorplan above it, so each signal
# pin gets the layer and shape that release 1.1's frozen layout gives it, and is fixed
# there before the pin placer runs.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set in [open $::env(FROZEN_PIN_DEF)]
set pins {}
set name ""
set inside 0
while {[gets $in line] >= 0} {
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

set placed 0
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] ne "SIGNAL"} continue
  set name [string map {\\ {}} [$port getName]]
  if {![dict exists $pins $name origin] || ![dict exists $pins $name shape]} {
    utl::error FLW 911 "Pin $name has no place in $::env(FROZEN_PIN_DEF)."
  }
  lassign [dict get $pins $name shape] layer x1 y1 x2 y2
  lassign [dict get $pins $name origin] x y
  foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $pin setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $pins]} {
  utl::error FLW 912 "Placed $placed pins, but $::env(FROZEN_PIN_DEF) has [dict size $pins] signal pins."
}
utl::report "Pins: $placed signal pins placed as in $::env(FROZEN_PIN_DEF)"
