# =============================================================================
# pmc_bank.tcl : bank partition floorplan and flow settings
# =============================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Height holds two stacked data macros (168 um) and the port strip above them.
# Width follows from the synthesized cell area at the target utilization of
# the free area; scan adds 0.073 um2 a flop (SDFHx1 over DFFHQNx1) and
# placement repair about 8%.
set core_height        174.96
set target_util        0.54
set scan_growth        0.0729
set repair_growth      0.08
set macro_halo         2.0
set stack_gap          0.54
set port_strip         8.0
set tag_gap            2.0

# Layers. The router keeps off M1: a wire of its own that meets a cell's M1
# pin beside its V0 makes the M1 wider than the V0 there (V0.M1.AUX.3, two
# markers in the top of R26 and one in the bank of R24).
set signal_layers      M2-M5
set clock_layers       $signal_layers
set pin_layers_hor     M4
set pin_layers_ver     {M3 M5}
set max_routing_layer  M5
set max_supply_layer   M5

# Supply straps and the top's landing sites on them. A strap pair runs along
# the centre line of the west tag memories, whose supply pins are thin M4
# bars, and every M8 pair of the top lands on the bank.
set strap_width        0.216
set strap_offset       3.939
set landing_pitch      8.0

# Pin edges, checked after placement
set pin_sides {
  req_*      north
  rsp_*      north
  mem_*      south
  ctl_*      south
  sts_*      south
  rst_n      south
  clk        south
  scan_en    west
  scan_in*   west
  scan_out*  east
}

# Taps
set tap_distance       25

# Scan chains by clock port, and the names of synchronizer first stages
set scan_groups        {clk 4}
set sync_first_stage   *stage1*

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density      0.62
set wns_goal           -45

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# SLVT buffers in large clusters keep the insertion inside the partition's
# 250 ps.
set clock_buffers      {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_cluster      32
set memory_clock_cell  BUFx12f_ASAP7_75t_SL
set clock_max_skew     20
set setup_margin       20
set hold_margin        5

# Sign-off's extraction reads the write data inputs about 7 ps slower than
# the flow's, and the budgets from flat timing leave the memory outputs about
# 9 ps, so repair on the routes aims 25 ps past setup.
set route_setup_margin 25
set route_hold_margin  2

# ---------------------------------------------------------------------------
# Macro sizes and their halos
# ---------------------------------------------------------------------------
set data_width  16.72
set data_height 84.0
set tag_width   14.63
set tag_height  6.0

# Data columns lose a halo strip on their inner and north sides. The four tag
# macros stand as a 2 x 2 block with one halo round it.
set halo_area [expr {2 * ($macro_halo * 2 * $data_height + ($data_width + $macro_halo) * $macro_halo)
                   + 2 * (($tag_width + 2 * $macro_halo) * (2 * $tag_height + $tag_gap + 2 * $macro_halo)
                          - 2 * $tag_width * $tag_height)}]

# Power grid
set grid_style partition
