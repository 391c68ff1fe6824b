# gatesyn tools/synth_cone.tcl OUT_DIR SDC CONE_FILE
# The cone of a metal-only change alone, from scripts/spare_map.py --write-cone, built
# again with the spare gate types for delay from the arrival times of its inputs.
set argv [lassign $argv out sdc]
set sources $argv
file mkdir $out

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach group {SEQ INVBUF SIMPLE AO OA} {
  lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# CELL CHOICE
# The gates of a spare module. A module holds a tie-low cell only, so no constant 1.
set_dont_use *
unset_dont_use {INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

# DESIGN
read_rtl -top cone {*}$sources
read_sdc $sdc

# BUILD
# The ports are pins of the routed layout, so no buffers go at them.
set_layout_estimate -no_port_buffers -figures {wire_per_sink 3}
set_thread_count 4
synthesize -effort high -goal speed -stages $out/stages

# RESULTS
report_estimate -path_count 3 > $out/estimate.txt
write_netlist -flat $out/cone.v
report_cell_usage -flat > $out/cell_usage.txt
