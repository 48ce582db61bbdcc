# ============================================================================
#  setup.tcl  mlse_group layout settings
# ============================================================================

source [file join [file dirname [file dirname [info script]]] common outline.tcl]

# Outline
set die_area  [list 0 0 {*}$group_size]
set core_area [inset_core $group_size]
lassign $core_area core_x_low core_y_low core_x_high core_y_high

# Layers
set signal_layers  M2-M6
set clock_layers   M4-M6
set grid_pin_layer M6
set grid_m5_pitch  2.16
set grid_m5_offset 1.5
set grid_m6_pitch  4.32
set grid_m6_offset 1.504

# Cells
set tap_cell       TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The kit's delay cells, which the bar on the smallest cells takes out too,
# give hold repair more delay for their area than buffers
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set block_lefs     {}
set block_views    {}

# Macros, west to east: survivor banks in name order, then the reorder
# buffer. The logic between them takes these shares of the free width:
# trellises, traceback, reorder, and the decision channel the rest. All
# stand flush with the north core edge, on the M4 pin pitch, with their pin
# columns midway between M5 tracks (MY puts the pins on the east edge).
set regfile_width    8.36
set survivor_height  33.6
set reorder_height   28.0
set band_shares      {0.52 0.16 0.16}
set east_pins_offset [expr {$regfile_width - 0.024}]
set free_width [expr {$core_x_high - $core_x_low - 3 * $regfile_width}]
lassign [lmap share $band_shares {expr {$share * $free_width}}] trellis_band traceback_band reorder_band
set survivor_west_x [between_tracks [snap_down [expr {$core_x_low + $trellis_band}] $site_width] \
  $east_pins_offset]
set survivor_east_x [between_tracks \
  [snap_down [expr {$survivor_west_x + $regfile_width + $traceback_band}] $site_width] 0]
set survivor_x [list $survivor_west_x $survivor_east_x]
set survivor_y [snap_down [expr {$core_y_high - $survivor_height}] $track_pitch]
set reorder_x  [between_tracks \
  [snap_down [expr {$survivor_east_x + $regfile_width + $reorder_band}] $site_width] $east_pins_offset]
set reorder_y  [snap_down [expr {$core_y_high - $reorder_height}] $track_pitch]

# Spare cells: two regions in the trellis band, one in the traceback band
# and one in the decision channel band, at mid-height
set spare_y [expr {($core_y_low + $core_y_high) / 2}]
set spare_regions [list \
  [list [expr {$core_x_low + 0.25 * $trellis_band}] $spare_y] \
  [list [expr {$core_x_low + 0.70 * $trellis_band}] $spare_y] \
  [list [expr {$survivor_west_x + $regfile_width + 0.2 * $traceback_band}] $spare_y] \
  [list [expr {($reorder_x + $regfile_width + $core_x_high) / 2 - 4.0}] $spare_y]]

# Pins: samples and tables west, decisions east, clock, reset, strap and
# scan north at the east end, where u_group3 is clear of the die's south edge
set west_pins [concat smp_start [bus_bits smp_data 64] tbl_valid [bus_bits tbl_lane 2] \
  [bus_bits tbl_table 2] [bus_bits tbl_entry 4] [bus_bits tbl_value 8]]
set east_pins  [concat dec_valid [bus_bits dec_data 48]]
set north_pins [concat clk rst_n [bus_bits cfg_group 2] scan_en test_mode \
  [bus_bits scan_in 8] [bus_bits scan_out 8]]
set north_pitch 0.576
set north_first [expr {$group_width - 15.0}]

# Scan: {clock first_port chains}
set scan_domains {{clk 0 8}}
set scan_max     600
set sync_pattern {*sync*stage?0?*}

# Placement and repair. Setup is repaired to the 20 ps that every level
# keeps, and hold with a margin for the partition's paths, which flat
# timing reads a few picoseconds worse than the block alone.
set place_density     0.62
set port_buffers      0
set setup_margin      20
set hold_margin       10
set port_hold_margins {}

# Picture
set picture_width 800
