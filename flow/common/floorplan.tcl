# ============================================================================
#  floorplan.tcl  Outline, macros, pins, taps, power grid and scan flops
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/$level/setup.tcl

# Netlist and constraints
read_kit $block_lefs
read_corners {ss ff} $block_views
read_verilog $netlist_file
link_design $level
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells

# Outline
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Power grid definition, macros, pins and macro grids
source $flow_dir/common/pdn.tcl
source $flow_dir/$level/floorplan.tcl

# Taps every 25 um and at both ends of each row piece, rows kept off the
# macros' keep-out
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect
pdngen
clip_grid_to_die

# Scan flops in place of plain flops
scan_swap_flops scan_en
global_connect

report_design_area
write_stage floorplan
