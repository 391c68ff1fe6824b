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

# pdngen dropped the M6 to M9 stack of every M6 strap within 0.8 um of an M8
# strap, which at an M8 offset of 2.0 cost 10 of the 19 M6 straps their stacks.
# Each M8 strap is centred in the 4.7 um gap between two M6 pairs instead.
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {3.8} -pitch {21.6} -offset {3.405}

# M9 straps in close VSS and VDD pairs every 10.8 um, one pair over the log
# macro column at the east edge.
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.2} -pitch {10.8} -offset {6.55}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# Cut pitches wider than pdngen's own, whose V6 and V8 cuts break the spacing rules.
# Two columns of cuts keep the stack's M7 pad at 0.628 um, under M7's widest
# horizontal shape of 0.64 um (a full 1.6 um pad broke rule M7.W.2).
add_pdn_connect -grid {top} -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# MACRO GRID
# The register files have their supply pins on M4. Over each macro the core M5
# straps give way to a denser set at 0.54 um per net, so that the macro's current
# spreads over ten straps and their V4 and V5 cuts rather than one or two.
define_pdn_grid -name {macro} -voltage_domains {CORE} -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {macro} -layer {M5} -width {0.12} -spacing {0.15} -pitch {0.54} -offset {0.5}
add_pdn_connect -grid {macro} -layers {M4 M5}
add_pdn_connect -grid {macro} -layers {M5 M6}
