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
