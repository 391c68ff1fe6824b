# MACRO INPUT BRANCHES
# Each register file input wants about 50 ps of hold, and hold repair puts its delay
# cells in front of the pin's driver. Where that driver also feeds logic, as the
# broadcast entry does into the pickers' readiness, the delay lands on a setup path.
# The macro pins of such a net get a buffer of their own first, so that hold repair
# delays only that branch.
set block [ord::get_db_block]
set branches {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    dict lappend branches [$net getName] [string map {\[ \\[ \] \\]} $pin]
  }
}

set split 0
dict for {name pins} $branches {
  set net [$block findNet $name]
  set logic_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { incr logic_loads }
  }
  if {$logic_loads == 0} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pins] -buffer_name macro_input -net_name macro_input
  incr split
}
utl::report "Clock repair: $split macro input nets split from their logic loads"

# PORT BUFFERS
# Setup repair may remove the buffer between a port and its logic, which leaves the
# port on the logic's pins, so the buffers of synthesis are kept as they are.
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::report "Clock repair: $kept port buffers kept"

source [file join [file dirname [info script]] clock_repair.tcl]
