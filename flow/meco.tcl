# METAL-ONLY ECO EDITS
# Inputs from the environment: MECO_START (routed spare-cell database), MECO_EDITS
# (written by scripts/spare_map.py), MECO_OUT (folder for the results).
read_db $::env(MECO_START)
set block [ord::get_db_block]
set out $::env(MECO_OUT)
set start_insts [llength [$block getInsts]]

# EDIT COMMANDS
# Every net whose pins change is kept, so that its wires can be taken off and routed
# again. Spare gates and their tie nets are dont_touch and are freed only while they
# are connected.
set touched {}

proc meco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    regsub -all {([][])} $name {\\\1} escaped
    set inst [$::block findInst $escaped]
  }
  if {$inst eq "NULL"} { error "meco: no instance $name" }
  return $inst
}

proc meco_create_net {name} {
  odb::dbNet_create $::block $name
}

proc meco_net {name} {
  $::block findNet $name
}

proc meco_port_net {name} {
  [$::block findBTerm $name] getNet
}

proc meco_pin_net {inst pin} {
  set net [[[meco_inst $inst] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "meco: $inst/$pin has no net" }
  return $net
}

proc meco_attach {inst pin net} {
  set cell [meco_inst $inst]
  set held [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  set iterm [$cell findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    lappend ::touched [$old getName]
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  lappend ::touched [$net getName]
  $cell setDoNotTouch $held
}

proc meco_drive {inst pin net} { meco_attach $inst $pin $net }
proc meco_connect {inst pin net} { meco_attach $inst $pin $net }

source $::env(MECO_EDITS)
set touched [lsort -unique $touched]

# WIRES OF THE TOUCHED NETS
# They are routed again on M2 to M5 in a session of their own.
set rerouted 0
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr rerouted
}
if {[llength [$block getInsts]] != $start_insts} {
  error "meco: the edits added or removed cells"
}

# RESULTS
# A touched net left with one pin is only taken off, so it is not routed again.
set routed {}
set lone {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed $name
  } else {
    lappend lone $name
  }
}
set list [open $out/touched_nets.txt w]
puts $list [join $routed "\n"]
close $list
puts "meco: [llength $touched] nets touched, wires of $rerouted taken off, [llength $lone] left with one pin: $lone"
write_def $out/patched.def
write_db $out/patched.odb
