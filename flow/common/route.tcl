# ============================================================================
#  route.tcl  Detailed route, repair on extracted wires, antenna check
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

load_stage groute
source $flow_dir/$level/clock.tcl
run_hook settings

# On the guides of the global route, which the database keeps
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# Timing of the detailed route
set rules $platform_dir/rcx_patterns.rules
settle_timing extract_parasitics -ext_model_file $rules -for_timing
report_stage_timing routed_before_repair
write_metrics routed_before_repair

# A level's own step on the extracted wires
set level_step $flow_dir/$level/route_step.tcl
if {[file exists $level_step]} {
  source $level_step
}

# Repair on extracted wires, where the router has a step for it
tighten_port_holds
run_hook routed_repair $setup_margin $hold_margin $rules setup
with_hold_cells run_hook routed_repair $setup_margin $hold_margin $rules hold

# Checks. Nets that the router left in violation lose their wires and are
# routed again ahead of all others, with other random choices, up to
# three times.
set drc_report $build_dir/reports/routed_drc.rpt
drt::check_drc -output_file $drc_report
set drc_count [violation_count $drc_report]
for {set again 1} {$drc_count > 0 && $again <= 3} {incr again} {
  set stuck [violation_nets $drc_report]
  foreach name $stuck {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -first_nets $stuck -or_seed $again -output_drc $build_dir/reports/route_again_drc.rpt
  drt::check_drc -output_file $drc_report
  set drc_count [violation_count $drc_report]
  puts "route: again $again, [llength $stuck] nets, $drc_count violations left"
}
set antennas [check_antennas -report_file $build_dir/reports/routed_antenna.rpt]

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_stage routed

settle_timing extract_parasitics -ext_model_file $rules -for_timing
report_stage_timing routed
write_metrics routed [list drc $drc_count antennas $antennas]
