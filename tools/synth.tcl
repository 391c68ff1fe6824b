# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set argv [lassign $argv out sdc]
set sources $argv
file mkdir $out

# LIBRARIES
# Slow corner, three flavours. The first file sets the units (ps, fF), the macro comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libs $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_32x46.lef

# CELL CHOICE
# DFFHQx4 has no scan twin, so every register must map to DFFHQN for the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
flow_source $platform/setRC.tcl

# REGISTERS
# Every register of the RTL keeps its own cell and polarity, so that the layout, the
# scan chains and the equivalence check see the registers the RTL names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# DESIGN
# Unit boundaries stay visible in the flat instance names (u_chan[2].u_picker...).
set_keep_hierarchy -all -across
read_rtl -top sched -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# BUILD
set_thread_count 4
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/sched.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_cell_usage > $out/cell_usage_by_module.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
