# ============================================================================
#  cts.tcl  Clock tree, port budgets behind it, setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/$level/setup.tcl

# Clock pins of the SRAMs, as {instance pin net gate}. A pin behind a
# clock gate of its own names that gate, whose clock pin then stands for
# the SRAM's on the tree.
proc sram_clock_pins {} {
  global sram_masters
  set found {}
  foreach master $sram_masters {
    foreach inst [macros_of $master] {
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni {clk rclk wclk} || [$term getNet] eq "NULL"} {
          continue
        }
        set net  [$term getNet]
        set gate {}
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
            set net  [[$gate findITerm CLK] getNet]
          }
        }
        lappend found [list $inst [[$term getMTerm] getName] $net $gate]
      }
    }
  }
  return $found
}

# Leaf buffers of the tree on a clock net, those that drive flop clock
# pins, as {instance x y}
proc leaf_buffers {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set flops 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        incr flops
      }
    }
    if {$flops > 0} {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          lassign [$term getAvgXY] found x y
          lappend leaves [list [$term getInst] $x $y]
        }
      }
    }
  }
  return $leaves
}

# Nearest leaf buffer of the tree on a net to a point, as {instance distance}
proc nearest_leaf {net x y} {
  set best {}
  foreach leaf [leaf_buffers $net] {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $leaf_buffer $distance]
    }
  }
  return $best
}

# Beside an SRAM's pin edge, clear of its keep-out, on the logic's side
proc beside_pin {inst pin_x pin_y halo} {
  set units [[ord::get_db_block] getDefUnits]
  set box   [$inst getBBox]
  set step  [expr {int(($halo + 1.0) * $units)}]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $step : [$box xMax] + $step}]
  return [list $x $pin_y]
}

# Each SRAM is fed from the net that feeds the leaf buffer nearest to its
# clock pins, so that it is clocked with the flops at the same depth and
# loads no leaf of theirs. An ungated SRAM gets a tree buffer of its own
# beside its pins; a gated pin's clock gate takes that buffer's place and
# stays where the placer put it, next to the pin it alone drives.
proc hang_srams_on_tree {sram_clocks buffer_cell halo} {
  set block [ord::get_db_block]
  set ungated [dict create]
  set index 0
  foreach entry $sram_clocks {
    lassign $entry inst pin net gate
    if {$gate eq {}} {
      dict lappend ungated [$inst getName] $entry
      continue
    }
    lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
    set best [nearest_leaf $net $pin_x $pin_y]
    [$gate findITerm CLK] connect [[[lindex $best 0] findITerm A] getNet]
    $gate swapMaster [[ord::get_db] findMaster $::sram_gate_cell]
    puts [format "clock: %s %s through %s, fed beside %s" [$inst getName] $pin [$gate getName] [[lindex $best 0] getName]]
  }
  dict for {name entries} $ungated {
    lassign [lindex $entries 0] inst pin net
    lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
    set best [nearest_leaf $net $pin_x $pin_y]
    set feed [[[lindex $best 0] findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] clkbuf_sram_$index]
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    foreach entry $entries {
      [$inst findITerm [lindex $entry 1]] connect $sram_net
    }
    $buffer setLocation {*}[beside_pin $inst $pin_x $pin_y $halo]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s, fed beside %s" $name [$buffer getName] [[lindex $best 0] getName]]
    incr index
  }
}

# Mean insertion of a partition's registers at SS by its slow view: the
# middle of its shortest and longest clock tree paths at a 40 ps slew
proc view_insertion {master} {
  set file [open [file dirname $::build_dir]/$master/${master}_slow.lib]
  set text [read $file]
  close $file
  set ends {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[^\"\]*)\"\\)" $text -> values]} {
      error "view of $master has no $type"
    }
    lappend ends [lindex [split $values ,] 4]
  }
  return [expr {([lindex $ends 0] + [lindex $ends 1]) / 2.0}]
}

# The tree builder takes a partition's clock pin as one sink, so a
# partition whose own tree is shorter than the others' has its registers
# clocked early. A partition whose registers' mean arrival at SS, its
# pin's arrival and its view's insertion, lies more than half a buffer
# before the mean of the top's own registers gets delay buffers in front of
# its clock pin.
proc balance_partitions {clock masters buffer_cell} {
  set partitions {}
  foreach master $masters {
    set insertion [view_insertion $master]
    foreach inst [macros_of $master] {
      dict set partitions [$inst getName] $insertion
    }
  }
  estimate_parasitics -placement
  set target [mean_clock_arrival $clock ss]
  set stage_delay 30.0
  dict for {name insertion} $partitions {
    set stages 0
    set arrival [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $insertion}]
    puts [format "clock: %s registers at %.1f ps, the top's at %.1f ps" $name $arrival $target]
    while {$target - $arrival > $stage_delay / 2 && $stages < 8} {
      insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $buffer_cell \
        -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay
      incr stages
      estimate_parasitics -placement
      set previous $arrival
      set arrival [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $insertion}]
      set stage_delay [expr {$arrival - $previous}]
    }
    puts [format "clock: %s delayed by %d buffers, %.1f ps from the top's registers" $name $stages [expr {$arrival - $target}]]
  }
}

# A clock that runs in step with another gets a chain of buffers at its
# root, until the mean arrival at its registers at SS meets the other's
proc follow_clock {clock reference buffer_cell} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $clock]
  set net   [$port getNet]
  set box   [$port getBBox]
  set units [$block getDefUnits]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  set stages 0
  set stage_delay 0.0
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival $reference ss] - [mean_clock_arrival $clock ss]}]
  puts [format "clock: %s %.1f ps ahead of %s" $clock $gap $reference]
  while {$gap > $stage_delay / 2 && $stages < 64} {
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location $place \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    incr stages
    estimate_parasitics -placement
    set previous $gap
    set gap [expr {[mean_clock_arrival $reference ss] - [mean_clock_arrival $clock ss]}]
    set stage_delay [expr {$previous - $gap}]
  }
  puts [format "clock: %s delayed by %d buffers, %.1f ps from %s" $clock $stages $gap $reference]
}

load_stage placed
source $flow_dir/$level/clock.tcl
run_hook settings

# The SRAMs' clock pins come off before the tree, so that the builder
# does not put them on a macro tree of their own, clocked far ahead of the
# flops
set sram_clocks [sram_clock_pins]
foreach entry $sram_clocks {
  lassign $entry inst pin net gate
  if {$gate eq {}} {
    [$inst findITerm $pin] disconnect
  } else {
    [$gate findITerm CLK] disconnect
  }
}

# Tree
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_buffer \
  -max_skew $cts_max_skew -max_slew $cts_max_slew -apply_ndr none
hang_srams_on_tree $sram_clocks $cts_buffer $macro_halo
global_connect
detailed_placement

# Port budgets from the built tree
tree_constraints

# Partitions with shorter trees of their own than the others'
if {[info exists cts_balanced_partitions]} {
  balance_partitions clk $cts_balanced_partitions $cts_delay_buffer
  detailed_placement
  tree_constraints
}

# The builder balances each tree alone. A top clock that runs in step with
# the clock of the partitions, whose own latency that tree waits for, would
# be hundreds of picoseconds early.
foreach {clock reference} $cts_followers {
  follow_clock $clock $reference $cts_delay_buffer
  detailed_placement
  tree_constraints
}

# Chains in the order of the tree's leaves
estimate_parasitics -placement
stitch_in_leaf_order $scan_domains $scan_max $sync_pattern
detailed_placement

# Setup and hold at SS and FF
settle_timing estimate_parasitics -placement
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
report_clock_skew >> $build_dir/reports/cts_skew.rpt
report_stage_timing cts
write_metrics cts
