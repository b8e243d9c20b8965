# =============================================================================
# check_clock_estimate.tcl : netlist and estimated parasitics of a level
# =============================================================================

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
