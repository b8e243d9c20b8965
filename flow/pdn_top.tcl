# =============================================================================
# pdn_top.tcl : top grid, M8/M9 mesh over rails and partitions
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The rails cross under M7 straps, the only vertical layer that is
# free over the partitions, and M7 meets the M8 straps. M8 and M9 carry the
# supply only, so top signals keep M1 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 9.6 -offset 2.0

# The M8 offset puts the partitions' north and south edges (y = 200 and 25)
# in gaps between strap pairs, where the stacks to their edge pins would be
# dropped. A pitch of 12.51 um, which puts a pair's gap on every partition's
# centre line, left global routing with overflow at a bank's north edge.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 13.6

# M9 runs in pairs of 1.8 um straps 1.2 um apart on a 6 um pitch, so that it
# spreads the bumps' current along y with 60% of the layer. Nothing else uses
# M9.
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0

# Via arrays keep their cuts apart by more than the default, which breaks the
# kit's via spacing: 0.078 um in stacks through V6, where the default left
# V6 cuts 34 nm apart against 45 (V6.S.1-2-3), and 0.114 um between M8 and
# M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, their M5 strap pins under the M8 straps. A stack there is as
# tall as the M8 strap is wide unless its arrays are cut short, and the kit
# allows an M6 shape at most 0.64 um tall (M6.W.2): eight rows of cuts make
# the M6 pad 0.60 um.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {pmc_bank pmc_xlate} \
                -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

pdngen
