# ============================================================================
#  route.tcl  Detailed route, repair on extracted wires, antenna check
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

load_stage groute
source $flow_dir/$level/clock.tcl
run_hook settings

# M5 keep-out behind macro pins. The kit's register files leave M4 free of
# obstruction for 0.1 um in from their pin edge, while their 96 nm supply
# rails begin as little as 24 nm behind the pins. An access via on the
# first M5 track inside the pins puts its M4 enclosure and area patch
# beside such a rail, which wants 72 nm, and the router takes that track
# where the one outside the pins is crowded. The keep-out is one wire
# wide, so that the track outside stays usable, and holds off signal wires
# only, since M5 supply straps may cross it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    set west {}
    set east {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          if {[$box xMax] < [$obstruction xMin]} {
            lappend west [$box xMax]
          } elseif {[$box xMin] > [$obstruction xMax]} {
            lappend east [$box xMin]
          }
        }
      }
    }
    if {[llength $west] + [llength $east] == 0} {
      continue
    }
    set above [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    set width [$above getWidth]
    set tracks {}
    if {[llength $west] > 0} {
      set edge [tcl::mathfunc::max {*}$west]
      lappend tracks $edge [expr {$edge + $width}]
    }
    if {[llength $east] > 0} {
      set edge [tcl::mathfunc::min {*}$east]
      lappend tracks [expr {$edge - $width}] $edge
    }
    foreach {low high} $tracks {
      set keepout [odb::Rect $low [$obstruction yMin] $high [$obstruction yMax]]
      [$inst getTransform] apply $keepout
      set blockage [odb::dbObstruction_create $block $above \
        [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
      $blockage setExceptPGNetsObstruction
    }
  }
}

# On the guides of the global route, which the database keeps
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# Timing of the detailed route
set rules $platform_dir/rcx_patterns.rules
settle_timing extract_parasitics -ext_model_file $rules -for_timing
report_stage_timing routed_before_repair
write_metrics routed_before_repair

# A level's own step on the extracted wires
set level_step $flow_dir/$level/route_step.tcl
if {[file exists $level_step]} {
  source $level_step
}

# Repair on extracted wires, where the router has a step for it
tighten_port_holds
run_hook routed_repair $setup_margin $hold_margin $rules setup
with_hold_cells run_hook routed_repair $setup_margin $hold_margin $rules hold

# Checks. Nets that the router left in violation lose their wires and are
# routed again ahead of all others, with other random choices, up to
# three times.
set drc_report $build_dir/reports/routed_drc.rpt
drt::check_drc -output_file $drc_report
set drc_count [violation_count $drc_report]
for {set again 1} {$drc_count > 0 && $again <= 3} {incr again} {
  set stuck [violation_nets $drc_report]
  foreach name $stuck {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -first_nets $stuck -or_seed $again -output_drc $build_dir/reports/route_again_drc.rpt
  drt::check_drc -output_file $drc_report
  set drc_count [violation_count $drc_report]
  puts "route: again $again, [llength $stuck] nets, $drc_count violations left"
}
set antennas [check_antennas -report_file $build_dir/reports/routed_antenna.rpt]

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_stage routed

settle_timing extract_parasitics -ext_model_file $rules -for_timing
report_stage_timing routed
write_metrics routed [list drc $drc_count antennas $antennas]
