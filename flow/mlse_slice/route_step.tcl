# ============================================================================
#  route_step.tcl  mlse_slice clock trim on extracted wires
# ============================================================================

# Routing moves the register means by up to 25 ps from the clock stage's
# estimate. The delay stages are trimmed again on the extracted wires,
# ahead of the repair, by flavor swaps that keep cells and wires in place.
source $flow_dir/$level/clock_balance.tcl

set block [ord::get_db_block]
set units [$block getDefUnits]
map_branches
set trim_report [open $build_dir/reports/clock_trim.rpt w]
trim 24 $trim_report
report_means "trimmed" $trim_report
report_slew "extracted" $trim_report
close $trim_report
