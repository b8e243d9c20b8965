# =============================================================================
# pmc_xlate.ports.sdc : translator port budgets by interface
# =============================================================================

# Every translator port is registered on both sides. The first budgets gave
# the translator 250 ps of each boundary cycle (659 ps outside). They were set
# again once from R23, as for the bank: 659 + S_alone - S_flat, plus half of
# S_flat, at most 20 ps, in steps of 5 ps.
#
#   group     alone    flat     budget
#   req in     -2.2    342.8     335
#   req out    48.6    345.6     385
#   res in      3.9    250.0     435
#   res out    41.6     95.0     630
#   mem in      4.1    306.3     380
#   mem out    65.1    419.5     325
#   ctl in      5.1    346.5     340
#   sts out    65.7    442.6     305
set request_in_max   335
set request_out_max  385
set result_in_max    435
set result_out_max   630
set memory_in_max    380
set memory_out_max   325
set control_in_max   340
set status_out_max   305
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
