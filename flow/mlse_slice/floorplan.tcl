# ============================================================================
#  floorplan.tcl  mlse_slice partitions and pins
# ============================================================================

# Partitions as hard macros: the window former beside the west strip, the
# groups stacked north to south on the south edge
place_macro -macro_name u_window -location $window_origin -orientation R0 -exact
foreach {group origin} $group_origins {
  place_macro -macro_name $group -location $origin -orientation R0 -exact
}
foreach partition [concat [macros_of mlse_window] [macros_of mlse_group]] {
  $partition setPlacementStatus FIRM
}

# No row on the south edge: its rails and the supply vias on them would
# reach 23 nm past the die, into the block that abuts the slice there
set block [ord::get_db_block]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == 0} {
    odb::dbRow_destroy $row
  }
}

# Keep-outs of the partitions, which the row cutting and the supply grid
# take as each instance's own: the window former keeps only the strip's
# gap on its west side
set units [$block getDefUnits]
set halo  [expr {round($macro_halo * $units)}]
foreach partition [concat [macros_of mlse_window] [macros_of mlse_group]] {
  set west $halo
  if {[[$partition getMaster] getName] eq "mlse_window"} {
    set west [expr {round($strip_gap * $units)}]
  }
  odb::dbBox_create $partition $west $halo $halo $halo
}

# Pins
place_edge_pins west  M4 $sample_first $sample_pitch $sample_pins
place_edge_pins east  M4 $east_first $east_pitch $east_pins
place_edge_pins north M5 $axi_first $axi_pitch $axi_pins
place_edge_pins south M5 $south_west_first $south_west_pitch $south_west_pins
place_edge_pins south M5 $south_east_first $south_east_pitch $south_east_pins

# Partition supplies: the top's M7 straps land on their M6 straps. Cuts of
# 0.08 um pitch keep the deck's V6 spacing.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
