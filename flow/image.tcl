# LAYOUT PICTURE
# openroad with QT_QPA_PLATFORM=offscreen; IMAGE_DEF in, IMAGE_FILE out. IMAGE_RESOLUTION
# (um a pixel) and IMAGE_AREA (x0 y0 x1 y1 in um) are optional. Signal and supply
# wires and fill are hidden, so that cells and macros show, with the clock on M6 and M7.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(IMAGE_DEF)

# IMAGE_GRID shows the supply straps on M8 and M9 in place of the clock.
set hidden {M1 M2 M3 M4 M5 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad}
set grid [expr {[info exists ::env(IMAGE_GRID)] && $::env(IMAGE_GRID)}]
if {$grid} { set hidden {M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} }
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
if {!$grid} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
lappend options -display_option {Nets/Signal false} -display_option {Instances/Physical/Fill\ cell false}

set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} { set resolution $::env(IMAGE_RESOLUTION) }
if {[info exists ::env(IMAGE_AREA)]} {
  save_image -resolution $resolution -area $::env(IMAGE_AREA) {*}$options $::env(IMAGE_FILE)
} else {
  save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
}
