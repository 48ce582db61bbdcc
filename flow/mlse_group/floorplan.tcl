# ============================================================================
#  floorplan.tcl  mlse_group macros and pins
# ============================================================================

# Survivor banks face each other across the traceback logic
lassign [macros_of fakeregfile_128x64] survivor_west survivor_east
place_macro -macro_name [$survivor_west getName] -location [list [lindex $survivor_x 0] $survivor_y] -orientation MY
place_macro -macro_name [$survivor_east getName] -location [list [lindex $survivor_x 1] $survivor_y] -orientation R0

# Reorder buffer faces the decision channel logic at the east edge
set reorder [lindex [macros_of fakeregfile_64x64] 0]
place_macro -macro_name [$reorder getName] -location [list $reorder_x $reorder_y] -orientation MY

foreach macro [concat $survivor_west $survivor_east $reorder] {
  $macro setPlacementStatus FIRM
}

# Pins
place_edge_pins west  M4 $group_pin_first $pin_pitch $west_pins
place_edge_pins east  M4 $group_pin_first $pin_pitch $east_pins
place_edge_pins north M5 $north_first $north_pitch $north_pins
