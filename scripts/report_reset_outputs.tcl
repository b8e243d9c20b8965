# =============================================================================
# report_reset_outputs.tcl : rst_n to the gated port valids, routed top
# =============================================================================

source flow/corners.tcl
read_db build/pmc_top/final/pmc_top.odb
read_spef -corner ss build/pmc_top/final/pmc_top.spef
read_spef -corner ff build/pmc_top/final/pmc_top.spef
set ::clock_tree_built 1
read_sdc constraints/pmc_top.func.sdc
set_propagated_clock [all_clocks]

set gated [get_ports {cl*_req_ready cl*_rsp_valid pm_awvalid pm_wvalid pm_arvalid}]
report_checks -corner ss -path_delay max -from [get_ports rst_n] -to $gated \
  -group_path_count 12 -endpoint_path_count 1 -digits 1 -format end
report_checks -corner ss -path_delay max -from [get_ports rst_n] -to $gated -digits 1
