# DIE OUTLINE
# Sized from the synthesized netlist unless DIE_AREA and CORE_AREA are frozen in the config.
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN)
lassign $::env(MACRO_ROWS_HALO_X) halo_x
lassign $::env(MACRO_ROWS_HALO_Y) halo_y

set cell_area 0.0
set cell_count 0
set macro_count 0
set macro_area 0.0
set footprint 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $width * $height}]
    set footprint [expr {$footprint + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Each facing pair of queue macros has a pin channel that holds no logic.
set channel_area [expr {($macro_count - 4) / 2 * $::env(MACRO_PIN_CHANNEL) * 16.8}]
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set core_needed [expr {($cell_area + $footprint + $channel_area) / $utilization}]

# A 2:1 die: (core_width + 2 margin) = 2 (core_height + 2 margin).
set core_height [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_needed)) / 4.0}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]

utl::report "Outline: $cell_count standard cells of [format %.1f $cell_area] um2"
utl::report "Outline: $macro_count macros of [format %.1f $macro_area] um2, [format %.1f $footprint] um2 with halos of $halo_x x $halo_y um"
utl::report "Outline: pin channels [format %.1f $channel_area] um2, utilization target $::env(CORE_UTILIZATION_TARGET)%"
utl::report "Outline: core needed [format %.1f $core_needed] um2, core [format %.3f $core_width] x [format %.3f $core_height] um ($rows rows)"
utl::report "Outline: die [format %.3f $die_width] x [format %.3f $die_height] um"

if {$::env(DIE_AREA) eq "" || $::env(CORE_AREA) eq ""} {
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
} else {
  utl::report "Outline: DIE_AREA and CORE_AREA are frozen in the config and kept"
}
utl::report "Outline: DIE_AREA = $::env(DIE_AREA)"
utl::report "Outline: CORE_AREA = $::env(CORE_AREA)"
