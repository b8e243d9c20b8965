# =============================================================================
# pmc_xlate.ports.sdc : translator port budgets by interface
# =============================================================================

# Every translator port is registered on both sides. The translator keeps
# 250 ps of the 909 ps boundary cycle and the top gets the rest, so each port
# delay is 909 - 250 = 659 ps against the mean clock arrival.
#
# Top-side need from the middle of the partition row, with repeated wire at
# 1.0 ps/um at SS, flop clk-to-Q 55 ps and setup 25 ps, and 5% derate.
#
#   group      top end                       distance   wire   cells   need
#   req_*      request arbiter, north band      40 um     40      80    126 ps
#   res_*      issue register, north band       40 um     40     105    152 ps
#   mem_*      miss arbiter, south band         40 um     40     120    168 ps
#   ctl, sts   register file, south-west       274 um    274      80    372 ps
#
# The largest need (372 ps) fits the top's 659 - 30 = 629 ps with 257 ps spare.
set budget_max  659
set budget_min  0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request from the arbiter
set request_in [get_ports {req_valid req_cluster* req_tag* req_handle* req_offset* req_length* req_write req_release}]
set_input_delay  {*}$outside -max $budget_max $request_in
set_input_delay  {*}$outside -min $budget_min $request_in
set_output_delay {*}$outside -max $budget_max [get_ports req_credit]
set_output_delay {*}$outside -min $budget_min [get_ports req_credit]

# Result to the issue stage
set result_out [get_ports {res_valid res_pointer* res_status*}]
set_output_delay {*}$outside -max $budget_max $result_out
set_output_delay {*}$outside -min $budget_min $result_out
set_input_delay  {*}$outside -max $budget_max [get_ports res_credit]
set_input_delay  {*}$outside -min $budget_min [get_ports res_credit]

# Table reads to the miss arbiter
set memory_in  [get_ports {mem_ar_credit mem_r_*}]
set memory_out [get_ports {mem_ar_valid mem_ar_id* mem_ar_addr*}]
set_input_delay  {*}$outside -max $budget_max $memory_in
set_input_delay  {*}$outside -min $budget_min $memory_in
set_output_delay {*}$outside -max $budget_max $memory_out
set_output_delay {*}$outside -min $budget_min $memory_out

# Control and status to the register file
set_input_delay  {*}$outside -max $budget_max [get_ports ctl_*]
set_input_delay  {*}$outside -min $budget_min [get_ports ctl_*]
set_output_delay {*}$outside -max $budget_max [get_ports sts_*]
set_output_delay {*}$outside -min $budget_min [get_ports sts_*]

# Reset, already synchronous to clk
set_input_delay  {*}$outside -max $budget_max [get_ports rst_n]
set_input_delay  {*}$outside -min $budget_min [get_ports rst_n]
