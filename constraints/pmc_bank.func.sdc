# =============================================================================
# pmc_bank.func.sdc : bank partition, functional mode
# =============================================================================

# Fabric clock
create_clock -name clk -period 909 [get_ports clk]
source constraints/common.sdc

# The memories have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
source constraints/partition.drivers.sdc

# Scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Interfaces
source constraints/pmc_bank.ports.sdc

# Scan ports
# The chains carry no data in functional mode and their outputs are read only
# in shift, so their ports keep only 50 ps outside here.
set_input_delay  {*}$outside -max 50 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0  [get_ports scan_in*]
set_output_delay {*}$outside -max 50 [get_ports scan_out*]
set_output_delay {*}$outside -min 0  [get_ports scan_out*]
