# ============================================================================
#  floorplan.tcl  mlse_window macros and pins
# ============================================================================

# Lane banks in name order: lane by lane, bank 0 then bank 1
set banks [macros_of fakeregfile_128x64]
foreach {west east} $banks y $bank_y {
  place_macro -macro_name [$west getName] -location [list [lindex $bank_x 0] $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [lindex $bank_x 1] $y] -orientation R0
}

# Table RAM of the LMS estimator
set table_ram [lindex [macros_of fakeram7_256x32] 0]
place_macro -macro_name [$table_ram getName] -location $table_ram_location -orientation MY

foreach macro [concat $banks $table_ram] {
  $macro setPlacementStatus FIRM
}

# Samples in
place_edge_pins west M4 $sample_first $sample_pitch $sample_pins

# Sample channels, one per group, level with the group's own pins
foreach {group origin} $group_origins {
  set index [string range $group end end]
  set channel [concat "smp_start\[$index\]" [lrange [bus_bits smp_data 256] [expr {64 * $index}] [expr {64 * $index + 63}]]]
  place_edge_pins east M4 [expr {[lindex $origin 1] + $group_pin_first}] $pin_pitch $channel
}

# Table channel, level with the table pins of u_group1
set table_first [expr {[lindex [dict get $group_origins u_group1] 1] + $group_pin_first + 65 * $pin_pitch}]
place_edge_pins east M4 $table_first $pin_pitch $table_pins

# Clock, reset and scan
place_edge_pins east M4 $control_first $control_pitch $control_pins

# Configuration and status
place_edge_pins north M5 $north_first $north_pitch $north_pins
