# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# cell rails on M1 and M2, M5 columns, and M6 straps that are the block's supply pins for the top's M7
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# the register files' M4 supply bars meet M5 columns at a fifth of the core's pitch, which carry their
# current up to the M6 straps: at the core's 5.4 um pitch one or two columns crossed each 8.36 um file,
# and sign-off read 1.4% of drop there
define_pdn_grid -name {rams} -voltage_domains {CORE} -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {rams} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {0.3}
add_pdn_connect -grid {rams} -layers {M4 M5}
add_pdn_connect -grid {rams} -layers {M5 M6}
