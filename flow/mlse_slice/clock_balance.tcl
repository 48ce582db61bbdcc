# ============================================================================
#  clock_balance.tcl  mlse_slice clock means and balance stages
# ============================================================================

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# Mean internal latency of a partition's registers by its view at one
# corner: the middle of its shortest and longest clock tree path at the
# transition seen on its clock pin, and the offset of the registers' mean
# from that middle, which the views stage writes beside the view
proc view_latency {master corner transition} {
  set view [file dirname $::build_dir]/$master/${master}_[dict get $::corner_names $corner]
  set file [open $view.clock]
  if {![regexp {mean_offset_ps ([-0-9.]+)} [read $file] -> offset]} {
    error "no mean offset in $view.clock"
  }
  close $file
  set file [open $view.lib]
  set text [read $file]
  close $file
  set ends {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\((\\w+)\\) .\\s*values\\(\"(\[^\"\]*)\"\\)" $text -> template values]} {
      error "view of $master has no $type"
    }
    if {![regexp "lu_table_template\\($template\\) .\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
      error "view of $master has no template $template"
    }
    lappend ends [interpolate [split $index ,] [split $values ,] $transition]
  }
  return [expr {([lindex $ends 0] + [lindex $ends 1]) / 2.0 + $offset}]
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# A pin's transition at one corner
proc transition_at {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "no rising transition at [get_full_name $pin] at $corner"
  }
  return $slew
}

# Partitions, branch registers and the pins that take each one's balance
# stages, by query of the built structure: the registers below each branch
# root through buffers, inverters and clock gates
proc map_branches {} {
  set block [ord::get_db_block]
  set ::groups [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} [macros_of mlse_group]]
  set ::window [lindex [macros_of mlse_window] 0]
  set ::register_branch [dict create]
  set ::delay_points [dict create]
  foreach partition [concat $::groups $::window] {
    set tap [$block findInst clk_tap_[$partition getName]_buffer]
    dict set ::delay_points [$partition getName] [list [$partition getName]/clk [pin_place [$tap findITerm Y]]]
  }
  foreach root [$block getInsts] {
    if {![regexp {^clk_branch_(.*)_buffer$} [$root getName] -> branch]} {
      continue
    }
    set name clk_branch_$branch
    dict set ::delay_points $name [list [$root getName]/A [pin_place [$root findITerm A]]]
    set queue [list [[$root findITerm Y] getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          dict set ::register_branch [$inst getName] $name
        }
      }
    }
  }
}

# Mean register arrival of each partition (pin and view) and branch at
# one corner
proc register_means {corner} {
  global groups window
  set means [dict create]
  foreach partition [concat $groups $window] {
    set pin [get_pins [$partition getName]/clk]
    set arrival [arrival_at $pin $corner]
    set inside [view_latency [[$partition getMaster] getName] $corner [transition_at $pin $corner]]
    dict set means [$partition getName] [expr {$arrival + $inside}]
  }
  set times [dict create]
  dict for {inst name} $::register_branch {
    dict lappend times $name [arrival_at [get_pins $inst/CLK] $corner]
  }
  dict for {name values} $times {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc report_means {title channel} {
  foreach corner {ss ff} {
    set means [register_means $corner]
    dict set means axi_clk [axi_mean $corner]
    dict for {name mean} $means {
      puts $channel [format "%-14s %-3s %-20s registers at %6.1f ps" $title $corner $name $mean]
    }
  }
}

# Clock path from the port to a pin, as the buffers it passes
proc clock_path {term} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver "NULL"
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lassign [pin_place $driver] x y
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set path [linsert $path 0 [format "%s (%.0f, %.0f) %.0f/%.0f ps" [$inst getName] $x $y \
      [arrival_at $output ss] [arrival_at $output ff]]]
    set term [$inst findITerm A]
    if {$term eq "NULL"} {
      set term [$inst findITerm CLK]
    }
  }
  return $path
}

proc report_trunk {channel} {
  global groups window block
  foreach partition [concat $groups $window] {
    puts $channel "trunk to [$partition getName]/clk: [join [clock_path [$partition findITerm clk]] { > }]"
  }
  foreach inst [$block getInsts] {
    if {[string match clk_branch_* [$inst getName]]} {
      puts $channel "trunk to [$inst getName]: [join [clock_path [$inst findITerm A]] { > }]"
    }
  }
}

# Every partition's and branch's registers are brought to the latest mean
# at SS by delay stages in front of its pin or root. The window former's
# registers lead by window_lead, the groups' branches by capture_lead
# (clock.tcl).
proc lead_of {name} {
  if {$name eq [$::window getName]} {
    return $::window_lead
  }
  if {[string match clk_branch_u_group* $name]} {
    return $::capture_lead
  }
  return 0.0
}

# One stage a round on each partition pin or branch root that is more
# than half a stage before the target, the latest mean at SS less its
# lead. A stage's delay is measured on the name that took it; names that
# took none yet use the mean of those measured.
proc balance {rounds} {
  global delay_buffer delay_points
  set means  [register_means ss]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set stage_delay [dict create]
  set typical 20.0
  for {set round 0} {$round < $rounds} {incr round} {
    set added {}
    dict for {name mean} $means {
      set delay $typical
      if {[dict exists $stage_delay $name]} {
        set delay [dict get $stage_delay $name]
      }
      if {$target - [lead_of $name] - $mean > $delay / 2} {
        lassign [dict get $delay_points $name] pin place
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_buffer -location $place \
          -buffer_name clk_delay_$name -net_name clknet_delay_$name
        lappend added $name
      }
    }
    if {[llength $added] == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    set previous $means
    set means [register_means ss]
    foreach name $added {
      set step [expr {[dict get $means $name] - [dict get $previous $name]}]
      if {$step > 5.0} {
        dict set stage_delay $name $step
      }
    }
    if {[dict size $stage_delay] > 0} {
      set typical [expr {[tcl::mathop::+ {*}[dict values $stage_delay]] / [dict size $stage_delay]}]
    }
    puts [format "clock: balance round %d, %d stages, %.1f ps a stage" $round [llength $added] $typical]
  }
  dict for {name mean} $means {
    puts [format "clock: %-20s %6.1f ps from the target at SS" $name [expr {$mean + [lead_of $name] - $target}]]
  }
}

proc axi_mean {corner} {
  set times {}
  foreach pin [all_registers -clock axi_clk -clock_pins -edge_triggered] {
    lappend times [arrival_at $pin $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ----------------------------------------------------------------------------
# Trim by threshold voltage
# ----------------------------------------------------------------------------

# Delay stages in front of a pin, nearest first
proc stages_before {pin_name} {
  set stages {}
  set net [[get_pin_iterm $pin_name] getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![is_delay_stage $driver]} {
      break
    }
    lappend stages $driver
    set net [[$driver findITerm A] getNet]
  }
  return $stages
}

# A balance stage: the delay buffer in any flavor, or in the larger size
# that the slew bound gives the last stage before a pin
proc is_delay_stage {inst} {
  regexp {^(\w+?)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size
  return [expr {[info exists size] && $size in $::stage_sizes}]
}

proc get_pin_iterm {pin_name} {
  set block [ord::get_db_block]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

# One flavor step on one stage: faster (-1) or slower (+1). Returns the
# stage and its former master, or nothing where every stage is at the end.
proc step_flavor {stages direction} {
  set db [ord::get_db]
  foreach inst $stages {
    set master [[$inst getMaster] getName]
    regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor
    set index [expr {[lsearch -exact $::delay_flavors $flavor] + $direction}]
    if {$index >= 0 && $index < [llength $::delay_flavors]} {
      $inst swapMaster [$db findMaster $stem[lindex $::delay_flavors $index]]
      return [list $inst $master]
    }
  }
  return {}
}

# Errors against the target at SS: each partition pin and branch against
# the latest group's mean less its lead, axi_clk against the north branch
proc trim_errors {} {
  set means [register_means ss]
  set target [tcl::mathfunc::max {*}[lmap group $::groups {dict get $means [$group getName]}]]
  set errors [dict create]
  dict for {name mean} $means {
    dict set errors $name [expr {$mean + [lead_of $name] - $target}]
  }
  dict set errors axi_clk [expr {[axi_mean ss] - [dict get $means clk_branch_north]}]
  return $errors
}

# Flavor steps, one stage a round on each name outside the window, kept
# only where the name's error shrinks. axi_clk follows the north branch,
# so it is trimmed once the clk names are done.
proc trim {rounds channel} {
  trim_names $rounds {axi_clk}
  set errors [trim_names $rounds {}]
  dict for {name error} $errors {
    set flavors [lmap inst [stages_of $name] {lindex [split [[$inst getMaster] getName] _] end}]
    puts $channel [format "trim: %-20s %6.1f ps from the target at SS, stages %s" $name $error [join $flavors ,]]
  }
}

proc stages_of {name} {
  if {$name ne "axi_clk"} {
    return [stages_before [lindex [dict get $::delay_points $name] 0]]
  }
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match axi_clk_delay* [$inst getName]]} {
      lappend stages $inst
    }
  }
  return $stages
}

proc trim_names {rounds skipped} {
  global trim_window
  set done $skipped
  set errors [trim_errors]
  for {set round 0} {$round < $rounds} {incr round} {
    set steps [dict create]
    dict for {name error} $errors {
      if {$name in $done || abs($error) <= $trim_window} {
        continue
      }
      set step [step_flavor [stages_of $name] [expr {$error > 0 ? -1 : 1}]]
      if {$step eq {}} {
        lappend done $name
      } else {
        dict set steps $name $step
      }
    }
    if {[dict size $steps] == 0} {
      break
    }
    set previous $errors
    set errors [trim_errors]
    dict for {name step} $steps {
      if {abs([dict get $errors $name]) >= abs([dict get $previous $name])} {
        lassign $step inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend done $name
      }
    }
    set errors [trim_errors]
  }
  return $errors
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The top's own clock cells up to the partitions' pins and the branch
# roots: trunk, taps, branch roots, balance stages and axi_clk's stages
proc top_clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clk_trunk_|clk_tap_|clk_branch_|clk_delay_|axi_clk_delay)} [$inst getName]] &&
        [[$inst getMaster] findMTerm Y] ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Worst transition at SS on the loads of a cell's output
proc load_slew {inst} {
  set worst 0.0
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {![$term isOutputSignal]} {
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      set worst [expr {max($worst, [transition_at $pin ss])}]
    }
  }
  return $worst
}

# A cell whose loads see more than the bound at SS takes the next size of
# its kind, in its flavor: a trunk cell up the trunk's sizes, a balance
# stage up the stages' sizes. A pattern limits it to some of the cells.
proc bound_slew {bound rounds channel {pattern *}} {
  set db [ord::get_db]
  for {set round 0} {$round < $rounds} {incr round} {
    set sized 0
    foreach inst [top_clock_cells] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set slew [load_slew $inst]
      if {$slew <= $bound} {
        continue
      }
      regexp {^(\w+?)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size flavor
      set sizes [expr {[string match clk_delay_* [$inst getName]] || [string match axi_clk_delay* [$inst getName]] ?
        $::stage_sizes : $::trunk_sizes}]
      set index [lsearch -exact $sizes $size]
      if {$index < 0 || $index + 1 >= [llength $sizes]} {
        if {[string match clk_branch_* [$inst getName]]} {
          set repeater [repeat_half_way $inst]
          puts $channel [format "slew: %-28s %5.1f ps at SS at its largest size, repeated by %s" \
            [$inst getName] $slew $repeater]
          incr sized
        } else {
          puts $channel [format "slew: %-28s %5.1f ps at SS, no larger size" [$inst getName] $slew]
        }
        continue
      }
      set master [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavor
      $inst swapMaster [$db findMaster $master]
      puts $channel [format "slew: %-28s %5.1f ps at SS, now %s" [$inst getName] $slew $master]
      incr sized
    }
    if {$sized == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# A branch root whose wire to the builder's first cells is too long for
# its largest size gets a repeater half way to its farthest load, which
# the placer then puts on the nearest free site
proc repeat_half_way {inst} {
  set net [[$inst findITerm Y] getNet]
  lassign [pin_place [$inst findITerm Y]] x y
  set far {}
  set distance -1.0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lassign [pin_place $term] lx ly
      if {abs($lx - $x) + abs($ly - $y) > $distance} {
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        set far [list $lx $ly]
      }
    }
  }
  set name [string map {_buffer {}} [$inst getName]]_repeater
  insert_buffer -net [$net getName] -buffer_cell $::cts_buffer \
    -location [list [expr {($x + [lindex $far 0]) / 2}] [expr {($y + [lindex $far 1]) / 2}]] \
    -buffer_name $name -net_name ${name}_net
  return $name
}

# Every top clock cell's worst load transition at SS
proc report_slew {title channel} {
  foreach inst [top_clock_cells] {
    puts $channel [format "%-14s slew %-28s %-22s %5.1f ps at SS" $title [$inst getName] \
      [[$inst getMaster] getName] [load_slew $inst]]
  }
}

# ----------------------------------------------------------------------------
# Hold between branches
# ----------------------------------------------------------------------------

# Worst hold at FF of the paths between the registers of each pair of
# branches, axi_clk's registers as one more
proc report_branch_holds {title channel} {
  set by [dict create]
  dict for {inst name} $::register_branch {
    dict lappend by $name $inst
  }
  dict set by axi_clk [lmap pin [all_registers -clock axi_clk -clock_pins -edge_triggered] {
    get_full_name [get_cells -of_objects $pin]
  }]
  foreach launch [lsort [dict keys $by]] {
    foreach capture [lsort [dict keys $by]] {
      with_output_to_variable text [list report_checks -path_delay min -from [get_cells [dict get $by $launch]] \
        -to [get_cells [dict get $by $capture]] -scenes ff -format end -digits 1]
      if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        puts $channel [format "%-14s hold at FF %-20s to %-20s %7.1f ps" $title $launch $capture $slack]
      }
    }
  }
}
