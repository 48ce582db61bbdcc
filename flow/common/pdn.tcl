# ============================================================================
#  pdn.tcl  Standard cell power grid, M1 rails to the level's top strap
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top's M7 straps. Cuts at a pitch of 0.08 um keep the V6 spacing rule,
# which the default via arrays break.
if {$grid_pin_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $grid_m7_pitch -offset $grid_m7_offset
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
}

# SRAM supply stripes run on M4 under the M5 straps
if {[llength [concat {*}[lmap master $sram_masters {macros_of $master}]]] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Supply shapes that reach past the die are cut back to its edge. The
# grid extends each strap by half a rail beyond the core, and where the
# core meets the die (the top) that put the M7 straps and their pins 9 nm
# outside the outline. A via there is left for the floorplan to avoid.
proc clip_grid_to_die {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set low_x  [$die xMin]
  set low_y  [$die yMin]
  set high_x [$die xMax]
  set high_y [$die yMax]
  set clipped 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend boxes $swire $box
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes $bpin $box
        }
      }
    }
    foreach {owner box} $boxes {
      if {[$box xMin] >= $low_x && [$box yMin] >= $low_y && [$box xMax] <= $high_x && [$box yMax] <= $high_y} {
        continue
      }
      if {[$box isVia]} {
        error "supply via of $name past the die at [$box xMin] [$box yMin]"
      }
      set corners [list [expr {max([$box xMin], $low_x)}] [expr {max([$box yMin], $low_y)}] \
        [expr {min([$box xMax], $high_x)}] [expr {min([$box yMax], $high_y)}]]
      if {[string match *dbSWire* $owner]} {
        odb::dbSBox_create $owner [$box getTechLayer] {*}$corners [$box getWireShapeType]
        odb::dbSBox_destroy $box
      } else {
        odb::dbBox_create $owner [$box getTechLayer] {*}$corners
        odb::dbBox_destroy $box
      }
      incr clipped
    }
  }
  puts "clip_grid_to_die: $clipped supply shapes cut back to the die"
}
