# Holds a floorplan or placed DEF of sched to the floorplan and scan targets.
# Environment: CHECK_DEF (the DEF), CHECK_STAGE (floorplan or placed), FLOW_CONFIG
# (flow/config.mk, or a list of files) and PLATFORM_DIR; for a placed DEF also CHECK_CHAINS, the database's
# chain lengths, comma-separated from chain 0. Every finding is printed; any finding fails.
set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}
proc pass {text} { puts "ok: $text" }
proc um {value} { return [ord::dbu_to_microns $value] }

foreach name {CHECK_DEF CHECK_STAGE FLOW_CONFIG PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
  puts "FAIL: CHECK_STAGE is $stage, not floorplan or placed"
  exit 2
}
if {$stage eq "placed" && (![info exists ::env(CHECK_CHAINS)] || ![regexp {^\d+(,\d+){15}$} $::env(CHECK_CHAINS)])} {
  puts "FAIL: CHECK_CHAINS does not give the 16 chain lengths of the database"
  exit 2
}

# SETTINGS
# A later file of the list overrides an earlier one, as make's include does.
set settings {}
foreach config $::env(FLOW_CONFIG) {
  set in [open $config]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $in
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "flow config does not set $name"
    return ""
  }
  return [dict get $settings $name]
}

set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer eq "M7"} { pass "signal routing ends on M7" } else { fail "MAX_ROUTING_LAYER is '$top_layer', not M7" }
set target [setting CORE_UTILIZATION_TARGET]
set channel_width [setting MACRO_PIN_CHANNEL]
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$target eq "" || $channel_width eq "" || $halo_x eq "" || $halo_y eq ""} { exit 1 }

# DESIGN
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set slice_width [expr {($core_right - $core_left) / 4.0}]
set tolerance 0.05

# MACROS
set queues {}
set logs {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set name [$inst getName]
  if {[regexp {u_chan\\?\[(\d+)\\?\].*u_queue\\?\[(\d+)\\?\]} $name -> chan queue]} {
    dict set queues $chan $queue $inst
  } elseif {[regexp {u_chan\\?\[(\d+)\\?\].*u_log} $name -> chan]} {
    dict set logs $chan $inst
  } else {
    fail "macro $name is neither a queue nor a log memory"
  }
}
if {$macro_count != 20} { fail "$macro_count macros, not 20" }

# north row: per channel, west to east, MY R0 MY R0, tops on the core edge
set previous_right -1
foreach chan [lsort -integer [dict keys $queues]] {
  set row {}
  dict for {queue inst} [dict get $queues $chan] {
    lappend row [list [um [[$inst getBBox] xMin]] $inst]
  }
  set row [lsort -real -index 0 $row]
  if {[llength $row] != 4} { fail "channel $chan has [llength $row] queue macros, not 4" }
  set expected {MY R0 MY R0}
  set index 0
  foreach item $row {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne [lindex $expected $index]} {
      fail "$name is [$inst getOrient], expected [lindex $expected $index] (position $index of channel $chan)"
    }
    if {abs([um [$box yMax]] - $core_top) > $tolerance} {
      fail "$name top is at [um [$box yMax]], not on the core edge $core_top"
    }
    if {[um [$box xMin]] < $previous_right - 1e-6} { fail "$name is west of a macro of a lower channel or overlaps it" }
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    if {int(($centre - $core_left) / $slice_width) != $chan} { fail "$name lies outside the slice of channel $chan" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    incr index
  }
  foreach {west east} [lmap item $row {lindex $item 1}] {
    if {$east eq ""} break
    set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    if {abs($gap - $channel_width) > $tolerance} {
      fail "pin channel of [$west getName] and [$east getName] is [format %.3f $gap] um, not $channel_width"
    }
    # keep-out over the pin channel
    set found 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] && [um [$area xMin]] <= [um [[$west getBBox] xMax]] + $tolerance
          && [um [$area xMax]] >= [um [[$east getBBox] xMin]] - $tolerance
          && [um [$area yMax]] >= $core_top - $tolerance
          && [um [$area yMin]] <= [um [[$west getBBox] yMin]] + $tolerance} { set found 1 }
    }
    if {!$found} { fail "no soft placement blockage covers the pin channel right of [$west getName]" }
  }
  set previous_right [um [[[lindex $row end 1] getBBox] xMax]]
}
if {[dict size $queues] != 4} { fail "queue macros of [dict size $queues] channels, not 4" }

# east stack: R0, on the core's east edge, one above the other from the south
set stack {}
dict for {chan inst} $logs { lappend stack [list [um [[$inst getBBox] yMin]] $inst] }
set stack [lsort -real -index 0 $stack]
if {[llength $stack] != 4} { fail "[llength $stack] log macros, not 4" }
set below $core_bottom
foreach item $stack {
  set inst [lindex $item 1]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is [$inst getOrient], expected R0" }
  if {abs([um [$box xMax]] - $core_right) > $tolerance} { fail "[$inst getName] is not on the core's east edge" }
  if {abs([um [$box yMin]] - $below) > $tolerance} { fail "[$inst getName] does not sit on the macro below it" }
  set below [um [$box yMax]]
}
if {$failures == 0} { pass "20 macros: 8 facing pairs on the north edge, 4 log macros stacked on the east edge, pin channels kept out" }

# UTILIZATION
# Scan flops count at the size of the flops that synthesis gave, taps and fill not at all,
# so the figure compares with the outline's target.
if {$stage eq "floorplan"} {
  set cell_area 0.0
  set footprint 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {^SDFHx1_ASAP7_75t_(\w+)$} $name -> flavour]} {
      set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_$flavour]
    }
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    if {[$master isBlock]} {
      set footprint [expr {$footprint + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
    } else {
      set cell_area [expr {$cell_area + $width * $height}]
    }
  }
  set channels [expr {8 * $channel_width * 16.8}]
  set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  set utilization [expr {100.0 * ($cell_area + $footprint + $channels) / $core_area}]
  set text "utilization [format %.1f $utilization]% (cells [format %.0f $cell_area], macros with halos [format %.0f $footprint], channels [format %.0f $channels], core [format %.0f $core_area] um2)"
  if {abs($utilization - $target) <= 2.0} { pass $text } else { fail "$text, target $target%" }
  set aspect [expr {$die_width / [um [$die yMax]]}]
  if {abs($aspect - 2.0) < 0.01} { pass "die [format %.3f $die_width] x [um [$die yMax]] um" } else { fail "die aspect [format %.3f $aspect], not 2:1" }
}

# PLACED DESIGN
if {$stage eq "placed"} {
  set unplaced 0
  foreach inst [$block getInsts] { if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced } }
  if {$unplaced} { fail "$unplaced instances are not placed" }

  # pin sides
  proc side {bterm} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        return [list [um [$box xMin]] [um [$box yMin]] $layer]
      }
    }
    return {}
  }
  set die_height [um [$die yMax]]
  set pin_failures $failures
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr ports
    set place [side $bterm]
    if {$place eq ""} { fail "port $name has no pin"; continue }
    lassign $place x y layer
    if {![regexp {^M([1-7])$} $layer]} { fail "port $name is on $layer" }
    set edge [expr {$y < 0.5 ? "bottom" : $y > $die_height - 0.5 ? "top" : $x < 0.5 ? "left" : $x > $die_width - 0.5 ? "right" : "inside"}]
    if {[regexp {^(req_|clk$)} $name]} {
      set want top
    } elseif {[regexp {^dfi(\d)_cmd} $name -> chan]} {
      set want bottom
      if {int(($x - $core_left) / $slice_width) != $chan} { fail "port $name at x = $x is not below slice $chan" }
    } elseif {[regexp {^ntc} $name]} {
      set want right
    } else {
      set want left
    }
    if {$edge ne $want} { fail "port $name is on the $edge edge, expected $want" }
    if {[regexp {^req_} $name] && abs($x - $die_width / 2.0) > 30} { fail "port $name is not at the centre of the north edge" }
    if {$name eq "clk" && $x < 0.9 * $die_width} { fail "clk is not at the east end of the north edge" }
  }
  if {$failures == $pin_failures} { pass "$ports ports on their edges, on M1 to M7" }

  # scan chains, traced from each scan_in through buffers
  proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[loads_through_buffers [$out getNet]] }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] { lappend found [list port $bterm] }
    return $found
  }
  set scan_flops 0
  foreach inst [$block getInsts] { if {[regexp {^SDFH} [[$inst getMaster] getName]]} { incr scan_flops } }
  set lengths {}
  set seen {}
  for {set index 0} {$index < 16} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$index\] drives nothing"; continue }
    set net [$port getNet]
    set length 0
    set end ""
    while {$length <= $scan_flops} {
      set next ""
      foreach load [loads_through_buffers $net] {
        lassign $load kind item
        if {$kind eq "port"} {
          if {[regexp {^scan_out} [$item getName]]} { set end [$item getName] }
        } elseif {[[$item getMTerm] getName] eq "SI"} {
          set next [$item getInst]
        }
      }
      if {$next eq ""} break
      if {[dict exists $seen [$next getName]]} { fail "[$next getName] is in two chains"; break }
      dict set seen [$next getName] 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} { fail "chain $index ends at '$end', not scan_out\[$index\]" }
    lappend lengths $length
  }
  if {[dict size $seen] != $scan_flops} { fail "[dict size $seen] of $scan_flops scan flops are in chains" }
  if {[join $lengths ,] ne $::env(CHECK_CHAINS)} {
    fail "chain lengths [join $lengths ,] are not the database's $::env(CHECK_CHAINS)"
  } else {
    pass "chain lengths are the database's: $::env(CHECK_CHAINS)"
  }
  # Every register is in a chain but the two of the reset synchronizer.
  set unscanned {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^u_reset_sync\.} [$inst getName]]} {
      lappend unscanned [$inst getName]
    }
  }
  if {[llength $unscanned]} {
    fail "[llength $unscanned] registers are outside the chains, such as [lrange $unscanned 0 3]"
  } else {
    pass "every register but the reset synchronizer's is a scan flip-flop"
  }
  if {[llength $lengths] == 16} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$shortest == 0 || $longest > 1.05 * $shortest + 1} {
      fail "chain lengths $lengths differ by more than 5%"
    } else {
      pass "16 chains of $shortest to $longest flops, $scan_flops scan flops in all"
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures findings in $::env(CHECK_DEF) ($stage)"
  exit 1
}
puts "check_floorplan: $::env(CHECK_DEF) ($stage) meets the targets"
exit 0
