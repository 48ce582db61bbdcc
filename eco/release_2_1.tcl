# ============================================================================
#  release_2_1.tcl  Gray mapping and AXI hold trim of the top
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl
source $::env(CONES)

set start_db $::env(START_DB)
set rules    $platform_dir/rcx_patterns.rules
file mkdir $build_dir/reports

read_db $start_db
read_corners {ss ff} $block_views
tree_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/clock.tcl
run_hook settings

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDefUnits]

# The netlist of the start database, written as the hand-off writes it, so
# that make can compare its checksum with the hand-off's
write_verilog -remove_cells $filler_cells $build_dir/start.v

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# The database keeps bus brackets in instance names escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {point} {
  global units
  return [format "(%.2f, %.2f)" [expr {[lindex $point 0] / double($units)}] [expr {[lindex $point 1] / double($units)}]]
}

proc new_inst {master name} {
  global block db
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  lappend ::new_nets $net
  return $net
}

# Nets that gain or lose a pin are routed again
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set new_cells {}
set new_nets  {}
set touched   {}
set targets   [dict create]

# The value that an output port shows is its register's QN inverted as
# many times as the buffers and inverters behind it say: 1 when the D net
# carries the value itself, 0 when it carries its complement. QN starts as
# the complement of D.
proc port_polarity {flop} {
  set front [list [list [pin_net $flop QN] 0]]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach item $front {
      lassign $item net same
      if {[llength [$net getBTerms]] > 0} {
        return $same
      }
      foreach iterm [loads_of $net] {
        set master [master_of [$iterm getInst]]
        if {[regexp {^(INV|BUF)x} $master]} {
          lappend next [list [pin_net [$iterm getInst] Y] [expr {[string match INV* $master] ? !$same : $same}]]
        }
      }
    }
    set front $next
  }
  error "eco: no port behind [$flop getName]"
}

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

proc slack_at {pins check corner} {
  set paths [find_timing_paths -to $pins -path_delay $check -corner $corner]
  if {[llength $paths] == 0} {
    return "untimed"
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

proc slack_from_to {from to check corner} {
  set paths [find_timing_paths -from $from -to $to -path_delay $check -corner $corner]
  if {[llength $paths] == 0} {
    return "untimed"
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

# Ends of the change: the low and high out_data registers of every lane,
# the read data bits and the AXI crossing into d_mapped
set lanes   4
set symbols 6
proc out_flop {bit} {
  return [find_inst "u_merge.out_data\[$bit\]\$_DFF_P_"]
}

proc timing_table {} {
  global lanes symbols
  set table {}
  set low  {}
  set high {}
  for {set bit 0} {$bit < 2 * $lanes * $symbols} {incr bit} {
    set pin [get_pins "u_merge.out_data\[$bit\]\$_DFF_P_/D"]
    lappend [expr {$bit % 2 ? "high" : "low"}] $pin
  }
  lappend table "out_data low bits" [slack_at $low max ss] [slack_at $low min ff]
  lappend table "out_data high bits" [slack_at $high max ss] [slack_at $high min ff]
  foreach bit {0 1 2 9} {
    set pin [get_pins "u_regs.local_rdata_q\[$bit\]\$_DFFE_PP_/D"]
    lappend table "local_rdata_q\[$bit\]" [slack_at $pin max ss] [slack_at $pin min ff]
  }
  set crossing_from [get_pins -quiet {u_axi.addr_q*/CLK}]
  set crossing_to   [get_pins {u_regs.d_mapped$_DFFE_PP_/D}]
  lappend table "u_axi.addr_q to u_regs.d_mapped" [slack_from_to $crossing_from $crossing_to max ss] \
    [slack_from_to $crossing_from $crossing_to min ff]
  return $table
}

settle_timing extract_parasitics -ext_model_file $rules -for_timing
set before [timing_table]

# Free sites of the east strip: fillers inside the box of the merge's cells
proc merge_box {} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_merge.* [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    if {$box eq {}} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
        [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
  }
  return $box
}

proc filler_area {box} {
  global units filler_cells
  lassign $box x0 y0 x1 y1
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[master_of $inst] ni $filler_cells} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
      set area [expr {$area + [$cell getDX] * double([$cell getDY]) / $units / $units}]
      incr count
    }
  }
  return [list $count $area]
}

set strip [merge_box]
lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
set strip_area [expr {($strip_x1 - $strip_x0) * double($strip_y1 - $strip_y0) / $units / $units}]
lassign [filler_area $strip] strip_fillers strip_free
puts [format "eco: merge strip %s to %s, %.0f um2, %d fillers, %.1f um2 free" \
  [um [list $strip_x0 $strip_y0]] [um [list $strip_x1 $strip_y1]] $strip_area $strip_fillers $strip_free]

# ----------------------------------------------------------------------------
# Surplus hold buffers of the AXI crossing
# ----------------------------------------------------------------------------

# The AXI crossing's capture registers sit on a deep clk branch. The hold
# repair after the clock tree timed that branch on estimated M5 wires,
# about 40 ps later than it came out routed, and with the pair's 28 ps of
# hold uncertainty it put eight buffers in front of u_regs.d_mapped. They
# are removed from the D end, one at a time on fresh extraction, until
# setup reaches its target, while FF hold keeps its margin after the next
# removal, taken to cost as much as the last one. A joined net has no wire
# until it is routed again, so the extraction reads its hold short, which
# is on the safe side.
set trim_end          {u_regs.d_mapped$_DFFE_PP_}
set trim_setup_target 50.0
set trim_hold_margin  30.0

proc hold_chain {flop} {
  set chain {}
  set net [pin_net $flop D]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]] || ![string match BUF* [master_of $inst]]
        || [llength [loads_of $net]] != 1} {
      break
    }
    lappend chain $inst
    set net [pin_net $inst A]
  }
  return $chain
}

proc remove_buffer {inst} {
  set input  [pin_net $inst A]
  set output [pin_net $inst Y]
  set loads  [loads_of $output]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  set index [lsearch -exact $::touched $output]
  if {$index >= 0} {
    set ::touched [lreplace $::touched $index $index]
  }
  odb::dbNet_destroy $output
  set wire [$input getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  touch $input
}

# Start of the edit: new and changed nets get new guides
global_route -start_incremental

set trim_pin [get_pins $trim_end/D]
set trimmed  {}
set cost     15.0
set setup    [slack_at $trim_pin max ss]
set hold     [slack_at $trim_pin min ff]
puts "eco: $trim_end setup $setup ps at SS, hold $hold ps at FF, [llength [hold_chain [find_inst $trim_end]]] hold buffers at D"
foreach buffer [hold_chain [find_inst $trim_end]] {
  if {$setup >= $trim_setup_target || $hold - $cost < $trim_hold_margin} {
    break
  }
  lappend trimmed [list [$buffer getName] [master_of $buffer]]
  remove_buffer $buffer
  extract_parasitics -ext_model_file $rules -for_timing
  set last_hold $hold
  set setup [slack_at $trim_pin max ss]
  set hold  [slack_at $trim_pin min ff]
  set cost  [expr {max($cost, $last_hold - $hold)}]
  puts "eco: removed [lindex $trimmed end 0], setup $setup ps at SS, hold $hold ps at FF"
}

# ----------------------------------------------------------------------------
# Registers of the patched netlist
# ----------------------------------------------------------------------------

# Nets of the patched netlist as nets of the layout. A boundary net is the
# same register's output, a port or a constant; every other net of a cone
# is new.
set net_of [dict create]

# New registers: scan flops of the same cell family as the layout's, on
# the clock, scan enable and chain of a register that shares their clock
set new_flops {}
foreach end $cone_ends {
  lassign $end name cell data clock sibling_name
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> drive vt]} {
    error "eco: no scan cell for $name ($cell)"
  }
  set sibling [find_inst $sibling_name]
  set flop [new_inst SDFHx${drive}_ASAP7_75t_$vt [db_name $name]]
  [$flop findITerm CLK] connect [pin_net $sibling CLK]
  [$flop findITerm SE] connect [pin_net $sibling SE]
  set output [new_net "eco_[string map {. _ $ _ [ _ ] _} $name]"]
  [$flop findITerm QN] connect $output

  # Chain: ahead of the sibling, behind whatever fed the sibling's scan input
  set sibling_in [pin_net $sibling SI]
  [$flop findITerm SI] connect $sibling_in
  touch $sibling_in
  reconnect $sibling SI $output
  touch [pin_net $sibling CLK]
  touch [pin_net $sibling SE]
  lappend new_flops $flop
  dict set targets $flop [centre_of $sibling]
  puts "eco: new register $name ([master_of $flop]) on clock [[pin_net $sibling CLK] getName],\
    chain [$sibling_in getName] -> $name -> [$sibling getName]"
}

foreach item $cone_boundary {
  lassign $item net kind driver pin
  switch -- $kind {
    flop {
      dict set net_of $net [pin_net [find_inst $driver] $pin]
    }
    port {
      set bterm [$block findBTerm $driver]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port net $driver"
      }
      dict set net_of $net [$bterm getNet]
    }
    const0 -
    const1 {
      set tie [new_inst [expr {$kind eq "const0" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}] eco_tie_$net]
      set tie_net [new_net eco_tie_net_$net]
      [$tie findITerm [expr {$kind eq "const0" ? "L" : "H"}]] connect $tie_net
      dict set net_of $net $tie_net
    }
    default {
      error "eco: cone boundary $net driven by $kind $driver, which the change does not connect"
    }
  }
}

# ----------------------------------------------------------------------------
# Copied cones
# ----------------------------------------------------------------------------

foreach item $cone_cells {
  lassign $item name cell pins
  foreach {pin net} $pins {
    if {$net ne "" && ![dict exists $net_of $net]} {
      dict set net_of $net [new_net "eco_net$net"]
    }
  }
}
foreach item $cone_cells {
  lassign $item name cell pins
  set inst [new_inst $cell "eco$name"]
  foreach {pin net} $pins {
    if {$net ne ""} {
      [$inst findITerm $pin] connect [dict get $net_of $net]
      touch [dict get $net_of $net]
    }
  }
}

# Each changed register takes its D from the copied cone
set replaced_nets {}
foreach end $cone_ends {
  lassign $end name cell data clock sibling_name
  set flop [find_inst $name]
  set old [[$flop findITerm D] getNet]
  if {$old ne "NULL"} {
    lappend replaced_nets $old
  }
  reconnect $flop D [dict get $net_of $data]
}

# ----------------------------------------------------------------------------
# Gray mapping at the low out_data registers
# ----------------------------------------------------------------------------

# Low bit D becomes D XOR (GRAY AND high bit's value). In reset both D
# nets carry the reset value and the high bit's value is 0, so the low
# register still resets. The mapping gates sit on the D nets, because a
# copied cone would bring the whole merge with it.
set mapping_cells {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set gray_flop [find_inst "u_regs.g_lane\[$lane\].gray_q\$_DFFE_PP_"]
  set gray_low  [pin_net $gray_flop QN]
  touch $gray_low

  # A driver beside the GRAY register and a repeater where the register
  # strip meets the merge strip carry the value, or its complement, across
  # the 200 um to the mapping gates
  set drivers [dict create]
  lassign [centre_of [out_flop [expr {2 * $symbols * $lane}]]] corner_x
  lassign [dict get $targets $gray_flop] gray_x gray_y
  for {set symbol 0} {$symbol < $symbols} {incr symbol} {
    set bit      [expr {2 * ($symbols * $lane + $symbol)}]
    set low      [out_flop $bit]
    set high     [out_flop [expr {$bit + 1}]]
    set low_net  [pin_net $low D]
    set high_net [pin_net $high D]
    set true     [port_polarity $high]
    if {![dict exists $drivers $true]} {
      set master [expr {$true ? "INVx4_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
      set driver [new_inst $master eco_gray_drive_${lane}_$true]
      set trunk  [new_net eco_gray_trunk_${lane}_$true]
      [$driver findITerm A] connect $gray_low
      [$driver findITerm Y] connect $trunk
      dict set targets $driver [list $gray_x $gray_y]
      set repeater [new_inst BUFx4_ASAP7_75t_R eco_gray_repeat_${lane}_$true]
      set drive_net [new_net eco_gray_${lane}_$true]
      [$repeater findITerm A] connect $trunk
      [$repeater findITerm Y] connect $drive_net
      dict set targets $repeater [list $corner_x $gray_y]
      dict set drivers $true $drive_net
      lappend mapping_cells $driver $repeater
    }

    # GRAY AND the high bit's value: AND2 of the true GRAY and a D net that
    # carries the value, NOR2 of the complement and a D net that carries
    # the complement
    set term [new_net eco_gray_term_$bit]
    if {$true} {
      set gate [new_inst AND2x2_ASAP7_75t_R eco_gray_and_$bit]
    } else {
      set gate [new_inst NOR2x1_ASAP7_75t_R eco_gray_nor_$bit]
    }
    [$gate findITerm A] connect [dict get $drivers $true]
    [$gate findITerm B] connect $high_net
    [$gate findITerm Y] connect $term
    touch $high_net
    set mapped [new_net eco_gray_d_$bit]
    set xor [new_inst XOR2x1_ASAP7_75t_R eco_gray_xor_$bit]
    [$xor findITerm A] connect $low_net
    [$xor findITerm B] connect $term
    [$xor findITerm Y] connect $mapped
    reconnect $low D $mapped
    lassign [centre_of $low] x_low y_low
    lassign [centre_of $high] x_high y_high
    dict set targets $gate [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
    dict set targets $xor [list $x_low $y_low]
    lappend mapping_cells $gate $xor
  }
}
puts "eco: [llength $mapping_cells] mapping cells on [expr {2 * $lanes * $symbols}] out_data registers"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# The old cones of the changed registers lose their loads. Gates whose
# outputs then drive nothing are removed, back to the registers.
set removed {}
set front $replaced_nets
while {[llength $front] > 0} {
  set front [lassign $front net]
  if {[llength [$net getITerms]] == 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[llength [loads_of $net]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] findMTerm SI] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet]]] > 0} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [master_of $inst]]
  odb::dbInst_destroy $inst
  set index [lsearch -exact $touched $net]
  if {$index >= 0} {
    set touched [lreplace $touched $index $index]
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    touch $input
    lappend front $input
  }
}
puts "eco: [llength $removed] dead gates removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# The new registers start beside a register of their clock, the mapping
# gates beside their out_data registers and the lane drivers beside the
# GRAY registers. Each other new cell starts at the mean of the cells it
# connects to, over nets of a few pins. Then the detailed placer moves it to a legal site with
# every other cell locked. The fillers make way, and are placed again after
# routing.
proc neighbours_of {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
        lappend points [centre_of $cell]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set unplaced $new_cells
for {set pass 0} {$pass < 6 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    if {[dict exists $targets $inst]} {
      lassign [dict get $targets $inst] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      continue
    }
    set points [neighbours_of $inst]
    if {[llength $points] == 0} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    lappend held [list $inst $status]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $held {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement
global_connect

foreach inst $new_cells {
  puts "eco: placed [$inst getName] [master_of $inst] at [um [centre_of $inst]]"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The changed nets lose their wires and are routed on new guides. Where the
# router finds a pin without access, the wires of the nets on the cells
# beside the new ones are taken up too and routed again, clock nets
# excepted.
global_route -end_incremental

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires $touched
set neighbour_nets {}
if {[catch {detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1} message]} {
  puts "eco: detailed route stopped ($message), routing the nets beside the new cells again"
  set margin [expr {2 * $units}]
  foreach new $new_cells {
    set box [$new getBBox]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin ||
          [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} &&
            [lsearch -exact $touched $net] < 0 && [lsearch -exact $neighbour_nets $net] < 0} {
          lappend neighbour_nets $net
        }
      }
    }
  }
  destroy_wires [concat $touched $neighbour_nets]
  detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1
}

# Antennas of the long new nets, repaired and routed again
set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
for {set round 0} {$round < 3 && $antennas > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
}

# ----------------------------------------------------------------------------
# Fillers, checks and outputs
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

set drc_report $build_dir/reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set drc_count [violation_count $drc_report]
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]

write_stage final

settle_timing extract_parasitics -ext_model_file $rules -for_timing
set after [timing_table]
report_stage_timing final
set rerouted [expr {[llength $touched] + [llength $neighbour_nets]}]
write_metrics final [list drc $drc_count antennas $antennas cells_added [llength $new_cells] \
  cells_removed [expr {[llength $removed] + [llength $trimmed]}] nets_rerouted $rerouted]

# Cells, nets and slack before and after, for the run record
set channel [open $build_dir/reports/eco_summary.txt w]
puts $channel [format "# merge strip: %.0f um2, %d fillers, %.1f um2 free before the change" \
  $strip_area $strip_fillers $strip_free]
puts $channel "\n# new cells: name, cell, centre (um)"
foreach inst $new_cells {
  puts $channel [format "%-48s %-24s %s" [$inst getName] [master_of $inst] [um [centre_of $inst]]]
}
puts $channel "\n# removed dead gates: name, cell"
foreach item $removed {
  puts $channel [format "%-48s %s" {*}$item]
}
puts $channel "\n# removed hold buffers: name, cell"
foreach item $trimmed {
  puts $channel [format "%-48s %s" {*}$item]
}
puts $channel "\n# nets routed again: [llength $touched] changed, [llength $neighbour_nets] beside new cells"
foreach net [concat $touched $neighbour_nets] {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [format %.1f [expr {[$wire getLength] / double($units)}]]
  }
  puts $channel [format "%-48s %8s" [$net getName] $length]
}
puts $channel "\n# worst slack (ps): item, setup SS before, after, hold FF before, after"
foreach {item setup_before hold_before} $before {item_after setup_after hold_after} $after {
  puts $channel [format "%-44s %8s %8s %8s %8s" $item $setup_before $setup_after $hold_before $hold_after]
}
close $channel
# Exceptions of the frozen layout for the sign-off configuration, which
# differ between the outlines in the names of the removed repair cells
proc toml_names {names} {
  return "\[\n  [join [lmap name $names {format {"%s"} [string map {\\ {}} $name]}] ",\n  "]\n\]"
}
set channel [open $build_dir/frozen.toml w]
puts $channel "# Generated by eco/release_2_1.tcl on revision $outline_revision: the new"
puts $channel "# registers on their lanes' clocks and the removed gates and hold buffers"
puts $channel "\[frozen\]"
puts $channel "except = [toml_names [concat [lmap flop $new_flops {$flop getName}] \
  [lmap item $removed {lindex $item 0}] [lmap item $trimmed {lindex $item 0}]]]"
close $channel

puts "eco: [llength $new_cells] cells added, [llength $removed] gates and [llength $trimmed] hold buffers removed,\
  $rerouted nets routed again, DRC $drc_count, antennas $antennas"
