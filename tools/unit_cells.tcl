# tclsh tools/unit_cells.tcl SYNTH_DIR
# Cells and registers of the flat netlist by unit, and the share of each flavour.
set folder [lindex $argv 0]
set in [open $folder/sched.v]
set text [read $in]
close $in

proc unit_of {path} {
  if {![regexp {^u_chan\[(\d+)\]\.(.*)$} $path -> chan rest]} {
    set top [lindex [split $path .] 0]
    if {$top in {u_decode u_tables u_fence}} { return $top }
    return "top level"
  }
  foreach {word part} {queue queues bank banks pick picker log log} {
    if {[string match -nocase *$word* $rest]} { return "u_chan\[$chan\] $part" }
  }
  return "u_chan\[$chan\] own"
}

set cells {}
set registers {}
set flavours {}
set total 0
foreach {line master name} [regexp -all -inline -line {^\s+([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s+\(} $text] {
  if {$master eq "module"} continue
  set name [string trimleft $name \\]
  # a register file is named for its unit, other cells only by the units above them
  set path [expr {$master eq "fakeregfile_32x46" ? $name : [join [lrange [split $name .] 0 end-1] .]}]
  set unit [unit_of $path]
  dict incr cells $unit
  if {[regexp {^(DFF|SDF)} $master]} { dict incr registers $unit }
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} { dict incr flavours $flavour }
  incr total
}

set out [open $folder/unit_cells.txt w]
puts $out [format "%-22s %8s %10s" unit cells registers]
foreach unit [lsort [dict keys $cells]] {
  set regs [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
  puts $out [format "%-22s %8d %10d" $unit [dict get $cells $unit] $regs]
}
puts $out [format "%-22s %8d" total $total]
foreach flavour [lsort [dict keys $flavours]] {
  set count [dict get $flavours $flavour]
  puts $out [format "flavour %-14s %8d %9.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $out
