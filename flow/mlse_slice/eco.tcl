# ============================================================================
#  eco.tcl  mlse_slice edits and repairs after placement
# ============================================================================

# Straps: each group's cfg_group pin gets a tie cell of its own beside the
# group, so that no constant net runs between partitions
set block [ord::get_db_block]
set units [$block getDefUnits]
foreach {group origin} $group_origins {
  set index [string range $group end end]
  set partition [$block findInst $group]
  for {set bit 0} {$bit < 2} {incr bit} {
    set pin [$partition findITerm "cfg_group\[$bit\]"]
    set master [expr {($index >> $bit) & 1 ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set output [expr {($index >> $bit) & 1 ? "H" : "L"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${group}_strap_$bit"]
    set net [odb::dbNet_create $block "${group}_cfg_group_$bit"]
    $pin disconnect
    $pin connect $net
    [$tie findITerm $output] connect $net
    lassign [$pin getAvgXY] found x y
    $tie setLocation $x [expr {$y + int(1.0 * $units)}]
    $tie setPlacementStatus PLACED
  }
}
global_connect
detailed_placement

# Setup repair at SS on the placed netlist, cells moved back to legal sites
repair_timing -setup -skip_pin_swap
detailed_placement
