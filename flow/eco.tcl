# FUNCTIONAL ECO ON THE ROUTED DATABASE
# Inputs from the environment: PLATFORM_DIR, ECO_START (routed .odb), ECO_EDITS (edits
# written by scripts/eco_patch.py), ECO_SDC, ECO_OUT (folder for the results).
# ECO_PREFIX (eco_ by default) is the prefix of the patch's new cells and nets, so that
# an ECO on a database that already holds one finds only its own. With ECO_HOLD_CONES=1
# hold is repaired on the new nets as well as on the changed scan links.
set platform $::env(PLATFORM_DIR)
set out $::env(ECO_OUT)
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]
set hold_cones [expr {[info exists ::env(ECO_HOLD_CONES)] && $::env(ECO_HOLD_CONES)}]

# CORNERS
define_corners slow fast
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner slow [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    read_liberty -corner fast [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
  }
}
read_liberty -corner slow $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty -corner fast $platform/lib/NLDM/fakeregfile_32x46.lib

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/parasitics.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]
set start_nets [llength [$block getNets]]

# EDIT COMMANDS
# Every net whose pins change is kept, so that its wires can be taken off before routing.
set touched {}
set new_insts {}

proc eco_create_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_net {name} {
  $::block findNet $name
}

proc eco_port_net {name} {
  [$::block findBTerm $name] getNet
}

proc eco_pin_net {inst pin} {
  set net [[[$::block findInst $inst] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: $inst/$pin has no net" }
  return $net
}

# The database keeps brackets in instance names escaped, as the netlist reader left
# them, so a new register is named the same way as its neighbours.
proc eco_create_cell {name master} {
  regsub -all {([][])} $name {\\\1} escaped
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $escaped]
  lappend ::new_insts $inst
}

proc eco_connect {inst pin net} {
  set iterm [[$::block findInst $inst] findITerm $pin]
  $iterm connect $net
  lappend ::touched [$net getName]
}

proc eco_rewire {inst pin net} {
  set iterm [[$::block findInst $inst] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

proc eco_remove_cell {name} {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend ::touched [$net getName] }
  }
  odb::dbInst_destroy $inst
}

# INCREMENTAL ROUTING
# The same layers and adjustment as the flow's global route.
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

source $::env(ECO_EDITS)
puts "eco: [llength $new_insts] cells created"

# scan swap
source [file dirname [info script]]/eco_scan.tcl
eco_scan_swap

# Nets left without pins by the removed gates go with their wires.
set removed_nets 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "eco: $removed_nets nets without pins removed"

# PLACEMENT
# Each new cell starts at the centre of the placed cells it connects to. Cells that
# connect only to new ones follow in later passes.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      set box [$neighbour getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[$inst isPlaced]} continue
    set points [placed_neighbours $inst]
    if {![llength $points]} continue
    set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
    set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} { error "eco: [$inst getName] connects to no placed cell" }
}

# Filler cells give way in a small window around each new cell (the cell's width and
# 1 um on each side, in its own row and the next), so that the rest stays as it was.
set units [$block getDbUnitsPerMicron]
set margin_x [expr {int(1.0 * $units)}]
set margin_y [expr {int(0.3 * $units)}]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { lappend fillers $inst }
}
proc free_fillers {insts} {
  set freed 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $::margin_x}]
    set x1 [expr {[$box xMax] + $::margin_x}]
    set y0 [expr {[$box yMin] - $::margin_y}]
    set y1 [expr {[$box yMax] + $::margin_y}]
    set remaining {}
    foreach filler $::fillers {
      set other [$filler getBBox]
      if {[$other xMax] <= $x0 || [$other xMin] >= $x1 || [$other yMax] <= $y0 || [$other yMin] >= $y1} {
        lappend remaining $filler
        continue
      }
      odb::dbInst_destroy $filler
      incr freed
    }
    set ::fillers $remaining
  }
  puts "eco: $freed filler cells removed"
}
free_fillers $new_insts

# Only new cells move: every other cell is locked while the new ones are legalized.
proc legalize_new {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
legalize_new

# SCAN LINKS
eco_scan_stitch

# TIMING OF THE NEW CONES
# Repair sees placement parasitics. Every start cell and net is held, so only the new
# cells are resized and only the new nets are buffered.
global_connect
estimate_parasitics -placement
set new_names [lmap inst $new_insts { $inst getName }]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![string match "${prefix}net_*" [$net getName]]} { $net setDoNotTouch 1 }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set placed_count [llength $new_insts]
report_worst_slack -max
# The added registers keep the scan flip-flop of the frozen flow's scan swap.
set_dont_use [get_lib_cells */SDF*]
repair_timing -setup -setup_margin 60 -skip_pin_swap
report_worst_slack -max
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![dict exists $before [$inst getName]]} { lappend new_insts $inst }
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
puts "eco: [expr {[llength $new_insts] - [llength $new_names]}] cells from repair"

# HOLD ON THE SCAN LINKS
# Only the changed scan nets are left free, so that repair buffers their SI branches
# and nothing else. Cells and margin are those of the frozen flow's hold repair.
estimate_parasitics -placement
set ::scan_nets [eco_scan_si_nets]
set free_nets $::scan_nets
if {$hold_cones} {
  foreach net [$block getNets] {
    if {[string match "${prefix}net_*" [$net getName]]} { lappend free_nets $net }
  }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 1 }
foreach net [$block getNets] {
  if {[lsearch -exact $free_nets $net] < 0} { $net setDoNotTouch 1 }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
eco_scan_hold_report before
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15 -skip_pin_swap
set hold_cells {}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![dict exists $before [$inst getName]]} { lappend hold_cells $inst }
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst $hold_cells {
  lappend new_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend touched [$net getName]
    lappend ::scan_nets $net
  }
}
set ::scan_nets [lsort -unique $::scan_nets]
puts "eco: [llength $hold_cells] cells from hold repair on the scan links[expr {$hold_cones ? { and the new nets} : {}}]"
estimate_parasitics -placement
eco_scan_hold_report after
free_fillers [lrange $new_insts $placed_count end]
legalize_new

# ROUTING
# Wires of every net whose pins changed are taken off, and the router joins them again.
global_connect
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets taken off"
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -or_seed 1 -verbose 1

# FILL
set fill_cells {}
foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  foreach flavour {R L SL} { lappend fill_cells ${name}_ASAP7_75t_$flavour }
}
filler_placement -prefix [string toupper $prefix]FILLER_ $fill_cells
global_connect
check_placement

# RESULTS
puts "eco: instances $start_insts before, [llength [$block getInsts]] after"
puts "eco: nets $start_nets before, [llength [$block getNets]] after"
write_db $out/eco_route.odb
write_def $out/eco_route.def
