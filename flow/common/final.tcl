# ============================================================================
#  final.tcl  Fillers, checks and final database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

load_stage routed
source $flow_dir/$level/clock.tcl
run_hook settings

# Fillers
filler_placement $filler_cells
global_connect
check_placement

# Checks of the routed layout
set drc_report $build_dir/reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set drc_count [violation_count $drc_report]
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]

# Database, DEF and netlist ahead of extraction
write_stage final

settle_timing extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage_timing final
write_metrics final [list drc $drc_count antennas $antennas]
