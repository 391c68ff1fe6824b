# CONGESTION DUMP
# Reads a database after global routing and writes, for each gcell and each signal
# layer, the capacity and usage that the global router left in the database's gcell
# grid, and the boxes of the macros, as CSV for scripts/congestion_map.py.
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { utl::error FLW 931 "$::env(CONGESTION_ODB) has no gcell grid: no global route." }
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set out [open $::env(CONGESTION_CSV) w]
puts $out "kind,x0,y0,x1,y1,layer,capacity,usage"
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      puts $out [format "gcell,%d,%d,%d,%d,%s,%g,%g" [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] \
        [lindex $ys [expr {$j + 1}]] $name [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "macro,%d,%d,%d,%d,,," [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $out [format "die,0,0,%d,%d,,," [$die xMax] [$die yMax]]
close $out
utl::report "Congestion: [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells written to $::env(CONGESTION_CSV)"
