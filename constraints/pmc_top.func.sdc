# =============================================================================
# pmc_top.func.sdc : top level, functional mode
# =============================================================================

# Clocks
create_clock -name clk     -period 909   [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
source constraints/common.sdc

# Drivers and loads
source constraints/pmc_top.drivers.sdc

# Scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Interfaces
source constraints/pmc_top.ports.sdc

# Scan ports, chains 0 to 23 on the fabric clock and 24 on the APB clock
# The chains carry no data in functional mode and their outputs are read only
# in shift, so their ports keep only 50 ps outside here.
set scan_fabric_in  {}
set scan_fabric_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend scan_fabric_in  "scan_in\[$chain\]"
  lappend scan_fabric_out "scan_out\[$chain\]"
}
set_input_delay  {*}$fabric -max 50   [get_ports $scan_fabric_in]
set_input_delay  {*}$fabric -min 0    [get_ports $scan_fabric_in]
set_output_delay {*}$fabric -max 50   [get_ports $scan_fabric_out]
set_output_delay {*}$fabric -min 0    [get_ports $scan_fabric_out]
set_input_delay  {*}$apb    -max 50   [get_ports {scan_in[24]}]
set_input_delay  {*}$apb    -min 0    [get_ports {scan_in[24]}]
set_output_delay {*}$apb    -max 50   [get_ports {scan_out[24]}]
set_output_delay {*}$apb    -min 0    [get_ports {scan_out[24]}]

# Chains 0 to 19 end inside the partitions in an AND with scan_en, which this
# mode holds low, so those scan outputs are constant here. The partitions'
# timing views cannot show that gate and would time the chain ends across the
# die. The testbench checks that scan_out stays low while scan_en is low.
set partition_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend partition_scan_out "scan_out\[$chain\]"
}
set_false_path -to [get_ports $partition_scan_out]
