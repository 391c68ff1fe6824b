# SCAN STITCH
# 16 chains, 4 to each channel slice. A flop under u_chan[c] belongs to slice c;
# others join the nearest slice by x that still has room, so chains stay near equal.
# Within a slice the flops are split into four bands by y and each band is walked
# as a serpentine of 2.16 um strips. SDFHx1 has QN only, so each chain inverts.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set slice_width [expr {[ord::dbu_to_microns [$core dx]] / 4.0}]
set chains_per_slice 4
set strip 2.16

set flops {}
set outside {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {[regexp {^u_chan\\?\[(\d+)\\?\]} [$inst getName] -> chan]} {
    dict lappend flops $chan $entry
  } else {
    lappend outside $entry
  }
}
set total [expr {[llength $outside] + [tcl::mathop::+ {*}[lmap {chan list} $flops {llength $list}]]}]
set room [expr {int(ceil($total / 4.0))}]

# flops outside the slices, nearest slice with room
foreach entry [lsort -real -index 1 $outside] {
  set home [expr {min(3, max(0, int(([lindex $entry 1] - $core_left) / $slice_width)))}]
  set choice $home
  set nearest [list apply {{home a b} {expr {abs($a - $home) - abs($b - $home)}}} $home]
  foreach chan [lsort -command $nearest {0 1 2 3}] {
    set size [expr {[dict exists $flops $chan] ? [llength [dict get $flops $chan]] : 0}]
    if {$size < $room} { set choice $chan; break }
  }
  dict lappend flops $choice $entry
}

proc serpentine {entries strip} {
  set keyed {}
  set bottom [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int(($y - $bottom) / $strip)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 921 "Port $name is missing." }
  return $bterm
}

set lengths {}
for {set chan 0} {$chan < 4} {incr chan} {
  set members [lsort -real -index 2 [dict get $flops $chan]]
  set count [llength $members]
  for {set part 0} {$part < $chains_per_slice} {incr part} {
    set index [expr {$chan * $chains_per_slice + $part}]
    set from [expr {$part * $count / $chains_per_slice}]
    set to [expr {($part + 1) * $count / $chains_per_slice - 1}]
    set chain [serpentine [lrange $members $from $to] $strip]

    # scan_in to the first SI
    set input [scan_port_net "scan_in\[$index\]"]
    set in_net [$input getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $input connect $in_net
    }
    set previous $in_net
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # last QN to scan_out, in place of the RTL's tie-off
    set output [scan_port_net "scan_out\[$index\]"]
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^TIE} [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $output connect $previous
    lappend lengths [llength $chain]
  }
}
utl::report "Scan stitch: [llength $lengths] chains of $lengths flops"

# scan_en port buffer
# The port is held by case analysis in functional mode, which the flow's port
# buffering skips. One buffer at the port lets repair build the tree behind it.
set scan_en [[$block findBTerm scan_en] getNet]
set tree [odb::dbNet_create $block scan_en_tree]
foreach iterm [$scan_en getITerms] {
  $iterm disconnect
  $iterm connect $tree
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_en_port_buffer]
[$buffer findITerm A] connect $scan_en
[$buffer findITerm Y] connect $tree
