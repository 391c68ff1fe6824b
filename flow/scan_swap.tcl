# SCAN SWAP
# Every DFFHQN becomes an SDFHx1 of its own flavour, pin for pin (D, CLK, QN), with
# SE on scan_en. SI stays open until the chains are stitched after global placement.
# The two flops of the reset synchronizer stay plain.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { utl::error FLW 911 "Port scan_en drives no net." }

proc flop_loads {net} {
  # register data pins on the net, through buffers and inverters
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQN} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[flop_loads [$out getNet]] }
      }
    }
  }
  return $found
}

proc flop_output {inst} { return [[$inst findITerm QN] getNet] }

# reset synchronizer
set first_stage [flop_loads [[$block findBTerm rst_n] getNet]]
set synchronizer $first_stage
foreach inst $first_stage { lappend synchronizer {*}[flop_loads [flop_output $inst]] }
if {[llength $synchronizer] != 2} {
  utl::error FLW 912 "Expected the two flops of the reset synchronizer behind rst_n, found [llength $synchronizer]."
}
set keep {}
foreach inst $synchronizer {
  dict set keep [$inst getName] 1
  utl::report "Scan swap: [$inst getName] stays out of the chains"
}

# swap
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} continue
  if {[dict exists $keep $name]} continue
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
utl::report "Scan swap: $swapped flops swapped to SDFHx1"

# clock gates
# Test enable on scan_en, so that shift reaches every register. A gate whose SE
# already comes from scan_en through buffers keeps it; a tie cell that drove SE
# alone goes with it.
proc from_scan_en {net} {
  set block [ord::get_db_block]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq "scan_en"} { return 1 } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} { lappend gates $inst }
}
set moved 0
set ties {}
foreach inst $gates {
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if {[from_scan_en $old]} continue
  $enable disconnect
  $enable connect $scan_en
  incr moved
  if {$old ne "NULL"} { dict set ties [$old getName] $old }
}
dict for {name net} $ties {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^TIE} [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
utl::report "Scan swap: [llength $gates] clock gates, $moved of them moved to scan_en"
