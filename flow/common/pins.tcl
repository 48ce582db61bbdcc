# ============================================================================
#  pins.tcl  Pin rows on the die edges, on track
# ============================================================================

# Track offset and pitch across each pin layer, as the kit's track file sets them
set pin_tracks {
  M4 {0.012 0.048}
  M5 {0.012 0.048}
  M6 {0.016 0.064}
  M7 {0.016 0.064}
}

proc snap_to_track {layer value} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  set steps [expr {round(($value - $offset) / $pitch)}]
  return [format %.3f [expr {$offset + $steps * $pitch}]]
}

# Places pins along one edge from first, pitch apart, in list order
proc place_edge_pins {edge layer first pitch pins} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set units [$block getDefUnits]
  set x_min [expr {double([$die xMin]) / $units}]
  set y_min [expr {double([$die yMin]) / $units}]
  set x_max [expr {double([$die xMax]) / $units}]
  set y_max [expr {double([$die yMax]) / $units}]
  set along $first
  foreach pin $pins {
    set position [snap_to_track $layer $along]
    switch -- $edge {
      west  { set location [list $x_min $position] }
      east  { set location [list $x_max $position] }
      south { set location [list $position $y_min] }
      north { set location [list $position $y_max] }
      default { error "pins: no edge $edge" }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
  return $along
}

# Bus bits in index order, from least to most significant
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
