# ============================================================================
#  timing_model.tcl  Liberty model of a level at one corner
# ============================================================================

source [file join [file dirname [file dirname [info script]]] common kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

set corner   $::env(CORNER)
set out_dir  $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $out_dir $work_dir

# One corner a session, so that no other corner's delays reach the model
read_db $build_dir/final.odb
read_corners [list $corner] $block_views
set name [dict get $corner_names $corner]

# Constraints without the driving cells, which the model would otherwise
# count into every arc from an input
set view_sdc $work_dir/${level}_$name.sdc
set source [open $::env(SDC_FILE)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::env(SDC_FILE) $view_sdc

# Extracted wires and the built tree. The scan enable stays free, so that
# the model keeps the scan paths for the shift mode of the level above. The
# OCV derate is left to that level, which applies it to the model's arcs.
settle_timing extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_timing_model -corner $corner -library_name ${level}_$name -cell_name $level \
  $out_dir/${level}_$name.lib
