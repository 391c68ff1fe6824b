# SPARE MODULES
# One module on each point of a 17.28 x 17.28 um grid over the standard-cell area: four
# scan flip-flops and the tie cell in one row, fifty gates in the three rows above, of
# the block's own control-logic types in about the shares in which its synthesis with
# these types uses them (inverters 26%, AO22 18%, NOR2 18%, NAND2 12%, OAI21 10%, AOI22 6%,
# XNOR2 4%, buffers 4%) and one delay cell for hold. Large modules keep a chain of gates
# inside one module, where modules of ten gates spread it over many. Modules are fixed
# before the second global placement, so they keep the grid, and before the scan stitch,
# so that their flip-flops join the chains.
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set block $::block
set pitch_x 17.28
set pitch_y 17.28
set module_rows {
  {SDFHx1 SDFHx1 SDFHx1 SDFHx1 TIELOx1}
  {INVx1 INVx1 INVx1 INVx1 AO22x1 AO22x1 AO22x1 NOR2x1 NOR2x1 NOR2x1 NAND2x1 NAND2x1 OAI21x1 OAI21x1 AOI22x1 XNOR2x1 BUFx2}
  {INVx1 INVx1 INVx1 INVx1 INVx1 AO22x1 AO22x1 AO22x1 NOR2x1 NOR2x1 NOR2x1 NAND2x1 NAND2x1 OAI21x1 OAI21x1 AOI22x1 HB1xp67}
  {INVx1 INVx1 INVx1 INVx1 AO22x1 AO22x1 AO22x1 NOR2x1 NOR2x1 NOR2x1 NAND2x1 NAND2x1 OAI21x1 AOI22x1 XNOR2x1 BUFx2}
}
set ::names {SDFHx1 ff TIELOx1 tie INVx1 inv BUFx2 buf NAND2x1 nand NOR2x1 nor AOI22x1 aoi OAI21x1 oai
  XNOR2x1 xnor AO22x1 mux HB1xp67 delay}

proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

# Fixed cells, macros with their halos and blockages are kept clear. Both they and
# the rows are kept by row band, to keep the search short.
set ::bands [dict create]
proc add_obstacle {x0 y0 x1 y1} {
  set first [expr {int(floor(double($y0 - [$::core yMin]) / $::row_height))}]
  set last [expr {int(ceil(double($y1 - [$::core yMin]) / $::row_height)) - 1}]
  for {set band $first} {$band <= $last} {incr band} {
    dict lappend ::bands $band [list $x0 $x1]
  }
}

set ::core [$block getCoreArea]
set ::row_height [ord::microns_to_dbu 0.27]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? [ord::microns_to_dbu 1.08] : 0}]
  add_obstacle [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set ::rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}

set core $::core
set site [dbu 0.054]
set row_height $::row_height

proc free {x0 y0 x1 y1} {
  set first [expr {($y0 - [$::core yMin]) / $::row_height}]
  set last [expr {($y1 - [$::core yMin]) / $::row_height - 1}]
  for {set band $first} {$band <= $last} {incr band} {
    if {![dict exists $::bands $band]} continue
    foreach span [dict get $::bands $band] {
      lassign $span bx0 bx1
      if {$x0 < $bx1 && $x1 > $bx0} { return 0 }
    }
  }
  return 1
}

proc row_at {x0 y x1} {
  if {![dict exists $::rows $y]} { return NULL }
  foreach entry [dict get $::rows $y] {
    lassign $entry rx0 rx1 row
    if {$rx0 <= $x0 && $rx1 >= $x1} { return $row }
  }
  return NULL
}

proc row_width {masters} {
  set width 0
  foreach name $masters {
    incr width [[$::db findMaster ${name}_ASAP7_75t_R] getWidth]
  }
  return $width
}

set width 0
foreach module_row $module_rows {
  set width [expr {max($width, [row_width $module_row])}]
}
set height [llength $module_rows]
set module_cells [llength [concat {*}$module_rows]]

# MODULE CELLS
# Gate inputs and the flip-flops' D are tied low. Outputs stay open. The rows of a module
# stand on consecutive placement rows, each from the module's left edge.
proc place_row {row x masters prefix tie} {
  upvar spare_cells spare_cells
  set y [[$row getBBox] yMin]
  foreach name $masters {
    set master [$::db findMaster ${name}_ASAP7_75t_R]
    set kind [dict get $::names $name]
    set index 0
    while {[$::block findInst ${prefix}_$kind$index] ne "NULL"} { incr index }
    set inst [odb::dbInst_create $::block $master ${prefix}_$kind$index]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spare_cells $inst
    incr x [$master getWidth]
  }
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_cells {}
set modules 0
set skipped 0
set columns [expr {int([um [$core dx]] / $pitch_x)}]
set rows [expr {int([um [$core dy]] / $pitch_y)}]
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set grid_x [expr {[$core xMin] + [dbu [expr {($i + 0.5) * $pitch_x}]] - $width / 2}]
    set grid_y [expr {[$core yMin] + [dbu [expr {($j + 0.5) * $pitch_y}]]}]
    set grid_x [expr {[$core xMin] + (($grid_x - [$core xMin]) / $site) * $site}]
    set grid_y [expr {[$core yMin] + (($grid_y - [$core yMin]) / $row_height) * $row_height}]

    # nearest free place within 2 um along the rows
    set placed 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      foreach shift {0 -1 1 -2 2} {
        set x [expr {$grid_x + $step * 4 * $site}]
        set y [expr {$grid_y + $shift * $row_height}]
        set module_row_objects {}
        for {set k 0} {$k < $height} {incr k} {
          lappend module_row_objects [row_at $x [expr {$y + $k * $row_height}] [expr {$x + $width}]]
        }
        if {"NULL" in $module_row_objects} continue
        if {![free $x $y [expr {$x + $width}] [expr {$y + $height * $row_height}]]} continue
        set prefix spare_${i}_$j
        set first [llength $spare_cells]
        foreach row $module_row_objects module_row $module_rows {
          place_row $row $x $module_row $prefix tie
        }
        add_obstacle $x $y [expr {$x + $width}] [expr {$y + $height * $row_height}]
        set placed 1
        break
      }
      if {$placed} break
    }
    if {!$placed} {
      incr skipped
      continue
    }
    incr modules

    # ties and clock
    set tie [$block findInst ${prefix}_tie0]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    foreach inst [lrange $spare_cells $first end] {
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
  }
}
global_connect
utl::report "Spare cells: $modules modules of $module_cells cells,\
  [llength $spare_cells] cells, [expr {$modules * [llength [lsearch -all [concat {*}$module_rows] SDFHx1]]}] flip-flops, $skipped grid points without room"

source [file join [file dirname [info script]] scan_stitch.tcl]
