# Clock insertion delay and skew of sched at SS, TT and FF, from a DEF and one SPEF
# a corner. Sinks are the clock pins of every register, clock gate and macro, also
# listed by channel slice.
# Environment: CLOCK_DEF, CLOCK_SPEF_SS, CLOCK_SPEF_TT, CLOCK_SPEF_FF (a file, or
# "placement" for estimates), CLOCK_SDC, PLATFORM_DIR; CLOCK_MAX_INSERTION (ps,
# 350) and CLOCK_MAX_SKEW_LIMIT (ps, 80) may tighten the limits.
set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}

foreach name {CLOCK_DEF CLOCK_SDC PLATFORM_DIR CLOCK_SPEF_SS CLOCK_SPEF_TT CLOCK_SPEF_FF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set max_insertion 350.0
set max_skew 80.0
if {[info exists ::env(CLOCK_MAX_INSERTION)]} { set max_insertion $::env(CLOCK_MAX_INSERTION) }
if {[info exists ::env(CLOCK_MAX_SKEW_LIMIT)]} { set max_skew $::env(CLOCK_MAX_SKEW_LIMIT) }

# LIBRARIES
# The register file has a typical view only, which serves every corner.
set platform $::env(PLATFORM_DIR)
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      if {![llength $files]} {
        puts "FAIL: no $group $vt library for $corner"
        exit 1
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
# Nominal arrivals: insertion and skew are judged without the derates of the SDC.
unset_timing_derate
set_propagated_clock [all_clocks]

# PARASITICS
foreach corner $corners {
  set spef $::env(CLOCK_SPEF_$corner)
  if {$spef eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "note: $corner from placement estimates"
  } elseif {![file readable $spef] || [file size $spef] == 0} {
    fail "the SPEF of $corner ($spef) can't be read"
  } elseif {[catch {read_spef -corner $corner $spef} message]} {
    fail "the SPEF of $corner ($spef) can't be read: $message"
  }
}
if {$failures} {
  puts "clock_report: $failures failures"
  exit 1
}

# SINKS
report_worst_slack -max > /dev/null
set clock [lindex [all_clocks] 0]
set kind {}
foreach pin [all_registers -clock_pins] { dict set kind [get_full_name $pin] register }
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^ICG} [$master getName]] && ![$master isBlock]} continue
  set group [expr {[$master isBlock] ? "macro" : "gate"}]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} { dict set kind [get_full_name $pin] $group }
  }
}
set sinks [lmap name [dict keys $kind] { get_pins $name }]

# ARRIVALS
# The rising edge at each sink, by corner, from the tags of its clock paths.
set rise [lindex [$clock waveform] 0]
set arrivals {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set seen {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![string match "*(clock prop)*" $tag]} continue
    set corner [lindex $tag 1]
    dict set seen $corner [expr {([$path arrival] - $rise) * 1e12}]
  }
  $paths finish
  foreach corner $corners {
    if {![dict exists $seen $corner]} {
      fail "[get_full_name $pin] has no clock arrival at $corner"
      continue
    }
    dict set arrivals $corner [get_full_name $pin] [dict get $seen $corner]
  }
}

# REPORT
puts [format "%-6s %-9s %6s %8s %8s %8s  %s" corner sinks count min_ps max_ps skew_ps "latest sink"]
foreach corner $corners {
  if {![dict exists $arrivals $corner]} {
    fail "no sink has a clock arrival at $corner"
    continue
  }
  set times [dict get $arrivals $corner]
  foreach group {register gate macro} {
    set part [dict filter $times script {name time} { expr {[dict get $kind $name] eq $group} }]
    if {![dict size $part]} continue
    set values [dict values $part]
    puts [format "%-6s %-9s %6d %8.1f %8.1f" $corner $group [dict size $part] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  # Each channel slice's own sinks, for the balance of its local tree
  foreach slice {0 1 2 3} {
    set part [dict filter $times key "u_chan\\\[$slice\\\]*"]
    if {![dict size $part]} continue
    set values [dict values $part]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-6s %-9s %6d %8.1f %8.1f %8.1f" $corner "slice $slice" [dict size $part] $low $high [expr {$high - $low}]]
  }
  set ranked [lsort -real -stride 2 -index 1 $times]
  lassign [lrange $ranked 0 1] first_pin earliest
  lassign [lrange $ranked end-1 end] last_pin latest
  set skew [expr {$latest - $earliest}]
  puts [format "%-6s %-9s %6d %8.1f %8.1f %8.1f  %s" $corner all [dict size $times] $earliest $latest $skew $last_pin]
  puts "       earliest sink $first_pin"
  if {$corner eq "SS" && $latest > $max_insertion} {
    fail [format "insertion delay at SS is %.1f ps, over %.1f" $latest $max_insertion]
  }
  if {$skew > $max_skew} {
    fail [format "skew at %s is %.1f ps, over %.1f" $corner $skew $max_skew]
  }
}

if {$failures} {
  puts "clock_report: $failures failures in $::env(CLOCK_DEF)"
  exit 1
}
puts "clock_report: $::env(CLOCK_DEF) meets [format %.0f $max_insertion] ps of insertion at SS and [format %.0f $max_skew] ps of skew at every corner"
exit 0
