# PIN SIDES
# Requests at the centre of the north edge, clock at its east end, DFI ports under
# their slices, notices beside the log stack, control and scan on the west edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set slice_width [expr {($core_right - $core_left) / 4.0}]

set log_left $core_right
set log_bottom 1e9
set log_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_log} [$inst getName]]} continue
  set box [$inst getBBox]
  set log_left [expr {min($log_left, [ord::dbu_to_microns [$box xMin]])}]
  set log_bottom [expr {min($log_bottom, [ord::dbu_to_microns [$box yMin]])}]
  set log_top [expr {max($log_top, [ord::dbu_to_microns [$box yMax]])}]
}

proc span {from to} { return [format "%.3f-%.3f" $from $to] }

set centre [expr {$die_width / 2.0}]
set_io_pin_constraint -region top:[span [expr {$centre - 25}] [expr {$centre + 25}]] \
  -pin_names [get_ports {req_valid req_ready req_data*}]
set_io_pin_constraint -region top:[span [expr {$die_width - 4}] [expr {$die_width - 2}]] \
  -pin_names [get_ports clk]

for {set chan 0} {$chan < 4} {incr chan} {
  set from [expr {$core_left + $chan * $slice_width + 1}]
  set to [expr {min($core_left + ($chan + 1) * $slice_width - 1, $log_left - 1)}]
  set_io_pin_constraint -region bottom:[span $from $to] -pin_names [get_ports dfi${chan}_cmd*]
}

set_io_pin_constraint -region right:[span $log_bottom $log_top] -pin_names [get_ports ntc*]
set_io_pin_constraint -region left:* -pin_names [get_ports {pm_* scan_* rst_n}]
