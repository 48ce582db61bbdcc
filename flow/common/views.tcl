# ============================================================================
#  views.tcl  Abstract and timing views of a routed partition
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

set view $::env(VIEW)
read_db $build_dir/final.odb

# Abstract: every layer in use is blocked over the die, pins and supply
# straps stay open
proc write_abstract {} {
  global build_dir level
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# One corner a session, on extracted wires and the built tree. The SDC
# loses its driving cells, which the model would otherwise count into
# every arc from an input, and the OCV derate, which the top applies to
# the model's arcs itself. The scan enable is left free, so that the
# model keeps the scan paths for the top's shift mode.
proc write_corner_view {corner} {
  global build_dir level corner_names platform_dir
  read_corners [list $corner]
  set name [dict get $corner_names $corner]
  set view_sdc $build_dir/views_$name.sdc
  set source [open $::env(SDC_FILE)]
  set target [open $view_sdc w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  set ::clock_tree_built 1
  read_constraints $view_sdc
  set_propagated_clock [all_clocks]
  free_scan_enable
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  write_timing_model -corner $corner -library_name ${level}_$name -cell_name $level \
    $build_dir/${level}_$name.lib
  write_clock_offset $corner $build_dir/${level}_$name.clock
}

# The view gives the shortest and longest clock path inside the partition,
# and the top balances on their middle. The registers' mean lies below it,
# since most leaves come early in the tree, so the mean's offset from the
# middle is written beside the view at the same corner.
proc write_clock_offset {corner file} {
  set times [lmap pin [all_registers -clock clk -clock_pins -edge_triggered] {arrival_at $pin $corner}]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set channel [open $file w]
  puts $channel [format "registers %d min %.2f mean %.2f max %.2f" [llength $times] $low $mean $high]
  puts $channel [format "mean_offset_ps %.2f" [expr {$mean - ($low + $high) / 2.0}]]
  close $channel
}

if {$view eq "abstract"} {
  write_abstract
} else {
  write_corner_view $view
}
