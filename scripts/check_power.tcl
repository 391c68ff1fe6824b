set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  puts "FAIL: CHECK_DB does not name a database"
  exit 2
}
set report_dir [file dirname $::env(CHECK_DB)]
if {[info exists ::env(CHECK_REPORTS)] && $::env(CHECK_REPORTS) ne ""} {
  set report_dir $::env(CHECK_REPORTS)
  file mkdir $report_dir
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# SUPPLY NETS
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "the database has no net $name"
    continue
  }
  if {[$net getSigType] ne $type} { fail "$name is a [$net getSigType] net, not $type" }
  if {![$net isSpecial]} { fail "$name is not a special net" }
  if {[llength [$net getBTerms]] == 0} { fail "$name has no block pin" }
  if {[llength [$net getSWires]] == 0} { fail "$name has no grid wiring" }
}
set supplies [lsearch -all -inline -not [list [$block findNet VDD] [$block findNet VSS]] NULL]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && $net ni $supplies} { lappend supplies $net }
}

# GLOBAL CONNECTION RULES
# A pin counts as connected only if the first rule that names it puts it on the net it
# is on. A pin wired by hand outside every rule would be lost at the next global_connect.
set rules {}
foreach rule [$block getGlobalConnects] {
  if {[$rule getRegion] ne "NULL"} {
    fail "rule for [[$rule getNet] getName] is limited to a region, which this check does not follow"
  }
  lappend rules [list [$rule getInstPattern] [$rule getPinPattern] [[$rule getNet] getName]]
}
if {[llength $rules] == 0} { fail "the database holds no global connection rule" }

# SUPPLY PINS
set pins 0
set faults {}
proc fault {text inst} {
  global faults
  set master [[$inst getMaster] getName]
  if {![dict exists $faults $text]} {
    dict set faults $text [dict create count 0 first "[$inst getName] ($master)" masters {}]
  }
  dict with faults $text {
    incr count
    if {$master ni $masters} { lappend masters $master }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kinds {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    lappend kinds $type
    incr pins
    set pin [$mterm getName]
    set net [$iterm getNet]
    set on [expr {$net eq "NULL" ? "" : [$net getName]}]
    set wanted ""
    foreach rule $rules {
      lassign $rule inst_pattern pin_pattern rule_net
      if {[regexp -- $inst_pattern $name] && [regexp -- $pin_pattern $pin]} {
        set wanted $rule_net
        break
      }
    }
    if {$on eq ""} {
      fault "$pin pins on no net" $inst
    } elseif {[$net getSigType] ne $type} {
      fault "$type pins $pin on the [$net getSigType] net $on" $inst
    } elseif {$wanted eq ""} {
      fault "$pin pins on $on, named by no rule" $inst
    } elseif {$wanted ne $on} {
      fault "$pin pins on $on, where their rule gives $wanted" $inst
    }
  }
  if {"POWER" ni $kinds || "GROUND" ni $kinds} {
    fault "instances without both a power and a ground pin" $inst
  }
}
dict for {text found} $faults {
  dict with found {
    fail "$count $text, of [llength $masters] cell types, first $first"
  }
}

# GRID
# check_power_grid only follows the pins that are already on the net, so it runs after
# the pin census above, which finds those left off it.
foreach net $supplies {
  set name [$net getName]
  set report [file join $report_dir power_$name.rpt]
  file delete $report
  if {[catch {check_power_grid -net $name -error_file $report} message]} {
    set where [expr {[file exists $report] ? ", faults in $report" : ""}]
    fail "check_power_grid fails on $name ($message$where)"
  } else {
    puts "ok: the grid of $name reaches its [llength [$net getITerms]] pins and every shape"
  }
}

if {$failures > 0} {
  puts "check_power: [file tail $::env(CHECK_DB)] has $failures findings"
  exit 1
}
puts "check_power: [file tail $::env(CHECK_DB)]: $pins supply pins, each on its rule's net, and the grid reaches them"
