# =============================================================================
# pmc_top.tcl : top level floorplan and flow settings
# =============================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline follows from the partition row and the two bands. Height is the
# south band, the bank height and the north band. Width is the row with 12 um
# channels, or twice the height where that is wider, and then the channels
# stay at 12 um and the row is centred.
set south_band         25.0
set north_band         35.0
set row_lift          -0.192
set macro_grid         0.144
set channel            12.0
set edge_min           2.0
set row_order          {u_bank0 u_bank1 u_xlate u_bank2 u_bank3}
set util_limit         0.54
set macro_halo         2.0
set scan_growth        0.0729
set repair_growth      0.08

set lef_units    [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set bank_master  [[ord::get_db] findMaster pmc_bank]
set xlate_master [[ord::get_db] findMaster pmc_xlate]
set bank_width   [expr {[$bank_master getWidth] / $lef_units}]
set bank_height  [expr {[$bank_master getHeight] / $lef_units}]
set xlate_width  [expr {[$xlate_master getWidth] / $lef_units}]
set xlate_height [expr {[$xlate_master getHeight] / $lef_units}]

set row_height   0.27
set core_height  [expr {ceil(($south_band + $bank_height + $north_band) / $row_height) * $row_height}]
set row_width    [expr {4 * $bank_width + $xlate_width + 4 * $channel}]
set fixed_width  [expr {max(2.0 * $core_height, $row_width + 2 * $edge_min)}]
set edge         [expr {($fixed_width - $row_width) / 2.0}]

# Layers. The router keeps off M1: a wire of its own that meets a cell's M1
# pin beside its V0 makes the M1 wider than the V0 there (V0.M1.AUX.3, two
# markers in the top of R26 and one in the bank of R24).
set signal_layers      M2-M7

# Clock nets stay on M4 and above, as the tree builder's M5 wire estimate
# assumes. On all layers the top's deep branches came out 70 ps later at
# global route than the partitions' clock pins near the root.
set clock_layers       M4-M7
set pin_layers_hor     {M4 M6}
set pin_layers_ver     {M5 M7}
set max_routing_layer  M7
set max_supply_layer   M9

# Pin edges, checked after placement
set pin_sides {
  cl[0-3]_*  north
  pm_*       south
  clk        south
  rst_n      south
  apb_*      west
  scan_*     west
}

# Taps
set tap_distance       25

# Scan chains 20 to 23 on clk and 24 on apb_clk; 0 to 19 run through the
# partitions.
set scan_groups        {clk 4 apb_clk 1}
set scan_first_chain   20
set sync_first_stage   *stage1*

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density      0.55
set wns_goal           -45

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# The tree is balanced against the insertion that the partitions' views give
# at their clock pins, which keeps the top's flops level with theirs. Flat
# timing reads the port paths about 20 ps worse than the top alone, because its
# mean arrival takes in the partitions' flops, so repair on the routes keeps
# 25 ps in hand.
set clock_buffers      {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_cluster      32
set clock_max_skew     30
set setup_margin       20
set hold_margin        5
set route_setup_margin 25
set route_hold_margin  15

# Hold on the routes aims 15 ps high. With 2 ps, one port path of R25 read
# +5.7 ps in the flow and -1.6 ps in sign-off (cl0_req_wdata[191]). With 10,
# flat timing at FF read the worst input port (pm_awready) 9 ps below the
# flow, +1.5 against +10.7 (R26), for the same mean-arrival reason as setup.

# Flat timing takes its mean arrival over the partitions' flops too, and at FF
# they lie below the top's own: in R37 the reference read 229 ps in flat
# timing against 258 ps for the top alone, and the fabric inputs missed hold
# by up to 10.9 ps flat where the top alone met them by 16. Hold repair at
# global route and on the routes therefore sees the fabric inputs 25 ps early;
# their minimum input delay in the constraints is 0.
set port_hold_margin 25
set port_hold_min    0
proc port_hold_ports {} {
  set names {cl*_req_* cl*_rsp_ready pm_awready pm_wready pm_bvalid pm_bid* pm_bresp* pm_arready
             pm_rvalid pm_rid* pm_rdata* pm_rresp* pm_rlast rst_n}
  lmap port [get_ports $names] { expr {[get_property $port direction] eq "input" ? $port : [continue]} }
}

# rst_n also gates the cluster readies and valids and the AXI valids, whose
# delay from rst_n the Interface Specification (2.1) bounds. The removal
# checks at the reset flops need hold buffers; with the pin's net kept, they
# go on the branch to those flops and not ahead of the branch to the gates.
set hold_kept_ports {rst_n}

# Under the constraints' two-cycle bound the path from rst_n to the cluster
# readies and valids has some 500 ps to spare, and repair leaves it on small
# cells. The flow bounds it at about 320 ps, within the 366 ps that the
# Interface Specification (2.1) gives: 1558 ps less 450 ps of input and 360 ps
# of output delay, and less the top's clock arrival at its reference flop,
# 422 ps at SS in R44, which the input delay counts from. The constraints
# apply it.
set reset_output_max_delay 1558

# A setup repair at global route rebuilt the logic behind cl0_rsp_ready so that
# the port drove two gates and a hold buffer directly (R25), and sign-off wants
# a buffer between each port and its logic. After the repairs of the clock-tree
# and global-route stages, the top puts a buffer back on any input port that
# drives anything but buffers.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [$port getName]
    if {$name in {clk apb_clk scan_en}} continue
    set bare 0
    foreach load [$net getITerms] {
      if {![string match BUF* [[[$load getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    incr count
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
                  -buffer_name port_buffer_$count -net_name port_buffer_net_$count
    puts "input port $name: buffer port_buffer_$count put back"
  }
  puts "input ports buffered again: $count"
}
# The scan-enable tree is repaired 15% inside the slew limit, and the repair
# on the routes times it with scan_en free (it has no input delay in func, so
# only its limits are seen): in R38 a setup repair on the routes left one SLVT
# buffer driving 32 enable pins over 90 um at 340 ps against 320 (u_port0,
# sign-off electrical), which no flavour swap of the ECO stage can mend, and
# with the margin alone four pins of u_port3 still read 325 ps.
set route_scan_enable_free 1
proc repair_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15
  set_case_analysis 0 [get_ports scan_en]
  buffer_bare_inputs
}

# Power grid
set grid_style top
