# ============================================================================
#  scan.tcl  Scan flop swap and stitching
# ============================================================================

# Plain flop to scan flop, by drive strength. DFFHQx4 has Q where SDFHx4 has
# QN, so its D input gets an inverter to keep the register's polarity.
proc scan_master_for {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    return [list SDFHx${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    return [list SDFHx4_ASAP7_75t_$vt 1]
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    return [list SDFLx${drive}_ASAP7_75t_$vt 0]
  }
  return {}
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc is_flop_master {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# Swap every plain flop for its scan twin, enable on the scan_en port
proc scan_swap_flops {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $enable_port]
  set swapped 0
  set inverted 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop_master $master]} {
      continue
    }
    set twin [scan_master_for [$master getName]]
    if {$twin eq {}} {
      if {[$master findMTerm SI] eq "NULL"} {
        lappend refused "[$inst getName] ([$master getName])"
      }
      continue
    }
    lassign $twin twin_name invert

    # The scan twin has more pins, so the instance is made anew under its name
    set name [$inst getName]
    set nets [dict create]
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        dict set nets [[$term getMTerm] getName] [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    dict for {pin net} $nets {
      if {$pin eq "Q"} {
        set pin QN
      }
      [$inst findITerm $pin] connect $net
    }
    if {$invert} {
      set vt [lindex [split $twin_name _] end]
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "${name}_scan_inv"]
      set inverted_net [odb::dbNet_create $block "${name}_scan_d"]
      set data_net [dict get $nets D]
      [$inst findITerm D] disconnect
      [$inverter findITerm A] connect $data_net
      [$inverter findITerm Y] connect $inverted_net
      [$inst findITerm D] connect $inverted_net
      incr inverted
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  if {[llength $refused] > 0} {
    error "scan: flops without a scan twin: [join $refused {, }]"
  }
  puts "scan: $swapped flops swapped to scan flops, $inverted with an inverter on D"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine order over strips across the block's shorter side
proc serpentine_order {flops strip} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set units [$block getDefUnits]
  set wide  [expr {[$die dx] >= [$die dy]}]
  set strip [expr {int($strip * $units)}]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$wide} {
      set band [expr {$x / $strip}]
      set along [expr {$band % 2 ? -$y : $y}]
    } else {
      set band [expr {$y / $strip}]
      set along [expr {$band % 2 ? -$x : $x}]
    }
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Output port freed of the tie cell that the RTL put on it
proc free_output_port {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $bterm
  }
  $bterm disconnect
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
  return $bterm
}

# Centre of a port's pin shape, in database units
proc port_location {block port} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The member nearest a point, moved to the front (end 0) or the back (end 1)
proc move_nearest {members point end} {
  lassign $point px py
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $members]} {incr index} {
    set box [[lindex $members $index] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set inst [lindex $members $best]
  set members [lreplace $members $best $best]
  return [expr {$end ? [linsert $members end $inst] : [linsert $members 0 $inst]}]
}

# Each scan output of a level without port buffers gets a buffer of its
# own beside the chain's last flop, which also drives logic, since a port
# that switches needs one
proc buffer_scan_output {block index net inst} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name scan_out_${index}_head
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  return $out_net
}

# Stitch by location. Each entry of domains is {clock first_port chains}.
proc scan_stitch {domains max_length sync_pattern} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach inst [scan_flops] {
    set clock [clock_port_of [$inst findITerm CLK]]
    dict lappend by_clock $clock $inst
  }
  set known {}
  foreach domain $domains {
    lappend known [lindex $domain 0]
  }
  dict for {clock insts} $by_clock {
    if {$clock ni $known} {
      error "scan: [llength $insts] flops on clock '$clock', which has no chains"
    }
  }

  set report {}
  foreach domain $domains {
    lassign $domain clock first chains
    set flops {}
    if {[dict exists $by_clock $clock]} {
      set flops [serpentine_order [dict get $by_clock $clock] 4.0]
    }
    set count [llength $flops]
    if {$count > $chains * $max_length} {
      error "scan: $count flops on $clock need more than $chains chains of $max_length"
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
      set begin [expr {$chain * $count / $chains}]
      set end   [expr {($chain + 1) * $count / $chains - 1}]
      set members [lrange $flops $begin $end]

      # The chain starts and ends at the flops nearest its scan pins. In
      # functional mode the pins have the channel budgets, so the wire from
      # a pin to a flop far inside would be timed against the clock.
      set port_index [expr {$first + $chain}]
      if {[llength $members] > 2} {
        set members [move_nearest $members [port_location $block "scan_in\[$port_index\]"] 0]
        set members [linsert [move_nearest [lrange $members 1 end] \
          [port_location $block "scan_out\[$port_index\]"] 1] 0 [lindex $members 0]]
      }

      # A synchronizer's first stage may not end a chain
      while {[llength $members] > 1 && [string match $sync_pattern [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
      }

      set previous [link_flops $block [port_net $block "scan_in\[$port_index\]"] $members]
      set out_port [free_output_port $block "scan_out\[$port_index\]"]
      if {$::port_buffers} {
        $out_port connect $previous
      } else {
        $out_port connect [buffer_scan_output $block $port_index $previous [lindex $members end]]
      }
      lappend report [list $port_index $clock [llength $members]]
    }
  }
  foreach line $report {
    puts [format "scan: chain %2d  %-8s %4d flops" {*}$line]
  }
}

# ----------------------------------------------------------------------------
# Chains in clock order
# ----------------------------------------------------------------------------

# Mean clock arrival of each leaf net at one corner, over its flops
proc leaf_arrivals {flops corner} {
  set times [dict create]
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend times $leaf [arrival_at [get_pins [$inst getName]/CLK] $corner]
  }
  set means [dict create]
  dict for {leaf values} $times {
    dict set means $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Repair cells left without a load once their scan input moved
proc remove_unloaded_repair_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(rebuffer|load_slew|split|wire|max_length|max_cap|fanout|scan_out_\d+_head_buffer)} [$inst getName]]} {
        continue
      }
      set net NULL
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set net [$term getNet]
        }
      }
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Scan flops by the clock port behind them, but the spares, whose scan
# inputs are held
proc scan_flops_by_clock {} {
  set by_clock [dict create]
  foreach inst [scan_flops] {
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net ne "NULL" && [$scan_net isDoNotTouch]} {
      continue
    }
    dict lappend by_clock [clock_port_of [$inst findITerm CLK]] $inst
  }
  return $by_clock
}

# Flops linked in order from a net, and the net of the last one's output
proc link_flops {block previous members} {
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }
  return $previous
}

# Links of a chain whose capture leaf comes later than its launch leaf,
# and the latest by how much
proc later_links {members leaf_time} {
  set previous {}
  set count 0
  set worst 0.0
  foreach inst $members {
    set time [dict get $leaf_time [[[$inst findITerm CLK] getNet] getName]]
    if {$previous ne {} && $time > $previous} {
      incr count
      set worst [expr {max($worst, $time - $previous)}]
    }
    set previous $time
  }
  return [list $count $worst]
}

# A partition's chains, stitched again once its tree is built. Stitched by
# location, many links join two leaves whose clocks differ by tens of ps,
# and each needs hold cells in shift mode. Again in order of leaves, the
# latest first, a link's capture clock comes no later than its launch
# clock but where a chain starts or ends at the flop nearest its pin.
# Flops of one leaf keep their order by location.
proc stitch_in_leaf_order {domains max_length sync_pattern} {
  set block [ord::get_db_block]
  set by_clock [scan_flops_by_clock]
  foreach domain $domains {
    lassign $domain clock first chains
    set flops [dict get $by_clock $clock]
    set leaf_time [leaf_arrivals $flops ff]
    set by_leaf [dict create]
    foreach inst $flops {
      dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set leaves [lmap leaf [dict keys $by_leaf] {list $leaf [dict get $leaf_time $leaf]}]
    set ordered {}
    foreach leaf [lsort -real -decreasing -index 1 [lsort -index 0 $leaves]] {
      lappend ordered {*}[serpentine_order [dict get $by_leaf [lindex $leaf 0]] 4.0]
    }
    set count [llength $ordered]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set members [lrange $ordered [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
      set port_index [expr {$first + $chain}]
      set members [move_nearest $members [port_location $block "scan_in\[$port_index\]"] 0]
      set members [linsert [move_nearest [lrange $members 1 end] \
        [port_location $block "scan_out\[$port_index\]"] 1] 0 [lindex $members 0]]
      while {[llength $members] > 1 && [string match $sync_pattern [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
      }

      lassign [later_links $members $leaf_time] junctions worst
      set previous [link_flops $block [port_net $block "scan_in\[$port_index\]"] $members]

      # The output gets a new buffer beside the new last flop. Placement's
      # repair may have given the old one loads of the logic, so it stays
      # where it has them.
      set last [lindex $members end]
      set out_port [$block findBTerm "scan_out\[$port_index\]"]
      $out_port disconnect
      set name scan_out_${port_index}_tail
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
      $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
      $buffer setPlacementStatus PLACED
      set out_net [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      $out_port connect $out_net
      puts [format "scan: chain %2d  %-8s %4d flops, %3d links to a later leaf" \
        $port_index $clock [llength $members] $junctions]
    }
  }
  puts "scan: [remove_unloaded_repair_cells] repair cells without a load removed"
}
