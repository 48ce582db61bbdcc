# ============================================================================
#  setup.tcl  mlse_group layout settings
# ============================================================================

source [file join [file dirname [file dirname [info script]]] common outline.tcl]

# Outline: one row and two sites kept free at the edges, so that no cell
# reaches past the boundary
set die_area  [list 0 0 {*}$group_size]
set core_area {0.108 0.27 139.86 45.9}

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

# Macros, left edge x: survivor banks in name order, then the reorder buffer.
# All stand flush with the north core edge, on the M4 pin pitch.
set survivor_x   {60.048 86.994}
set survivor_y   12.288
set reorder_x    113.994
set reorder_y    17.856

# Pins: samples and tables west, decisions east, clock, reset, strap and
# scan north at the east end, where u_group3 is clear of the die's south edge
set west_pins [concat smp_start [bus_bits smp_data 64] tbl_valid [bus_bits tbl_lane 2] \
  [bus_bits tbl_table 2] [bus_bits tbl_entry 4] [bus_bits tbl_value 8]]
set east_pins  [concat dec_valid [bus_bits dec_data 48]]
set north_pins [concat clk rst_n [bus_bits cfg_group 2] scan_en test_mode \
  [bus_bits scan_in 8] [bus_bits scan_out 8]]
set north_first 125.0
set north_pitch 0.576

# Scan: {clock first_port chains}
set scan_domains  {{clk 0 8}}
set scan_max      600
set sync_pattern  {*sync*stage?0?*}
set scan_enable_fanout 24

# Placement
set place_density 0.62
set picture_width   1400
