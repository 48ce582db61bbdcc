# ============================================================================
#  spares.tcl  Spare cells for metal-only changes
# ============================================================================

# Each region gets the gates below and one scan flop, all inputs on a tie
# cell of its own, outputs open. The flop's clock is on the level's clock
# root, so the tree reaches it and a metal-only change needs no new clock
# wire; its data, scan input and scan enable are tied low.
set spare_gates {
  INVx2_ASAP7_75t_R   INVx2_ASAP7_75t_R   BUFx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R  AND2x2_ASAP7_75t_R  OR2x2_ASAP7_75t_R
  NAND3x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie  TIELOx1_ASAP7_75t_R

proc place_spares {regions clock_port} {
  global spare_gates spare_flop spare_tie
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock_port] getNet]

  set region 0
  foreach point $regions {
    lassign $point x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]

    # Tie cell and its net
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${region}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block spare_${region}_low]
    [$tie findITerm L] connect $low

    # Gates and flop in a short row beside it
    set index 0
    foreach master [concat $spare_gates $spare_flop] {
      set cell [odb::dbInst_create $block [$db findMaster $master] spare_${region}_$index]
      $cell setLocation [expr {$x + ($index + 1) * 540}] $y
      $cell setPlacementStatus PLACED
      foreach iterm [$cell getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      incr index
    }
    incr region
  }

  # Repair must neither size nor remove the gates, nor buffer the ties.
  # The flops stay free, since the tree builder stops on a fixed sink.
  set_dont_touch [get_cells -quiet spare_*_tie]
  foreach cell [get_cells -quiet spare_*] {
    if {![string match $spare_flop [get_property $cell ref_name]]} {
      set_dont_touch $cell
    }
  }
  set_dont_touch [get_nets spare_*_low]
  puts "spares: [llength $regions] regions, [expr {[llength $regions] * ([llength $spare_gates] + 1)}] cells"
}
