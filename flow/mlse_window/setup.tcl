# ============================================================================
#  setup.tcl  mlse_window layout settings
# ============================================================================

source [file join [file dirname [file dirname [info script]]] common outline.tcl]

# Outline
set die_area  [list 0 0 {*}$window_size]
set core_area [inset_core $window_size]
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

# Lane banks, left edge x and bottom y by lane: bank 0 in the west column
# facing east, bank 1 in the east column facing west, the lane logic
# between. Lanes 0 and 1 stand near the south core edge and lanes 2 and 3
# near the north one, 4 um apart, and the 256x32 sits in the middle of the
# band between them, facing the LMS logic east of it. Bottom edges lie on
# the M4 pin pitch, and the pin columns lie midway between M5 tracks and
# clear of the M5 supply straps.
# The outer banks keep 1 um from the core edge.
set regfile_width    8.36
set bank_height      33.6
set table_ram_size   {8.36 42.0}
set bank_edge_gap    1.0
set east_pins_offset [expr {$regfile_width - 0.024}]
set bank_x [list \
  [clear_of_straps [between_tracks 1.08 $east_pins_offset] $east_pins_offset 1] \
  [clear_of_straps [between_tracks [snap_down [expr {$core_x_high - $regfile_width - 1.0}] $site_width] 0] 0 -1]]
set lane_step [snap_up [expr {$bank_height + 4.0}] $track_pitch]
set lane_0_y  [snap_up [expr {$core_y_low + $bank_edge_gap}] $track_pitch]
set lane_3_y  [snap_down [expr {$core_y_high - $bank_edge_gap - $bank_height}] $track_pitch]
set bank_y [list $lane_0_y [format %.3f [expr {$lane_0_y + $lane_step}]] \
  [format %.3f [expr {$lane_3_y - $lane_step}]] $lane_3_y]
lassign $table_ram_size table_ram_width table_ram_height
set middle_band [list [expr {[lindex $bank_y 1] + $bank_height}] [lindex $bank_y 2]]
set table_ram_x [clear_of_straps [between_tracks \
  [snap_down [expr {($core_x_low + $core_x_high - $table_ram_width) / 2}] $site_width] \
  [expr {$table_ram_width - 0.024}]] [expr {$table_ram_width - 0.024}] 1]
set table_ram_y [snap_down [expr {([tcl::mathop::+ {*}$middle_band] - $table_ram_height) / 2}] $track_pitch]
set table_ram_location [list $table_ram_x $table_ram_y]

# Spare cells: one region in the lane logic beside each lane's banks
set spare_regions [lmap y $bank_y {
  list [expr {($core_x_low + $core_x_high) / 2 - 4.0}] [expr {$y + $bank_height / 2}]
}]

# Pins: samples west in the row that the slice's own pins repeat (outline
# file), each group's sample channel east at the height of its group, the
# table channel at the height of u_group1's table pins, clock, reset and
# scan east between the channels of u_group3 and u_group2, configuration
# and status north
set control_pins [concat clk rst_n scan_en test_mode [bus_bits scan_in 8] [bus_bits scan_out 8]]
set control_first 24.0
set control_pitch 0.384
set table_pins [concat tbl_valid [bus_bits tbl_lane 2] [bus_bits tbl_table 2] \
  [bus_bits tbl_entry 4] [bus_bits tbl_value 8]]
set north_pins [concat cfg_enable [bus_bits cfg_mu 16] [bus_bits cfg_adapt 4] \
  [bus_bits cfg_threshold 96] cfg_table_req cfg_table_write [bus_bits cfg_table_addr 8] \
  [bus_bits cfg_table_wdata 16] sts_table_ack [bus_bits sts_table_rdata 16] \
  sts_running sts_starting sts_draining sts_table_ready sts_erasure sts_error_valid \
  [bus_bits sts_error_lane 2] [bus_bits sts_error_mag 8]]
set north_first 11.5
set north_pitch 0.144

# Scan: {clock first_port chains}
set scan_domains {{clk 0 8}}
set scan_max     600
set sync_pattern {*sync*stage?0?*}

# Placement and repair. Setup is repaired to the 20 ps that every level
# keeps, and hold with a margin for the partition's paths, which flat
# timing reads a few picoseconds worse than the block alone. On release
# 2.2's top tree the slice reads the hold of the sample inputs at FF 0 to
# 23 ps better than the window former alone, on every in_* port. They keep
# 5 ps of their own, the tolerance of the top's trim of the window
# former's clock.
set place_density     0.62
set port_buffers      0
set setup_margin      20
set hold_margin       10
set port_hold_margins {clk in_* 5}

# Picture
set picture_width 240
