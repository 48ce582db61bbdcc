# ============================================================================
#  place.tcl  Scan stitching, global and detailed placement, timing at SS
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/$level/setup.tcl

# Floorplan and constraints
read_db $build_dir/floorplan.odb
read_corners {ss ff} $block_views
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/clock.tcl

# First placement, for stitching by location
global_placement -skip_io -density $place_density
scan_stitch $scan_domains $scan_max $sync_pattern
scan_enable_tree scan_en BUFx4_ASAP7_75t_R $scan_enable_fanout
global_connect

# Timing-driven placement
global_placement -timing_driven -density $place_density

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
source $flow_dir/$level/eco.tcl
check_placement
global_connect
write_stage placed

# Timing at SS and hold at SS and FF
estimate_parasitics -placement
file mkdir $build_dir/reports
set timing_report $build_dir/reports/placed_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap} -digits 1 > $timing_report
report_checks -path_delay max -corner ss -group_path_count 20 -format end -digits 1 >> $timing_report
report_checks -path_delay min -corner ss -group_path_count 5 -format end -digits 1 >> $timing_report
report_checks -path_delay min -corner ff -group_path_count 5 -format end -digits 1 >> $timing_report
write_place_metrics $build_dir/reports/placed_metrics.json
