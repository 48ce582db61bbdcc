# ==============================================================================
#  handoff_readback.tcl  Timing sessions on the hand-off views
# ==============================================================================

set sram_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}
set partitions   {mlse_group mlse_window}
set corner_tags  {slow SS typical TT fast FF}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "handoff-readback: $message"
  puts "HANDOFF TIMING FAIL"
  exit 1
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "missing $what: $path"
  }
  return $path
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set handoff  [env_or READBACK_HANDOFF build/handoff]
set corner   [env_or READBACK_CORNER slow]
set platform [env_or READBACK_PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lib_dir  $platform/lib/NLDM
set_thread_count [env_or READBACK_THREADS 2]

if {![dict exists $corner_tags $corner]} {
  fail "READBACK_CORNER is $corner, not slow, typical or fast"
}

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

proc read_kit_lefs {} {
  global platform sram_masters
  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef "technology LEF"]
  foreach vt {R L SL} {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef "cell LEF"]
  }
  foreach master $sram_masters {
    read_lef [need_file $platform/lef/$master.lef "SRAM LEF"]
  }
}

proc read_kit_libraries {} {
  global lib_dir corner corner_tags sram_masters
  set tag [dict get $corner_tags $corner]
  foreach vt {RVT LVT SLVT} {
    foreach file [list asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
                    asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty [need_file $lib_dir/$file "Liberty file"]
    }
  }
  foreach master $sram_masters {
    read_liberty [need_file $lib_dir/$master.lib "SRAM Liberty"]
  }
}

# A level's abstract and its timing view at this corner
proc read_level_views {level} {
  global handoff corner
  read_lef [need_file $handoff/$level/$level.lef "abstract of $level"]
  read_liberty [need_file $handoff/$level/${level}_$corner.lib "$corner view of $level"]
  if {[llength [get_lib_cells -quiet */$level]] != 1} {
    fail "the $corner view of $level holds no cell $level"
  }
}

proc worst {check} {
  set slack [sta::worst_slack_cmd $check]
  if {abs($slack) > 1e-3} {
    fail "no constrained [expr {$check eq {max} ? {setup} : {hold}}] path"
  }
  return $slack
}

# ------------------------------------------------------------------------------
# top: the slice's netlist on its partitions' views
# ------------------------------------------------------------------------------

# The top's routed netlist and SPEF, with each partition as the cell of its
# LEF and Liberty. A partition that its views do not describe stops the link.
proc task_top {} {
  global handoff corner partitions
  set mode [env_or READBACK_MODE func]
  read_kit_lefs
  read_kit_libraries
  foreach partition $partitions {
    read_level_views $partition
  }
  read_verilog [need_file $handoff/mlse_slice/mlse_slice.v "netlist of mlse_slice"]
  if {[catch {link_design mlse_slice} message]} {
    fail "the top does not link on the views: $message"
  }
  foreach instance {u_group0 u_group1 u_group2 u_group3 u_window} {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [llength [get_lib_cells -quiet -of_objects $cell]] != 1} {
      fail "$instance is not bound to a partition's timing view"
    }
  }
  read_spef [need_file $handoff/mlse_slice/mlse_slice.spef "SPEF of mlse_slice"]

  set ::clock_tree_built 1
  read_sdc [need_file $handoff/mlse_slice/mlse_slice_$mode.sdc "$mode constraints of mlse_slice"]
  set_propagated_clock [all_clocks]

  set setup [worst max]
  set hold [worst min]
  puts [format "handoff-readback: top %-7s %-5s setup %7s ps  hold %7s ps  %d setup and %d hold violations" \
    $corner $mode [ps $setup] [ps $hold] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  report_checks -path_delay min_max -format end -group_path_count 5 -digits 1
  if {$corner eq "slow" && $setup < 0} {
    fail "the top misses setup on its partitions' $corner views"
  }
  if {$corner ne "typical" && $hold < 0} {
    fail "the top misses hold on its partitions' $corner views"
  }
  puts "HANDOFF TIMING PASS"
}

# ------------------------------------------------------------------------------
# unread: ports that the level's own netlist leaves without a load or driver
# ------------------------------------------------------------------------------

proc task_unread {} {
  global handoff partitions
  set level [env_or READBACK_LEVEL ""]
  read_kit_libraries
  if {$level eq "mlse_slice"} {
    foreach partition $partitions {
      read_liberty [need_file $handoff/$partition/${partition}_$::corner.lib "$::corner view of $partition"]
    }
  }
  read_verilog [need_file $handoff/$level/$level.v "netlist of $level"]
  if {[catch {link_design $level} message]} {
    fail "the netlist of $level does not link: $message"
  }
  set unread {}
  foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {[get_property $port direction] eq "input"} {
      set ends [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
    } else {
      set ends {}
      if {[llength $net]} {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
          if {![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend ends $pin
          }
        }
      }
    }
    if {[llength $ends] == 0} {
      lappend unread [get_name $port]
    }
  }
  set channel [open [env_or READBACK_UNREAD ""] w]
  puts $channel [lsort -dictionary $unread]
  close $channel
  puts "handoff-readback: $level netlist: [llength $unread] ports without a load or a driver other than a tie"
  puts "HANDOFF TIMING PASS"
}

# ------------------------------------------------------------------------------
# model: one instance of a level on its own views
# ------------------------------------------------------------------------------

# Every input pin of the model must start a timed path and every output pin
# end one, apart from the ports that the level's netlist leaves unread or
# ties. test_mode is static and reaches only clock gates, so it has none. The clocks are ideal at the pins, so the figures are the model's
# own: clock-to-output and setup and hold at each pin.
proc task_model {} {
  global handoff corner
  set level [env_or READBACK_LEVEL ""]
  read_kit_lefs
  read_kit_libraries
  read_level_views $level
  read_verilog [need_file [env_or READBACK_WRAPPER ""] "wrapper of $level"]
  if {[catch {link_design ${level}_readback} message]} {
    fail "$level does not link on its views: $message"
  }

  set clocks {}
  foreach {name period} {clk 1250 axi_clk 2500} {
    if {[llength [get_ports -quiet $name]]} {
      create_clock -name $name -period $period [get_ports $name]
      lappend clocks $name
    }
  }
  set inputs [get_ports -filter "direction == input"]
  set_input_delay 0 -clock clk [lsearch -all -inline -not -regexp [lmap port $inputs {get_name $port}] {^(clk|axi_clk)$}]
  set_output_delay 0 -clock clk [all_outputs]

  set missing {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in $clocks} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max]
    } else {
      set paths [find_timing_paths -to $port -path_delay max]
    }
    if {[llength $paths] == 0} {
      lappend missing $name
    }
  }

  set arrival 0.0
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1 -sort_by_slack] {
    set arrival [$path data_arrival_time]
  }
  set channel [open [need_file [env_or READBACK_UNREAD ""] "list of unread ports"]]
  set unread [read $channel]
  close $channel
  set untimed {}
  foreach name $missing {
    if {$name ne "test_mode" && $name ni $unread} {
      lappend untimed $name
    }
  }
  puts [format "handoff-readback: model %-11s %-7s latest output %7s ps, %d ports without a timed path" \
    $level $corner [ps $arrival] [llength $missing]]
  if {[llength $untimed]} {
    fail "ports of $level without a timed path: [lrange [lsort -dictionary $untimed] 0 19]"
  }
  puts "HANDOFF TIMING PASS"
}

if {[catch {
  switch -- [env_or READBACK_TASK ""] {
    top     { task_top }
    model   { task_model }
    unread  { task_unread }
    default { fail "READBACK_TASK is not top, unread or model" }
  }
} message]} {
  puts "handoff-readback: error: $message"
  puts "HANDOFF TIMING FAIL"
  exit 1
}
