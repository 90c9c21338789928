# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# cell rails on M1 and M2, M5 columns and M6 rows between the partitions, and M7 columns over the
# whole die that are the block's supply pins and cross the partitions' M6 straps
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.128} -pitch {10.8} -offset {2.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# pdngen's default M6 to M7 vias stand closer than the deck's via spacing
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}

# window SRAMs: their M4 supply bars meet the M5 columns
define_pdn_grid -name {rams} -voltage_domains {CORE} -macro -cells {fakeram7_2048x39} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {rams} -layers {M4 M5}

# partitions: their M6 supply straps meet the M7 columns
define_pdn_grid -name {parts} -voltage_domains {CORE} -macro -cells {pim_part} -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid {parts} -layers {M6 M7} -cut_pitch {0.34 0.08}
