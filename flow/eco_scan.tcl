# SCAN SWAP OF THE ADDED REGISTERS
# SE and SI stay open until the registers are placed.
proc eco_scan_swap {} {
  set kept {}
  set ::scan_new {}
  foreach inst $::new_insts {
    if {![regexp {^DFFHQNx\d_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      lappend kept $inst
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $::block [$::db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    lappend kept $scan
    lappend ::scan_new $scan
  }
  set ::new_insts $kept
  puts "eco: scan swap of [llength $::scan_new] added registers to SDFHx1"
}

proc eco_scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain link source
proc eco_scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master] && [[$driver getMTerm] getName] eq "QN"} { return $inst }
    if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# SCAN STITCH
# Each register N goes into the chain link A to B that it lengthens least by
# Manhattan distance between centres. N's SI takes the net of B's SI, so that the
# link's hold buffers stay in front of N, and B's SI moves to N's QN. Only SI pins
# change, and N's SE joins B's branch of the scan_en tree.
proc eco_scan_stitch {} {
  set existing 0
  set links {}
  foreach inst [$::block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $::scan_new $inst] >= 0} continue
    incr existing
    set from [eco_scan_source [[$inst findITerm SI] getNet]]
    if {$from ne ""} { lappend links [list $from $inst] }
  }
  if {[llength $links] != $existing - 16} {
    error "eco: [llength $links] chain links found for $existing scan flip-flops in 16 chains"
  }
  puts "eco: scan links traced: [llength $links] among $existing scan flip-flops"
  set ::scan_nets {}
  set ::scan_pins {}
  foreach new [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::scan_new] {
    lassign [eco_scan_centre $new] nx ny
    set best -1
    set best_cost 0
    set index 0
    foreach link $links {
      lassign $link a b
      lassign [eco_scan_centre $a] ax ay
      lassign [eco_scan_centre $b] bx by
      set cost [expr {abs($ax - $nx) + abs($ay - $ny) + abs($nx - $bx) + abs($ny - $by) - abs($ax - $bx) - abs($ay - $by)}]
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $links $best] a b
    set b_si [$b findITerm SI]
    set link_net [$b_si getNet]
    set qn [[$new findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $::block "[$new getName]_scan_qn"]
      [$new findITerm QN] connect $qn
    }
    [$new findITerm SE] connect [[$b findITerm SE] getNet]
    [$new findITerm SI] connect $link_net
    $b_si disconnect
    $b_si connect $qn
    lappend ::touched [$link_net getName] [$qn getName]
    lappend ::scan_nets $link_net $qn
    lappend ::scan_pins $new $b
    set links [lreplace $links $best $best [list $a $new] [list $new $b]]
    puts [format "eco: scan link %s -> %s -> %s (%.2f um longer)" [$a getName] [$new getName] [$b getName] \
      [ord::dbu_to_microns $best_cost]]
  }
  set ::scan_nets [lsort -unique $::scan_nets]
}

# hold at the changed SI pins
# Repair may have moved an SI pin onto a net of its own, so the pins are found by cell.
proc eco_scan_hold_report {label} {
  foreach inst [lsort -unique $::scan_pins] {
    set pin [get_pins [$inst getName]/SI]
    set slack [get_property $pin slack_min]
    puts [format "eco: %s hold at FF %8.1f ps  %s/SI" $label $slack [$inst getName]]
  }
}

proc eco_scan_si_nets {} {
  set nets $::scan_nets
  foreach inst $::scan_pins { lappend nets [[$inst findITerm SI] getNet] }
  return [lsort -unique $nets]
}
