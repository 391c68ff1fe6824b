# LAYOUT PICTURE
# openroad with QT_QPA_PLATFORM=offscreen; IMAGE_DEF in, IMAGE_FILE out. IMAGE_RESOLUTION
# (um a pixel) and IMAGE_AREA (x0 y0 x1 y1 in um) are optional. Signal and supply
# wires and fill are hidden, so that cells and macros show, with the clock on M6 and M7.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(IMAGE_DEF)

# IMAGE_GRID shows the supply straps on M8 and M9 in place of the clock. IMAGE_UNITS
# keeps M4 and M5, which hold the pins and the macros' obstructions.
set hidden {M1 M2 M3 M4 M5 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad}
set grid [expr {[info exists ::env(IMAGE_GRID)] && $::env(IMAGE_GRID)}]
set units [expr {[info exists ::env(IMAGE_UNITS)] && $::env(IMAGE_UNITS)}]
if {$grid} { set hidden {M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} }
if {$units} { set hidden {M1 M2 M3 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} }
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
if {!$grid} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
lappend options -display_option {Nets/Signal false} -display_option {Instances/Physical/Fill\ cell false}

# UNIT COLOURS
# IMAGE_UNITS draws the standard cells of each unit in one of the GUI's eight
# highlight colours. Highlights exist only in the GUI, so this needs openroad -gui,
# and the script then ends the session itself. The macros, buffers and clock, tap
# and filler cells keep their outlines. The signal pins are selected, so that they
# are drawn in the selection colour.
# IMAGE_MARK_FILE lists further cells to mark, one name a line.
set marked {}
if {[info exists ::env(IMAGE_MARK_FILE)]} {
  set in [open $::env(IMAGE_MARK_FILE)]
  foreach name [split [string trim [read $in]] \n] { dict set marked $name 1 }
  close $in
}
if {$units} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[info exists ::env(IMAGE_MARK)] && [string match $::env(IMAGE_MARK) $name]} continue
    if {[dict exists $marked $name]} continue
    switch -glob -- $name {
      *.u_picker.* { set group 0 }
      *.u_banks.* { set group 1 }
      *.u_queue* { set group 2 }
      *.u_log.* { set group 3 }
      u_chan* { set group 4 }
      u_tables* { set group 5 }
      u_decode* { set group 6 }
      u_fence* { set group 7 }
      default { continue }
    }
    gui::highlight_inst $name $group
  }
  foreach pattern {clk rst_n req* dfi* ntc* pm_* scan*} {
    select -type BTerm -name $pattern
  }
  # IMAGE_MARK (an instance name pattern) draws those cells in the selection colour alone.
  if {[info exists ::env(IMAGE_MARK)]} {
    select -type Inst -name $::env(IMAGE_MARK)
  }
  foreach name [dict keys $marked] {
    select -type Inst -name $name
  }
}

set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} { set resolution $::env(IMAGE_RESOLUTION) }
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
} elseif {$units} {
  # The GUI's view is not the die until it is fitted, so the die is named.
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lappend options -area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($coordinate) / $micron} }]
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
if {$units} { exit }
