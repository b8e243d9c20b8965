# =============================================================================
# pmc_bank.ports.sdc : bank port budgets by interface
# =============================================================================

# Every bank port is registered on both sides. The bank keeps 250 ps of the
# 909 ps boundary cycle and the top gets the rest, so each port delay is
# 909 - 250 = 659 ps against the mean clock arrival.
#
# Top-side need for the far copies (u_bank0, u_bank3) on a top of about 506 x 235 um.
# Repeated wire costs 1.0 ps/um at SS, as read on the placed top (a buffered
# scan output path of about 480 um took 497 ps). Flop clk-to-Q is 55 ps and
# setup 25 ps, and 5% derate is added.
#
#   group      top end                       distance   wire   cells   need
#   req_*      issue register, north band      222 um    222      80    317 ps
#   rsp_*      read crossbar, far cluster      413 um    413     130    570 ps
#   mem_*      miss arbiter, south band        217 um    217     120    354 ps
#   ctl, sts   register file, south-west       440 um    440      80    546 ps
#
# The largest need (570 ps) fits the top's 659 - 30 = 629 ps with 59 ps spare.
set budget_max  659
set budget_min  0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request from the issue stage
set request_in [get_ports {req_valid req_write req_pointer* req_beats* req_wdata* req_wstrb*}]
set_input_delay  {*}$outside -max $budget_max $request_in
set_input_delay  {*}$outside -min $budget_min $request_in
set_output_delay {*}$outside -max $budget_max [get_ports req_credit]
set_output_delay {*}$outside -min $budget_min [get_ports req_credit]

# Response to the read crossbar
set response_out [get_ports {rsp_valid rsp_data* rsp_error rsp_last}]
set_output_delay {*}$outside -max $budget_max $response_out
set_output_delay {*}$outside -min $budget_min $response_out
set_input_delay  {*}$outside -max $budget_max [get_ports rsp_credit]
set_input_delay  {*}$outside -min $budget_min [get_ports rsp_credit]

# Memory channels to the miss arbiter
set memory_in  [get_ports {mem_ar_credit mem_aw_credit mem_w_grant mem_r_* mem_b_*}]
set memory_out [get_ports {mem_ar_valid mem_ar_id* mem_ar_pointer* mem_aw_valid mem_aw_id* mem_aw_pointer* mem_w_valid mem_w_data* mem_w_last}]
set_input_delay  {*}$outside -max $budget_max $memory_in
set_input_delay  {*}$outside -min $budget_min $memory_in
set_output_delay {*}$outside -max $budget_max $memory_out
set_output_delay {*}$outside -min $budget_min $memory_out

# Control and status to the register file
set_input_delay  {*}$outside -max $budget_max [get_ports ctl_inject_tag]
set_input_delay  {*}$outside -min $budget_min [get_ports ctl_inject_tag]
set_output_delay {*}$outside -max $budget_max [get_ports sts_*]
set_output_delay {*}$outside -min $budget_min [get_ports sts_*]

# Reset, already synchronous to clk
set_input_delay  {*}$outside -max $budget_max [get_ports rst_n]
set_input_delay  {*}$outside -min $budget_min [get_ports rst_n]
