# START LAYOUT AT THE SLOW CORNER
foreach lib $::env(MECO_LIBS) { read_liberty $lib }
read_db $::env(MECO_START)
read_spef $::env(MECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MECO_SDC)
set_propagated_clock [all_clocks]

proc latest {pin} {
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    set found [get_ports -quiet $pin]
  }
  if {$found eq ""} { error "meco: no pin or port $pin" }
  set arrival [get_property $found arrival_max]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { error "meco: $pin is not timed" }
  return $arrival
}

proc required {pin} {
  set found [get_pins $pin]
  expr {[get_property $found arrival_max] + [get_property $found slack_max]}
}

# ARRIVALS OF THE CONE'S INPUTS
# Each line of the list names a port of the cone and the pin of the layout that feeds it.
set stream [open $::env(MECO_INPUTS)]
set lines [split [string trim [read $stream]] "\n"]
close $stream

set period [get_property [get_clocks clk] period]
set sdc [open $::env(MECO_OUT)/cone.sdc w]
set table [open $::env(MECO_OUT)/arrivals.txt w]
puts $sdc "create_clock -name clk -period $period"
set least_required {}
foreach line $lines {
  lassign $line kind port pin
  if {$kind eq "input"} {
    set arrival [latest $pin]
    puts $table [format "%s %.1f %s" $port $arrival $pin]
    puts $sdc [format "set_input_delay -clock clk %.1f \[get_ports %s\]" $arrival $port]
  } elseif {$kind eq "output"} {
    set value [required $pin]
    puts $table [format "%s required %.1f %s" $port $value $pin]
    if {$least_required eq "" || $value < $least_required} { set least_required $value }
  }
}

# REQUIRED TIME
# The synthesis sees no wires between spare modules, so the outputs are asked for a
# margin earlier than the changed registers need them.
set output_delay [expr {$period - $least_required + $::env(MECO_MARGIN)}]
puts $sdc [format "set_output_delay -clock clk %.1f \[all_outputs\]" $output_delay]
puts $table [format "required %.1f margin %s" $least_required $::env(MECO_MARGIN)]
close $table
close $sdc
puts [format "meco: %d cone ports timed, required %.1f ps, output delay %.1f ps" [llength $lines] $least_required $output_delay]
