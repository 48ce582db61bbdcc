# ============================================================================
#  place.tcl  Scan stitching, global and detailed placement
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/$level/setup.tcl

load_stage floorplan
source $flow_dir/$level/clock.tcl
run_hook settings

# First placement, for stitching by location
global_placement -skip_io -density $place_density
scan_stitch $scan_domains $scan_max $sync_pattern
global_connect

# Port buffers, where the level asks for them. The buffers of the inputs
# named in held_port_buffers are held against the repairs' removal of
# buffers.
if {$port_buffers} {
  buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
  foreach port $held_port_buffers {
    foreach term [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
      if {[string match input* [[$term getInst] getName]]} {
        set_dont_touch [get_cells [[$term getInst] getName]]
      }
    }
  }
}

# Timing-driven placement. Its electrical repair also buffers the scan
# enable, like any net of high fanout.
global_placement -timing_driven -density $place_density

# Spare cells over the core, before repair sees them
place_spares $spare_regions clk

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
source $flow_dir/$level/eco.tcl
check_placement
global_connect
write_stage placed

# Timing at SS and FF
estimate_parasitics -placement
report_stage_timing placed
write_metrics placed
