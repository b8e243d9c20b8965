# =============================================================================
# pmc_top.ports.sdc : top port budgets by clock and interface
# =============================================================================

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set apb    [at_mean_arrival apb_clk]

# ---------------------------------------------------------------------------
# Fabric clock
# ---------------------------------------------------------------------------

# Cluster ports
foreach cluster {cl0 cl1 cl2 cl3} {
  set cluster_in  [get_ports [list ${cluster}_req_valid ${cluster}_req_handle* ${cluster}_req_offset* \
                                   ${cluster}_req_length* ${cluster}_req_write ${cluster}_req_tag* \
                                   ${cluster}_req_wdata* ${cluster}_req_wstrb* ${cluster}_rsp_ready]]
  set cluster_out [get_ports [list ${cluster}_req_ready ${cluster}_rsp_valid ${cluster}_rsp_data* \
                                   ${cluster}_rsp_tag* ${cluster}_rsp_last ${cluster}_rsp_error]]
  set_input_delay  {*}$fabric -max 360 $cluster_in
  set_input_delay  {*}$fabric -min 0   $cluster_in
  set_output_delay {*}$fabric -max 360 $cluster_out
  set_output_delay {*}$fabric -min 0   $cluster_out
}

# Packet-memory AXI port
set memory_in  [get_ports {pm_awready pm_wready pm_bvalid pm_bid* pm_bresp* pm_arready
                           pm_rvalid pm_rid* pm_rdata* pm_rresp* pm_rlast}]
set memory_out [get_ports {pm_awvalid pm_awid* pm_awaddr* pm_awlen* pm_awsize* pm_awburst*
                           pm_wvalid pm_wdata* pm_wstrb* pm_wlast pm_bready
                           pm_arvalid pm_arid* pm_araddr* pm_arlen* pm_arsize* pm_arburst* pm_rready}]
set_input_delay  {*}$fabric -max 450 $memory_in
set_input_delay  {*}$fabric -min 0   $memory_in
set_output_delay {*}$fabric -max 450 $memory_out
set_output_delay {*}$fabric -min 0   $memory_out

# Fabric reset, timed into its synchronizer's clear pins
set_input_delay  {*}$fabric -max 450 [get_ports rst_n]
set_input_delay  {*}$fabric -min 0   [get_ports rst_n]

# rst_n forces the cluster readies and valids and the AXI valids low through
# one gate at each port, as soon as it falls. From the south centre to the
# north edge this path cannot fit the 99 ps that the port budgets leave in one
# cycle, so it is bounded at two fabric cycles instead. It has no hold check,
# because a rise of rst_n cannot raise these outputs while their registers
# are held clear.
set reset_gated [get_ports {cl*_req_ready cl*_rsp_valid pm_awvalid pm_wvalid pm_arvalid}]
set_max_delay 1818 -ignore_clock_latency -from [get_ports rst_n] -to $reset_gated
set_false_path -hold -from [get_ports rst_n] -to $reset_gated

# The layout flow holds the cluster ports' share of that path tighter, so that
# it stays within the delay from rst_n that the Interface Specification (2.1)
# gives for their fall: where the flow sets reset_output_max_delay, that bound
# replaces 1818 for them. Sign-off sets nothing and times the bound above.
if {[info exists ::reset_output_max_delay]} {
  set_max_delay $::reset_output_max_delay -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_ports {cl*_req_ready cl*_rsp_valid}]
}

# ---------------------------------------------------------------------------
# APB clock
# ---------------------------------------------------------------------------

# APB port
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4500 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# APB reset
set_input_delay  {*}$apb -max 4500 [get_ports apb_rst_n]
set_input_delay  {*}$apb -min 0    [get_ports apb_rst_n]

# ---------------------------------------------------------------------------
# Crossings between the clocks
# ---------------------------------------------------------------------------

# The APB bridge carries every register access across with a four-phase
# request and acknowledge through two-flop synchronizers, and holds address
# and data still until the acknowledge returns. Each crossing is bounded to
# one fabric cycle so that its data settles before the request is seen, and
# has no hold check because the two clocks have no phase relation.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# rst_n clears a two-flop synchronizer in the APB domain, which brings the
# release into apb_clk. Its input delay counts from the fabric clock's mean
# arrival (450 ps after about 530 ps), which the bound above adds in full to
# 38 ps of wire, so this crossing is bounded at two fabric cycles instead.
set_max_delay 1818 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks apb_clk]
