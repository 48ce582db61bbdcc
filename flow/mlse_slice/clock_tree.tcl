# ============================================================================
#  clock_tree.tcl  mlse_slice clock trunk, branches and repair
# ============================================================================

source [file join [file dirname [file dirname [info script]]] common kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock_balance.tcl

load_stage placed
source $flow_dir/$level/clock.tcl
run_hook settings

set block  [ord::get_db_block]
set units  [$block getDefUnits]
set buffer [[ord::get_db] findMaster $cts_buffer]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Each group's branch leaves the trunk in the east channel beside the
# group's clock pin and clocks the east strip's registers that face that
# group. The north strip's registers (register file, statistics, AXI
# side) exchange most of their data with the window former, so their
# branch leaves the trunk beside its clock pin and climbs the west channel.
set groups  [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} [macros_of mlse_group]]
set window  [lindex [macros_of mlse_window] 0]
set column_top 0.0
set east_edge  0.0
foreach group $groups {
  set box [$group getBBox]
  set column_top [expr {max($column_top, [microns [$box yMax]])}]
  set east_edge  [expr {max($east_edge, [microns [$box xMax]])}]
}

proc branch_of {x y} {
  global groups column_top east_edge group_gap
  if {$y > $column_top + $group_gap / 2 || $x < $east_edge} {
    return north
  }
  foreach group $groups {
    set box [$group getBBox]
    if {$y >= [microns [$box yMin]] - $group_gap / 2 && $y <= [microns [$box yMax]] + $group_gap / 2} {
      return [$group getName]
    }
  }
  return north
}

# Registers that capture a partition's outputs, through logic but no
# register, as instance names
proc registers_fed_by {partition} {
  set found {}
  set front {}
  foreach term [$partition getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend front [$term getNet]
    }
  }
  set seen [dict create]
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$term isOutputSignal] || [$master isBlock]} {
        continue
      }
      if {[$master findMTerm CLK] ne "NULL"} {
        lappend found [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return $found
}

# A register that captures a group's outputs is on that group's branch
# wherever it is placed, the rest by place
set captured [dict create]
foreach group $groups {
  foreach name [registers_fed_by $group] {
    dict set captured $name [$group getName]
  }
}

set branch_places [dict create]
foreach group $groups {
  lassign [pin_place [$group findITerm clk]] x y
  dict set branch_places [$group getName] [list [expr {$east_edge + $macro_halo + 1.0}] $y]
}
lassign [pin_place [$window findITerm clk]] x y
dict set branch_places north [list [expr {$x + $strip_gap + 1.0}] $y]

# Sinks of the top on clk: registers and clock gates
set clock_net [[$block findBTerm clk] getNet]
set sinks [dict create]
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock] || [$term isOutputSignal]} {
    continue
  }
  if {[dict exists $captured [$inst getName]]} {
    dict lappend sinks [dict get $captured [$inst getName]] $term
    continue
  }
  lassign [pin_place $term] x y
  dict lappend sinks [branch_of $x $y] $term
}

# Clock buffer at a place, driving the given pins on a net of its own.
# The net takes the name and the cell the name with _buffer, since a
# netlist reader refuses a cell named like a wire.
proc clock_buffer {name place loads} {
  global block buffer units
  set inst [odb::dbInst_create $block $buffer ${name}_buffer]
  set net  [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach term $loads {
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $net
  }
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[lmap value $place {expr {round($value * $units)}}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A branch root at each tap, driving the branch's sinks
set branch_roots [dict create]
set branch_nets {}
dict for {branch place} $branch_places {
  if {![dict exists $sinks $branch]} {
    error "clock: no register of the top on branch $branch"
  }
  set root [clock_buffer clk_branch_$branch $place [dict get $sinks $branch]]
  dict set branch_roots $branch $root
  lappend branch_nets clk_branch_$branch
  puts [format "clock: branch %-8s %4d sinks, root at (%.1f, %.1f)" $branch [llength [dict get $sinks $branch]] {*}$place]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The clk pin is in the south of the west channel, beside the window
# former's clock pin. The west tap feeds the window former and the north
# branch. The east trunk crosses in the gap between u_group1 and u_group2
# to the middle of the east channel, from where a tap beside each group's
# pin feeds the group and its branch.
set west_x [expr {[microns [[$window getBBox] xMax]] + $strip_gap + 2.5}]
set tap_x  [expr {$east_edge + $macro_halo + 1.0}]
set middle [expr {([microns [[[lindex $groups 1] getBBox] yMin]] + [microns [[[lindex $groups 2] getBBox] yMax]]) / 2}]

set trunk_taps {}
foreach group $groups {
  set tap [clock_buffer clk_tap_[$group getName] [list $tap_x [lindex [dict get $branch_places [$group getName]] 1]] \
    [list [$group findITerm clk] [[dict get $branch_roots [$group getName]] findITerm A]]]
  lappend trunk_taps [$tap findITerm A]
}
set east [clock_buffer clk_trunk_east [list $tap_x $middle] $trunk_taps]
set crossing [clock_buffer clk_trunk_crossing [list $west_x $middle] [list [$east findITerm A]]]
set west [clock_buffer clk_tap_u_window [list $west_x [lindex [dict get $branch_places north] 1]] \
  [list [$window findITerm clk] [[dict get $branch_roots north] findITerm A]]]
set root [clock_buffer clk_trunk_root [list $west_x 2.0] [list [$crossing findITerm A] [$west findITerm A]]]
[$root findITerm A] connect $clock_net

# The trunk's long wires (up to 180 um, across u_group1 and u_group2 where
# no buffer can stand) go on M6 and M7 at twice the spacing. The router
# keeps them at the layer's own width, tapered end to end, whatever width
# the rule gives, so the rule's width is left at twice, where the
# estimate of the clock stage matched the extracted crossing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [concat [$clock_net getName] [lmap inst [$block getInsts] {
  expr {[string match clk_trunk_* [$inst getName]] || [string match clk_tap_* [$inst getName]] ?
    [[[$inst findITerm Y] getNet] getName] : [continue]}
}]]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]

# Clock gates on the branches, whose own nets need a tree too
set gated_nets {}
foreach name $branch_nets {
  foreach term [[$block findNet $name] getITerms] {
    set inst [$term getInst]
    if {![$term isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
set axi_net [[[$block findBTerm axi_clk] getNet] getName]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The trunk stays as placed. The builder makes the trees below the clock
# gates first, and then those below each branch root and of axi_clk, which
# take the gates' trees as the delay behind their pins. Built in one call,
# the registers behind a gate came about 140 ps after the others of the
# north branch.
foreach nets [list $gated_nets [concat $branch_nets $axi_net]] {
  clock_tree_synthesis -clk_nets $nets -buf_list $cts_buffer -root_buf $cts_buffer \
    -sink_clustering_buffer $cts_buffer -max_skew $cts_max_skew -max_slew $cts_max_slew -apply_ndr none
}

# The builder sizes the one buffer behind each clock gate from the whole
# library and takes BUFx12f or BUFx6f in SLVT, which cost 0.07 mW at 900
# MHz over the tree's own cell. They are set back to it before the balance.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match clkbuf* [$inst getName]] && [$master getName] ne $cts_buffer} {
    $inst swapMaster $buffer
  }
}
global_connect
detailed_placement
tree_constraints
estimate_parasitics -placement
map_branches

# ----------------------------------------------------------------------------
# axi_clk
# ----------------------------------------------------------------------------

# axi_clk shares no clock cell with clk in the slice. Its tree is brought
# to the mean of the north branch, whose registers it exchanges data
# with, by the same buffers strung along the north channel from its pin,
# each 8 um on, so that the delay is cells and wire as on the branches.
proc follow_north {} {
  global block delay_buffer column_top macro_halo
  set port [$block findBTerm axi_clk]
  lassign [pin_place [lindex [[$port getNet] getITerms] 0]] x y
  set box [$port getBBox]
  set x [microns [$box xMin]]
  set y [expr {$column_top + $macro_halo + 1.0}]
  set target [dict get [register_means ss] clk_branch_north]
  set stage_delay 0.0
  set stages 0
  set gap [expr {$target - [axi_mean ss]}]
  puts [format "clock: axi_clk %.1f ps before the north branch at SS" $gap]
  while {$gap > $stage_delay / 2 && $stages < 48} {
    set count 4
    if {$stage_delay > 0} {
      set count [expr {max(1, int(floor($gap / $stage_delay)))}]
    }
    for {set step 0} {$step < $count} {incr step} {
      incr stages
      insert_buffer -net [[$port getNet] getName] -buffer_cell $delay_buffer -location [list [expr {$x + 8.0 * $stages}] $y] \
        -buffer_name axi_clk_delay -net_name axi_clknet_delay
    }
    detailed_placement
    estimate_parasitics -placement
    set previous $gap
    set gap [expr {$target - [axi_mean ss]}]
    set stage_delay [expr {max(5.0, ($previous - $gap) / $count)}]
  }
  foreach corner {ss ff} {
    puts [format "clock: axi_clk %d stages, registers at %.1f ps, north branch at %.1f ps at %s" $stages \
      [axi_mean $corner] [dict get [register_means $corner] clk_branch_north] $corner]
  }
}

# ----------------------------------------------------------------------------
# Scan chains in clock order
# ----------------------------------------------------------------------------

# The placement stage stitched the chains by location before the tree
# existed, so that many links joined two leaves whose clocks differ by tens
# of ps, with the capture leaf as often the later one.
# Each domain is stitched again by branch and by leaf, the latest first,
# so that a link's capture clock comes no later than its launch clock
# except where a chain passes from one branch to the next. Flops of one
# leaf keep their order by location.
proc clock_order {flops} {
  set leaf_time [leaf_arrivals $flops ff]
  set by_branch [dict create]
  foreach inst $flops {
    set branch axi_clk
    if {[dict exists $::register_branch [$inst getName]]} {
      set branch [dict get $::register_branch [$inst getName]]
    }
    dict lappend by_branch $branch $inst
  }
  set branches {}
  dict for {branch insts} $by_branch {
    set times [lmap inst $insts {dict get $leaf_time [[[$inst findITerm CLK] getNet] getName]}]
    lappend branches [list $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $insts]
  }
  set ordered {}
  foreach entry [lsort -real -decreasing -index 1 $branches] {
    set by_leaf [dict create]
    foreach inst [lindex $entry 2] {
      dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set leaves [lmap leaf [dict keys $by_leaf] {list $leaf [dict get $leaf_time $leaf]}]
    foreach leaf [lsort -real -decreasing -index 1 [lsort -index 0 $leaves]] {
      lappend ordered {*}[serpentine_order [dict get $by_leaf [lindex $leaf 0]] 4.0]
    }
  }
  return [list $ordered $leaf_time]
}

# The net behind an input port's buffer, and the input of the buffer
# that drives an output port, where the placement stage put them
proc behind_port_buffer {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
    set inst [[lindex $loads 0] getInst]
    return [[$inst findITerm Y] getNet]
  }
  return $net
}

proc port_buffer_input {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [string match output* [$inst getName]]} {
      return [$inst findITerm A]
    }
  }
  return NULL
}

# The member whose leaf comes nearest to a time, moved to the front (end 0)
# or the back (end 1)
proc move_to_mean {members leaf_time mean end} {
  set best 0
  set best_error {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    set time [dict get $leaf_time [[[[lindex $members $index] findITerm CLK] getNet] getName]]
    if {$best_error eq {} || abs($time - $mean) < $best_error} {
      set best $index
      set best_error [expr {abs($time - $mean)}]
    }
  }
  set inst [lindex $members $best]
  set members [lreplace $members $best $best]
  return [expr {$end ? [linsert $members end $inst] : [linsert $members 0 $inst]}]
}

proc stitch_in_clock_order {domains max_length sync_pattern channel} {
  set block [ord::get_db_block]
  set by_clock [scan_flops_by_clock]
  foreach domain $domains {
    lassign $domain clock first chains
    lassign [clock_order [dict get $by_clock $clock]] flops leaf_time
    set count [llength $flops]
    if {$count > $chains * $max_length} {
      error "scan: $count flops on $clock need more than $chains chains of $max_length"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap inst $flops {dict get $leaf_time [[[$inst findITerm CLK] getNet] getName]}]] / $count}]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set members [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

      # A chain's first and last flops are on port paths, which sign-off
      # holds within 5% of the period of the registers' mean: they are the
      # members whose leaves come nearest to the mean
      set members [move_to_mean $members $leaf_time $mean 0]
      set members [linsert [move_to_mean [lrange $members 1 end] $leaf_time $mean 1] 0 [lindex $members 0]]
      while {[llength $members] > 1 && [string match $sync_pattern [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
      }

      # Junctions: links whose capture leaf is later than the launch leaf
      set port_index [expr {$first + $chain}]
      lassign [later_links $members $leaf_time] junctions worst
      set previous [link_flops $block [behind_port_buffer [port_net $block "scan_in\[$port_index\]"]] $members]
      set out_port [$block findBTerm "scan_out\[$port_index\]"]
      set out_input [port_buffer_input [$out_port getNet]]
      if {$out_input eq "NULL"} {
        $out_port disconnect
        $out_port connect $previous
      } else {
        $out_input disconnect
        $out_input connect $previous
      }
      puts $channel [format "scan: chain %2d  %-8s %4d flops, %3d links to a later leaf, latest by %5.1f ps at FF" \
        $port_index $clock [llength $members] $junctions $worst]
    }
  }
  puts $channel "scan: [remove_unloaded_repair_cells] repair cells without a load removed"
}

# ----------------------------------------------------------------------------
# Structure, repair and reports
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
set structure [open $build_dir/reports/clock_structure.rpt w]
report_means "tree built" $structure

# The trunk is sized before the balance, its stages after it, and the trim
# takes up what their sizes changed
bound_slew $slew_sizing 4 $structure
balance 12
follow_north
detailed_placement
estimate_parasitics -placement
bound_slew $slew_sizing 4 $structure *_delay*
trim 24 $structure
report_slew "balanced" $structure
report_trunk $structure
report_means "balanced" $structure

# Chains again, then the electrical repair of their new wires
stitch_in_clock_order $scan_domains $scan_max $sync_pattern $structure
repair_design
detailed_placement

# Setup and hold at SS and FF
settle_timing estimate_parasitics -placement
report_branch_holds "before repair" $structure
report_clock_skew > $build_dir/reports/cts_skew.rpt
write_metrics cts_before_repair
tighten_port_holds
repair_setup_and_hold
detailed_placement
check_placement
global_connect
write_stage cts

# Timing at SS and FF, by the level's own constraints
settle_timing estimate_parasitics -placement
report_means "repaired" $structure
report_branch_holds "repaired" $structure
close $structure
report_clock_skew >> $build_dir/reports/cts_skew.rpt
report_stage_timing cts
write_metrics cts
