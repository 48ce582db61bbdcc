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

# Port buffers, where the level asks for them. An input that the command
# passes over, such as the asynchronous core reset, gets one of its own,
# held against the repairs' buffer removal.
if {$port_buffers} {
  buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}
        || [$bterm getName] in {clk axi_clk}} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name input_$name -net_name ${name}_buffered
    set_dont_touch [get_cells input_$name*]
    puts "place: input [$bterm getName] buffered apart"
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
