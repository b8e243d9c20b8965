# =============================================================================
# pmc_bank.shift.sdc : bank partition, scan shift mode
# =============================================================================

# Fabric clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
source constraints/common.sdc

# The memories have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
source constraints/partition.drivers.sdc

# Scan shift enabled on every chain
set_case_analysis 1 [get_ports scan_en]

# Interfaces
source constraints/pmc_bank.ports.sdc

# Scan ports
set_input_delay  {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
