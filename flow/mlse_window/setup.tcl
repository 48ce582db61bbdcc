# ============================================================================
#  setup.tcl  mlse_window layout settings
# ============================================================================

source [file join [file dirname [file dirname [info script]]] common outline.tcl]

# Outline: one row and two sites kept free at the edges
set die_area  [list 0 0 {*}$window_size]
set core_area {0.108 0.27 47.898 195.75}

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
set block_lefs     {}
set block_views    {}

# Lane banks, left edge x and bottom y by lane: bank 0 in the west column
# facing east, bank 1 in the east column facing west, the lane logic
# between. The 256x32 sits in the middle band, facing the LMS logic east
# of it. Bottom edges lie on the M4 pin pitch.
set bank_x     {1.08 38.556}
set bank_y     {0.288 37.92 124.512 162.144}
set table_ram_location {19.818 77.04}

# Pins: samples west, each group's sample channel east at the height of
# its group, the table channel at the height of u_group1's table pins,
# clock, reset and scan east between the channels of u_group3 and u_group2,
# configuration and status north
set west_pins  [concat in_valid [bus_bits in_data 192]]
set west_first 4.0
set west_pitch 0.816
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
set scan_domains       {{clk 0 8}}
set scan_max           600
set sync_pattern       {*sync*stage?0?*}
set scan_enable_fanout 24

# Placement
set place_density 0.62
set picture_width 500
