# =============================================================================
# pmc_xlate.ports.sdc : translator port budgets by interface
# =============================================================================

# Every translator port is registered on both sides. The first budgets gave
# the translator 250 ps of each boundary cycle (659 ps outside). They are set
# again from the first flat timing of the floorplan with the translator at 54%
# (R37, make rebudget), as for the bank: 659 + S_alone - S_flat, plus half of
# S_flat, at most 20 ps, in steps of 5 ps.
#
#   group     alone    flat     budget
#   req in   -229.3    189.2     265
#   req out     2.6    172.3     510
#   res in    -21.3    207.3     455
#   res out    31.2     32.6     675
#   mem in    -64.6    316.4     300
#   mem out   -29.1    391.1     260
#   ctl in    -54.0    371.4     255
#   sts out   -88.4    390.9     200
set request_in_max   265
set request_out_max  510
set result_in_max    455
set result_out_max   675
set memory_in_max    300
set memory_out_max   260
set control_in_max   255
set status_out_max   200
set reset_in_max     659
set budget_min       0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request from the arbiter
set request_in [get_ports {req_valid req_cluster* req_tag* req_handle* req_offset* req_length* req_write req_release}]
set_input_delay  {*}$outside -max $request_in_max $request_in
set_input_delay  {*}$outside -min $budget_min $request_in
set_output_delay {*}$outside -max $request_out_max [get_ports req_credit]
set_output_delay {*}$outside -min $budget_min [get_ports req_credit]

# Result to the issue stage
set result_out [get_ports {res_valid res_pointer* res_status*}]
set_output_delay {*}$outside -max $result_out_max $result_out
set_output_delay {*}$outside -min $budget_min $result_out
set_input_delay  {*}$outside -max $result_in_max [get_ports res_credit]
set_input_delay  {*}$outside -min $budget_min [get_ports res_credit]

# Table reads to the miss arbiter
set memory_in  [get_ports {mem_ar_credit mem_r_*}]
set memory_out [get_ports {mem_ar_valid mem_ar_id* mem_ar_addr*}]
set_input_delay  {*}$outside -max $memory_in_max $memory_in
set_input_delay  {*}$outside -min $budget_min $memory_in
set_output_delay {*}$outside -max $memory_out_max $memory_out
set_output_delay {*}$outside -min $budget_min $memory_out

# Control and status to the register file
set_input_delay  {*}$outside -max $control_in_max [get_ports ctl_*]
set_input_delay  {*}$outside -min $budget_min [get_ports ctl_*]
set_output_delay {*}$outside -max $status_out_max [get_ports sts_*]
set_output_delay {*}$outside -min $budget_min [get_ports sts_*]

# Reset, already synchronous to clk
set_input_delay  {*}$outside -max $reset_in_max [get_ports rst_n]
set_input_delay  {*}$outside -min $budget_min [get_ports rst_n]
