# =============================================================================
# pmc_xlate.ports.sdc : translator port budgets by interface
# =============================================================================

# Every translator port is registered on both sides. The first budgets gave
# the translator 250 ps of each boundary cycle (659 ps outside). They were set
# again once from the flat timing of R23, as the top's need plus half of the
# group's flat slack, at most 20 ps, in steps of 5 ps.
#
#   group     need     slack    budget
#   req in    259.4    342.8     280
#   req out   431.8    345.6     455
#   res in    371.7    250.0     395
#   res out   685.1     95.0     710
#   mem in    338.2    306.3     360
#   mem out   372.5    419.5     395
#   ctl in    287.9    346.5     310
#   sts out   339.6    442.6     360
set request_in_max   280
set request_out_max  455
set result_in_max    395
set result_out_max   710
set memory_in_max    360
set memory_out_max   395
set control_in_max   310
set status_out_max   360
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
