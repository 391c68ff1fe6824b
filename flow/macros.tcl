# MACRO PLACEMENT
# Queue macros line the north edge in facing pairs, four above each channel slice.
# Log macros stack on the east edge from the south corner. Pin edges sit on M4 and
# M5 tracks (pitch 0.048): x = 0 for R0, x = 0.040 for MY, y = 0.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set slice_width [expr {($core_right - $core_left) / 4.0}]
set pitch 0.048
set channel $::env(MACRO_PIN_CHANNEL)

proc snap_up {x offset} {
  set pitch 0.048
  return [format %.3f [expr {ceil(($x - $offset) / $pitch - 1e-6) * $pitch + $offset}]]
}
proc snap_down {x offset} {
  set pitch 0.048
  return [format %.3f [expr {floor(($x - $offset) / $pitch + 1e-6) * $pitch + $offset}]]
}

# find the macros
set queues {}
set logs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set name [$inst getName]
  if {[regexp {u_chan\\?\[(\d+)\\?\].*u_queue\\?\[(\d+)\\?\]} $name -> chan queue]} {
    dict set queues $chan $queue $name
  } elseif {[regexp {u_chan\\?\[(\d+)\\?\].*u_log} $name -> chan]} {
    dict set logs $chan $name
  } else {
    utl::error FLW 901 "Macro $name is neither a queue nor a log memory."
  }
}
if {[dict size $queues] != 4 || [dict size $logs] != 4} {
  utl::error FLW 902 "Expected 4 channels of queue and log macros, found [dict size $queues] and [dict size $logs]."
}

set master [[ord::get_db] findMaster fakeregfile_32x46]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# east stack
set log_left [snap_down [expr {$core_right - $macro_width}] 0]
foreach chan [lsort -integer [dict keys $logs]] {
  set y [snap_up [expr {$core_bottom + $chan * $macro_height}] 0]
  place_macro -macro_name [dict get $logs $chan] -location [list $log_left $y] -orientation R0 -exact
}
set log_top [expr {$y + $macro_height}]

# north row
set row_y [snap_down [expr {$core_top - $macro_height}] 0]
set pair_width [expr {2 * $macro_width + $channel}]
# Two pairs that abut leave their obstructions on M1 to M3 closer than the
# spacing rule, which the router flags. A gap of two halos keeps them apart.
set pair_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set row_width [expr {2 * $pair_width + $pair_gap}]
foreach chan [lsort -integer [dict keys $queues]] {
  set x [expr {$core_left + $chan * $slice_width + ($slice_width - $row_width) / 2.0}]
  # Keep clear of the log column where the two meet.
  set overlap [expr {$x + $row_width - ($log_left - $::env(MACRO_ROWS_HALO_X))}]
  if {$overlap > 0 && $log_top > $row_y - $::env(MACRO_ROWS_HALO_Y)} {
    set x [expr {$x - $overlap}]
  }
  set queue_ids [lsort -integer [dict keys [dict get $queues $chan]]]
  foreach {west east} $queue_ids {
    set west_x [snap_up $x 0.040]
    set east_x [snap_up [expr {$west_x + $macro_width + $channel}] 0]
    place_macro -macro_name [dict get $queues $chan $west] -location [list $west_x $row_y] -orientation MY -exact
    place_macro -macro_name [dict get $queues $chan $east] -location [list $east_x $row_y] -orientation R0 -exact

    # Pin channel: a soft blockage keeps global placement out and still lets
    # legalization put pin escapes and hold buffers there.
    set blockage [create_blockage -soft -region [list [expr {$west_x + $macro_width}] $row_y $east_x $core_top]]
    set x [expr {$east_x + $macro_width + $pair_gap}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
