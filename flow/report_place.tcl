# PLACED TIMING AND AREA
# Slow corner, placement parasitics, the functional SDC with its derates.
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $reports/sched_place_summary.rpt
report_wns -digits 1 >> $reports/sched_place_summary.rpt
report_tns -digits 1 >> $reports/sched_place_summary.rpt
report_worst_slack -min -digits 1 >> $reports/sched_place_summary.rpt
report_design_area >> $reports/sched_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $reports/sched_place_summary.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/sched_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/sched_place_paths.rpt

# cells by flavour and kind
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr total
  if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} { dict incr counts "flavour $flavour" }
  if {[regexp {^SDFH} $name]} { dict incr counts "scan flops" }
  if {[regexp {^DFF} $name]} { dict incr counts "plain flops" }
  if {[regexp {^ICG} $name]} { dict incr counts "clock gates" }
  if {[[$inst getMaster] isBlock]} { dict incr counts "macros" }
}
set out [open $reports/sched_place_cells.rpt w]
puts $out "cells (no taps) $total"
dict for {kind count} $counts { puts $out [format "%-16s %6d %5.1f%%" $kind $count [expr {100.0 * $count / $total}]] }
close $out
