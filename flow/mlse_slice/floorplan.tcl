# ============================================================================
#  floorplan.tcl  mlse_slice partitions and pins
# ============================================================================

# Partitions as hard macros: the window former on the west edge, the groups
# stacked north to south on the south edge
place_macro -macro_name u_window -location $window_origin -orientation R0 -exact
foreach {group origin} $group_origins {
  place_macro -macro_name $group -location $origin -orientation R0 -exact
}
foreach partition [concat [macros_of mlse_window] [macros_of mlse_group]] {
  $partition setPlacementStatus FIRM
}

# Sample inputs take the metal of the window's own west pins, which lie on
# the die's edge, so their nets need no top-level wire. No repair may put a
# cell on them, since it could only be reached over the window, so their
# hold margin is the window's own.
set block [ord::get_db_block]
set units [$block getDefUnits]
set window [$block findInst u_window]
foreach port [concat in_valid [bus_bits in_data 192]] {
  set box [[$window findITerm $port] getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  set size   [list [expr {double([$box dx]) / $units}] [expr {double([$box dy]) / $units}]]
  place_pin -pin_name $port -layer M4 -location $centre -pin_size $size
  set_dont_touch [get_nets $port]
}

# Pins
place_edge_pins east  M4 $east_first $east_pitch $east_pins
place_edge_pins north M5 $axi_first $axi_pitch $axi_pins
place_edge_pins south M5 $south_west_first $south_west_pitch $south_west_pins
place_edge_pins south M5 $south_east_first $south_east_pitch $south_east_pins

# Partition supplies: the top's M7 straps land on their M6 straps. Cuts of
# 0.08 um pitch keep the deck's V6 spacing.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
