# =============================================================================
# pmc_bank.ports.sdc : bank port budgets by interface
# =============================================================================

# Every bank port is registered on both sides. The first budgets gave the bank
# 250 ps of each boundary cycle (659 ps outside). They are set again from the
# first flat timing of the floorplan with the translator at 54% (R37, make
# rebudget): against the first budget the bank alone had slack S_alone and the
# worst copy S_flat in flat timing, so the top took 659 + S_alone - S_flat. The
# new budget adds half of S_flat, at most 20 ps, in steps of 5 ps, which leaves
# the bank about the other half.
#
#   group     alone    flat     copy     budget
#   req in     -3.0     29.1    u_bank3    645
#   req out    43.6     46.6    u_bank3    680
#   rsp in    -41.5    213.3    u_bank1    425
#   rsp out    15.6     52.2    u_bank0    645
#   mem in    -56.4     86.4    u_bank3    540
#   mem out    36.6     29.4    u_bank0    685
#   ctl in    -36.9    180.3    u_bank3    465
#   sts out    28.8     55.7    u_bank0    655
set request_in_max   645
set request_out_max  680
set response_in_max  425
set response_out_max 645
set memory_in_max    540
set memory_out_max   685
set control_in_max   465
set status_out_max   655
set reset_in_max     659
set budget_min       0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request from the issue stage
set request_in [get_ports {req_valid req_write req_pointer* req_beats* req_wdata* req_wstrb*}]
set_input_delay  {*}$outside -max $request_in_max $request_in
set_input_delay  {*}$outside -min $budget_min $request_in
set_output_delay {*}$outside -max $request_out_max [get_ports req_credit]
set_output_delay {*}$outside -min $budget_min [get_ports req_credit]

# Response to the read crossbar
set response_out [get_ports {rsp_valid rsp_data* rsp_error rsp_last}]
set_output_delay {*}$outside -max $response_out_max $response_out
set_output_delay {*}$outside -min $budget_min $response_out
set_input_delay  {*}$outside -max $response_in_max [get_ports rsp_credit]
set_input_delay  {*}$outside -min $budget_min [get_ports rsp_credit]

# Memory channels to the miss arbiter
set memory_in  [get_ports {mem_ar_credit mem_aw_credit mem_w_grant mem_r_* mem_b_*}]
set memory_out [get_ports {mem_ar_valid mem_ar_id* mem_ar_pointer* mem_aw_valid mem_aw_id* mem_aw_pointer* mem_w_valid mem_w_data* mem_w_last}]
set_input_delay  {*}$outside -max $memory_in_max $memory_in
set_input_delay  {*}$outside -min $budget_min $memory_in
set_output_delay {*}$outside -max $memory_out_max $memory_out
set_output_delay {*}$outside -min $budget_min $memory_out

# Control and status to the register file
set_input_delay  {*}$outside -max $control_in_max [get_ports ctl_inject_tag]
set_input_delay  {*}$outside -min $budget_min [get_ports ctl_inject_tag]
set_output_delay {*}$outside -max $status_out_max [get_ports sts_*]
set_output_delay {*}$outside -min $budget_min [get_ports sts_*]

# Reset, already synchronous to clk
set_input_delay  {*}$outside -max $reset_in_max [get_ports rst_n]
set_input_delay  {*}$outside -min $budget_min [get_ports rst_n]
