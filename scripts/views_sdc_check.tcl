# HAND-OFF SDC CHECK
# Times one SDC on the final DEF at one corner. With CHECK_FIGURES the worst slacks and
# the slack of every port are written there; with CHECK_AGAINST they are compared with
# such a file, and the SDC must stand alone.
set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set tolerance 0.01

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
set failures 0

# STANDALONE TEXT
if {[info exists ::env(CHECK_AGAINST)]} {
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach word {source at_mean_arrival} {
    if {[string first $word $text] >= 0} { fail "$sdc contains '$word'" }
  }
  if {$failures} {
    puts "views_sdc_check: $sdc does not stand alone"
    exit 1
  }
}

# DESIGN
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# The source SDC needs the flag to refer its budgets to the tree. The clocks are not
# propagated here, so a written SDC must do that itself.
set ::clock_tree_built 1
read_sdc $sdc

# The source SDC times the design while it is read, and the ports that it constrains
# afterwards can keep a stale INF slack (the unread req_data bits in shift), so every
# delay is found again.
sta::delays_invalid

# FIGURES
set figures [list [list worst setup [worst_slack -max]] [list worst hold [worst_slack -min]]]
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  lappend figures [list port $port [get_property $object slack_max] [get_property $object slack_min]]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { fail "clock [get_name $clock] is not propagated" }
}

if {[info exists ::env(CHECK_FIGURES)]} {
  set file [open $::env(CHECK_FIGURES) w]
  foreach line $figures { puts $file $line }
  close $file
  puts [format "views_sdc_check: %.2f ps setup, %.2f ps hold, %d ports from %s" [lindex $figures 0 2] [lindex $figures 1 2] [expr {[llength $figures] - 2}] $sdc]
  exit [expr {$failures > 0}]
}

# COMPARISON
set file [open $::env(CHECK_AGAINST)]
set expected [split [string trim [read $file]] \n]
close $file
proc differs {a b} {
  if {$a eq $b} { return 0 }
  if {[string is double -strict $a] && [string is double -strict $b] && ![regexp -nocase {inf|nan} $a$b]} {
    return [expr {abs($a - $b) > $::tolerance}]
  }
  return [expr {$a ne $b}]
}
if {[llength $expected] != [llength $figures]} {
  fail "[llength $figures] figures, expected [llength $expected]"
}
set shown 0
foreach want $expected have $figures {
  lassign $want kind name max min
  lassign $have - - have_max have_min
  if {[differs $max $have_max] || ($kind eq "port" && [differs $min $have_min])} {
    if {[incr shown] <= 10} {
      fail "$kind $name slack [lrange $have 2 end], source SDC gives [lrange $want 2 end]"
    } else {
      incr failures
    }
  }
}
if {$failures} {
  puts "views_sdc_check: $sdc differs from the source SDC in $failures figures"
  exit 1
}
puts [format "views_sdc_check: %s matches the source SDC at %s, %.2f ps setup, %.2f ps hold, %d ports" $sdc $corner [lindex $figures 0 2] [lindex $figures 1 2] [expr {[llength $figures] - 2}]]
