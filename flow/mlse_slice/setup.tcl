# ============================================================================
#  setup.tcl  mlse_slice layout settings
# ============================================================================

source [file join [file dirname [file dirname [info script]]] common outline.tcl]

# Outline: the core fills the die, since the partitions stand on its west and
# south edges and must lie inside the core. The last row ends at least
# 0.3 um below the north edge, because the M5 stubs of the AXI pins
# otherwise run into the vias of the top rail.
set die_area  [list 0 0 {*}$slice_size]
set core_area [list 0 0 [snap_down [lindex $slice_size 0] $site_width] \
  [snap_down [expr {[lindex $slice_size 1] - 0.3}] $row_height]]

# Layers: the top adds M7, whose straps join the partitions' M6 grid. A
# partition's supply current enters its M6 pins in the middle of its width,
# and at a pitch of 10.8 um the one M7 strap over that column carried most
# of it: 2.5% of drop at the groups. A strap of each rail every 3.6 um
# shares it, also at revision B's bottom group, which is fed from above only.
set signal_layers  M2-M7
set clock_layers   M4-M7
set grid_pin_layer M7
set grid_m5_pitch  2.16
set grid_m5_offset 1.5
set grid_m6_pitch  4.32
set grid_m6_offset 1.504
set grid_m7_pitch  3.6
set grid_m7_offset 3.0

# Cells and partitions
set tap_cell       TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The kit's delay cells, which the bar on the smallest cells takes out too,
# give hold repair more delay for their area than buffers
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set partitions     {mlse_group mlse_window}
set block_lefs     {}
foreach partition $partitions {
  lappend block_lefs [file dirname $::env(BUILD_DIR)]/$partition/$partition.lef
}
set block_views    $partitions

# Pins: samples in on the west edge, facing the window former's own pins
# across the west strip, decisions out east between the channels of
# u_group2 and u_group1, AXI north over the register strip. South: clock,
# reset, test and the window's chains under the west channel, the groups'
# and the top's own chains under the east channel and strip.
set east_pins  [concat out_valid [bus_bits out_data 48]]
set east_first 74.0
set east_pitch 0.48
set axi_pins [concat axi_clk axi_rst_n [bus_bits s_axi_awaddr 12] [bus_bits s_axi_awprot 3] \
  s_axi_awvalid s_axi_awready [bus_bits s_axi_wdata 32] [bus_bits s_axi_wstrb 4] \
  s_axi_wvalid s_axi_wready [bus_bits s_axi_bresp 2] s_axi_bvalid s_axi_bready \
  [bus_bits s_axi_araddr 12] [bus_bits s_axi_arprot 3] s_axi_arvalid s_axi_arready \
  [bus_bits s_axi_rdata 32] [bus_bits s_axi_rresp 2] s_axi_rvalid s_axi_rready]
set axi_first [expr {$group_x + 1.0}]
set axi_pitch 1.2
set south_west_pins [concat clk rst_n scan_en test_mode]
for {set chain 32} {$chain < 40} {incr chain} {
  lappend south_west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_west_first [expr {$window_x + $window_width + 0.5}]
set south_west_pitch 0.384
set south_east_pins {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend south_east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for {set chain 40} {$chain < 44} {incr chain} {
  lappend south_east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_east_first [expr {$group_x + $group_width + 1.0}]
set south_east_pitch 0.24

# Spare cells: two regions in the register strip and two in the merge
# strip, each row starting inside its strip
lassign $slice_size slice_width slice_height
set spare_regions [list \
  [list 60.0 [expr {$slice_height - $north_strip / 2}]] \
  [list 180.0 [expr {$slice_height - $north_strip / 2}]] \
  [list [expr {$slice_width - $east_strip + 0.5}] [expr {$column_height / 4}]] \
  [list [expr {$slice_width - $east_strip + 0.5}] [expr {3 * $column_height / 4}]]]

# Scan: the top's own chains, three on clk and one on axi_clk
set scan_domains {{clk 40 3} {axi_clk 43 1}}
set scan_max     600
set sync_pattern {*sync*stage?0?*}

# Placement and repair. Setup is repaired to the 20 ps that every level
# keeps. Every port that switches gets a buffer of its own, the sample
# inputs in the west strip.
set place_density     0.62
set port_buffers      1
# rst_n is asynchronous and has no hold check, and the repairs took its
# buffer away in one trial, leaving the pin on the synchronizer. axi_rst_n
# is synchronous to axi_clk and timed like the other AXI inputs. Its buffer
# is held as well, so that the pin drives one cell and not the slave's
# reset fanout.
set held_port_buffers {rst_n axi_rst_n}
set setup_margin      20
set hold_margin       5
set port_hold_margins {}

# Picture
set picture_width 800
