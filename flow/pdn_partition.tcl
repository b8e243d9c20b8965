# =============================================================================
# pdn_partition.tcl : partition grid, M1/M2 rails and M5 straps
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, its M5 straps are the partition's power pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.8 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memories, M4 supply pins under the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
