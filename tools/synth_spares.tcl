# gatesyn tools/synth_spares.tcl OUT_DIR SDC RTL_FILES..
# The synthesis of tools/synth.tcl with the spare modules' cell types alone, for the
# cone of a metal-only change.
set argv [lassign $argv out sdc]
set sources $argv
file mkdir $out

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach group {SEQ INVBUF SIMPLE AO OA} {
  lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
# The RTL's own clock gate cell is SLVT.
lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_*.lib*]
lappend libs $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_32x46.lef

# CELL CHOICE
# The gates of a spare module, and the plain twin of its scan flip-flop.
set_dont_use *
unset_dont_use {INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
flow_source $platform/setRC.tcl

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# DESIGN
set_keep_hierarchy -all -across
read_rtl -top sched -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# BUILD
# Spare cells stand a module pitch or more apart, so every sink is taken to bring about
# 20 um of wire, and the cone is built for speed, not for area.
set_layout_estimate -figures {wire_per_sink 3}
set_thread_count 4
synthesize -effort high -goal speed -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/sched.v
report_cell_usage -flat > $out/cell_usage.txt
