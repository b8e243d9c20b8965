# =============================================================================
# pmc_xlate.tcl : translator partition floorplan and flow settings
# =============================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Height holds two stacked chain macros and a handle macro (126 um) with the
# hop logic between the columns and port registers under the north edge.
set core_height        149.94

# The width follows from the synthesized cells at 54% of the free area. The
# translator's placement repair adds 5.5% to its synthesized and scan cells
# (4,137 um2 placed from 3,920 um2 in a placement at 85.4 um), not the bank's
# 8%, which left it at 52.8%.
set target_util        0.54
set scan_growth        0.0729
set repair_growth      0.055
set macro_halo         2.0
set stack_gap          0.54
set port_strip         8.0

# Layers. The router keeps off M1: a wire of its own that meets a cell's M1
# pin beside its V0 makes the M1 wider than the V0 there (V0.M1.AUX.3, two
# markers in the top of R26 and one in the bank of R24).
set signal_layers      M2-M5
set clock_layers       $signal_layers
set pin_layers_hor     M4
set pin_layers_ver     {M3 M5}
set max_routing_layer  M5
set max_supply_layer   M5

# Supply straps and the top's landing sites on them
set strap_width        0.12
set strap_offset       1.2
set landing_pitch      16.0

# Pin edges, checked after placement
set pin_sides {
  req_*      north
  res_*      north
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
set place_density      0.74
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
set route_setup_margin 5
set route_hold_margin  2

# ---------------------------------------------------------------------------
# Macro sizes and their halos
# ---------------------------------------------------------------------------
set sram_width   16.72
set sram_height  42.0
set chain_macros *g_chain_way*
set handle_macros *g_handle_way*

# Each column (two chain macros and a handle macro, all flush with the edge)
# loses a halo strip on its inner side and round the handle macro.
set halo_area [expr {2 * ($macro_halo * 2 * $sram_height + ($sram_width + $macro_halo) * $macro_halo
                   + ($macro_halo * ($sram_height + 2 * $macro_halo)) + ($sram_width + $macro_halo) * 2 * $macro_halo)}]

# Power grid
set grid_style partition
