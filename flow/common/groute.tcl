# ============================================================================
#  groute.tcl  Global route, timing repair on its wires
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

load_stage cts
source $flow_dir/$level/clock.tcl
run_hook settings

# A route with overflow stops the flow. Its database and congestion report
# are kept for a look at the crowded places.
set congestion_report $build_dir/reports/groute_congestion.rpt
file delete -force $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build_dir/groute_failed.odb
  error "global route: $message"
}

# Timing on the global routes, before and after repair
settle_timing estimate_parasitics -global_routing
report_stage_timing groute_before_repair
write_metrics groute_before_repair

global_route -start_incremental
tighten_port_holds
repair_setup_and_hold
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion_report
global_connect

# Timing on the repaired routes, by the level's own constraints
settle_timing estimate_parasitics -global_routing

# The detailed route starts only from routes whose timing is nearly met:
# setup within 2% of the period (25 ps) and hold within 5 ps at SS and FF
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
if {$setup_slack < -25.0 || $hold_slack < -5.0} {
  write_db $build_dir/groute_failed.odb
  report_stage_timing groute_failed
  error [format "global route: worst setup slack %.1f ps, hold %.1f ps, too far for the detailed route" \
    $setup_slack $hold_slack]
}
write_stage groute
report_stage_timing groute
write_metrics groute {overflow 0}
