# HAND-OFF VIEWS
# One session a corner: with several corners loaded, a fast view took the slow
# corner's clock to output. The SDC has no set_driving_cell, which the timing
# model would otherwise count into every arc.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# MODE SDC
# A session given VIEW_MODE writes only that mode's SDC, with the drivers and
# every port budget resolved to numbers and pins. The SPEF is read before the SDC,
# so that the register that the budgets refer to is picked on extracted wires.
if {[info exists ::env(VIEW_MODE)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  read_lef $platform/lef/fakeregfile_32x46.lef
  read_def $::env(VIEW_DEF)
  read_spef $views/sched_[string tolower $corner].spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/sched_$::env(VIEW_MODE).sdc
} else {
  read_db $::env(VIEW_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $views/sched_[string tolower $corner].spef
  write_timing_model -library_name sched_[string tolower $corner] -cell_name sched $views/sched_[string tolower $corner].lib

  # corner-free views, once
  if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $views/sched.lef
    write_sdc -no_timestamp $views/sched.sdc
  }
}
