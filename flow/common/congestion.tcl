# ============================================================================
#  congestion.tcl  Route guides of a level's global route, for its map
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

# The saved stage keeps no guides, so the route runs again on its netlist
read_db $build_dir/groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -guide_file $build_dir/groute.guide
