# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 as the kit's grid, wide straps on M8
# and M9 with the block's supply pins on M9. M7 carries signals and only the via
# stacks from M6 up to M9 (M6 and M8 both run horizontally, so they never cross).
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {4.0} -pitch {21.6} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {4.0} -pitch {21.6} -offset {2.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# Cut pitches wider than pdngen's own, whose V6 and V8 cuts break the spacing rules.
add_pdn_connect -grid {top} -layers {M6 M9} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# MACRO GRID
# The register files have their supply pins on M4. The M5 straps of the core grid
# cross every macro and take them.
define_pdn_grid -name {macro} -voltage_domains {CORE} -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {macro} -layers {M4 M5}
