# ==============================================================================
#  clock_skew.tcl  Clock insertion delay and skew across the levels
# ==============================================================================

set levels       {mlse_slice mlse_group mlse_window}
set partitions   {u_group0 mlse_group u_group1 mlse_group u_group2 mlse_group u_group3 mlse_group u_window mlse_window}
set sram_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "clock-skew: $message"
  puts "CLOCK SKEW FAIL"
  exit 1
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "missing $what: $path"
  }
  return $path
}

set handoff [env_or SKEW_HANDOFF build/handoff]
set out     [env_or SKEW_OUT build/checks/clock_skew]
set sdc     [env_or SKEW_SDC constraints/mlse_slice_func.sdc]
set corners [env_or SKEW_CORNERS "ss tt ff"]
set threads [env_or SKEW_THREADS 3]
set lib_dir [env_or SKEW_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]

# Bound on the skew between levels, the mean clock arrival at a partition's
# registers less that at the top's. Each level times its ports against the
# mean arrival at its own registers, and sign-off keeps a register on a port
# path within 5% of the clk period of that mean at ASAP7 (more than the
# 30 ps floor at either grade). A path across a boundary carries the skew
# between the levels on top of the 8 ps of hold uncertainty that the
# constraints already give the clock edges, so the levels may differ by 5%
# of the period less 8 ps: 54.5 ps at 1250 ps and 47.6 ps at 1111 ps. The
# measure task records the period of the constraints that it read, and
# SKEW_BOUND_PS overrides the bound.
set bound_share 0.05
set hold_uncertainty 8
set bound [env_or SKEW_BOUND_PS ""]

# Liberty of one corner: the kit's cells in the three flavours, then the
# macros, whose single (typical) view serves every corner
proc read_corner_libraries {corner} {
  global lib_dir sram_masters
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty [need_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz "Liberty file"]
    read_liberty [need_file $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz "Liberty file"]
    read_liberty [need_file $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz "Liberty file"]
    read_liberty [need_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz "Liberty file"]
    read_liberty [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib "Liberty file"]
  }
  foreach master $sram_masters {
    read_liberty [need_file $lib_dir/$master.lib "Liberty file"]
  }
}

proc instance_of {name} {
  foreach {partition level} $::partitions {
    if {[string match "$partition/*" $name]} {
      return $partition
    }
  }
  return top
}

# Figures of a set of registers: count, sum, least and greatest, in ps
proc add_figures {figures key value} {
  if {![dict exists $figures $key]} {
    return [dict set figures $key [list 1 $value $value $value]]
  }
  lassign [dict get $figures $key] count sum low high
  dict set figures $key [list [incr count] [expr {$sum + $value}] \
    [expr {min($low, $value)}] [expr {max($high, $value)}]]
}

proc merge_figures {sets} {
  set count 0
  set sum 0.0
  set low Inf
  set high -Inf
  foreach figures $sets {
    lassign $figures n s l h
    incr count $n
    set sum [expr {$sum + $s}]
    set low [expr {min($low, $l)}]
    set high [expr {max($high, $h)}]
  }
  return [list $count $sum $low $high]
}

proc mean {figures} {
  lassign $figures count sum
  return [expr {$sum / $count}]
}

# ------------------------------------------------------------------------------
# measure
# ------------------------------------------------------------------------------

# The flat slice at one corner: every level's netlist, each SPEF at its
# instances, the top's constraints and propagated clocks
proc task_measure {} {
  global handoff out sdc threads levels partitions
  set corner $::env(SKEW_CORNER)
  file mkdir $out
  set_thread_count $threads
  read_corner_libraries $corner
  foreach level $levels {
    read_verilog [need_file $handoff/$level/$level.v "netlist of $level"]
  }
  link_design mlse_slice

  read_spef [need_file $handoff/mlse_slice/mlse_slice.spef "SPEF of mlse_slice"]
  foreach {instance level} $partitions {
    read_spef -path $instance [need_file $handoff/$level/$level.spef "SPEF of $level"]
  }

  set ::clock_tree_built 1
  read_sdc [need_file $sdc "constraints"]
  set_propagated_clock [all_clocks]

  # Insertion delay of the rising edge at each flop's clock pin, midway
  # between its early and late arrival, which is the delay without OCV
  set figures {}
  foreach clock {clk axi_clk} {
    set pattern "([get_name [get_clocks $clock]] ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      with_output_to_variable report [list report_arrival -digits 4 $pin]
      set at [string first $pattern $report]
      if {$at < 0 || [scan [string range $report [expr {$at + [string length $pattern]}] end] \
            %f:%f early late] != 2} {
        fail "$corner: no arrival of the rising edge of $clock at $name"
      }
      set figures [add_figures $figures [list $clock [instance_of $name]] [expr {($early + $late) / 2}]]
    }
  }
  if {![dict exists $figures {clk top}] || ![dict exists $figures {axi_clk top}]} {
    fail "$corner: clk or axi_clk reaches no register of the top"
  }
  foreach {instance level} $partitions {
    if {![dict exists $figures [list clk $instance]]} {
      fail "$corner: clk reaches no register of $instance"
    }
  }

  set channel [open $out/$corner.result w]
  puts $channel [list set period [get_property [get_clocks clk] period]]
  puts $channel [list set figures $figures]
  close $channel
  dict for {key value} $figures {
    lassign $value count sum low high
    puts [format "clock-skew: %s %-7s %-8s %5d registers  %7.1f %7.1f %7.1f ps" $corner {*}$key \
      $count $low [mean $value] $high]
  }
}

# ------------------------------------------------------------------------------
# summary
# ------------------------------------------------------------------------------

proc task_summary {} {
  global out corners partitions bound bound_share hold_uncertainty
  set failures {}
  set insertion {}
  set skew {}
  set periods {}
  foreach corner $corners {
    source [need_file $out/$corner.result "result of corner $corner (run SKEW_TASK=measure first)"]
    if {![info exists period] || ![string is double -strict $period] || $period <= 0} {
      fail "$corner: the result holds no clk period"
    }
    lappend periods $period
    unset period
  }
  if {[llength [lsort -unique -real $periods]] != 1} {
    fail "the corners were measured at different clk periods: $periods"
  }
  set period [lindex $periods 0]
  if {$bound eq ""} {
    set bound [format %.1f [expr {$bound_share * $period - $hold_uncertainty}]]
  }
  if {![string is double -strict $bound] || $bound < 0} {
    fail "the bound SKEW_BOUND_PS is $bound, not a time in ps"
  }
  foreach corner $corners {
    source $out/$corner.result

    # Insertion delay by level, partition instance and overall
    set clk_sets [dict filter $figures key {clk *}]
    lappend insertion [list $corner clk mlse_slice [dict get $figures {clk top}]]
    foreach level {mlse_group mlse_window} {
      set members {}
      foreach {instance owner} $partitions {
        if {$owner eq $level} {
          lappend members [dict get $figures [list clk $instance]]
        }
      }
      lappend insertion [list $corner clk $level [merge_figures $members]]
      if {[llength $members] > 1} {
        foreach {instance owner} $partitions {
          if {$owner eq $level} {
            lappend insertion [list $corner clk "  $instance" [dict get $figures [list clk $instance]]]
          }
        }
      }
    }
    lappend insertion [list $corner clk all [merge_figures [dict values $clk_sets]]]
    lappend insertion [list $corner axi_clk mlse_slice [dict get $figures {axi_clk top}]]

    # Skew of each partition against the top: the difference of the means,
    # and the widest pair of registers of the two
    set top [dict get $figures {clk top}]
    lassign $top top_count top_sum top_low top_high
    foreach {instance level} $partitions {
      set part [dict get $figures [list clk $instance]]
      lassign $part count sum low high
      set mean_skew [expr {[mean $part] - [mean $top]}]
      set widest [expr {max($high - $top_low, $top_high - $low)}]
      set verdict [expr {abs($mean_skew) <= $bound ? "within" : "over"}]
      lappend skew [list $corner $instance $mean_skew $widest $verdict]
      if {$verdict eq "over"} {
        lappend failures [format "%s: the registers of %s are clocked %+.1f ps from the top's, beyond the bound of %s ps" \
          $corner $instance $mean_skew $bound]
      }
    }
    set axi [dict get $figures {axi_clk top}]
    lappend skew [list $corner "axi_clk" [expr {[mean $axi] - [mean $top]}] {} info]
  }

  puts "Clock insertion delay at the registers, flat slice, propagated clocks (ps)"
  puts ""
  puts [format "  %-6s %-8s %-12s %9s %8s %8s %8s" corner clock registers count min mean max]
  foreach row $insertion {
    lassign $row corner clock name figures
    lassign $figures count - low high
    puts [format "  %-6s %-8s %-12s %9d %8.1f %8.1f %8.1f" $corner $clock $name $count $low [mean $figures] $high]
  }
  puts ""
  puts "Skew of each partition's clk registers against the top's (ps), clk period $period ps, bound $bound ps on the means"
  puts ""
  puts [format "  %-6s %-10s %10s %10s  %s" corner against "mean skew" "widest" verdict]
  foreach row $skew {
    lassign $row corner name mean_skew widest verdict
    if {$verdict eq "info"} {
      puts [format "  %-6s %-10s %+10.1f %10s  %s" $corner $name $mean_skew "" "(axi_clk top registers against clk top registers)"]
    } else {
      puts [format "  %-6s %-10s %+10.1f %10.1f  %s" $corner $name $mean_skew $widest $verdict]
    }
  }
  puts ""
  foreach failure $failures {
    puts "clock-skew: $failure"
  }
  if {[llength $failures] > 0} {
    puts "CLOCK SKEW FAIL"
    exit 1
  }
  puts "CLOCK SKEW PASS"
}

# ------------------------------------------------------------------------------

if {![info exists ::env(SKEW_TASK)]} {
  fail "SKEW_TASK is not set"
}
if {[catch {
  switch -- $::env(SKEW_TASK) {
    measure { task_measure }
    summary { task_summary }
    default { fail "unknown SKEW_TASK $::env(SKEW_TASK)" }
  }
} message options]} {
  puts "clock-skew: error in task $::env(SKEW_TASK): $message"
  puts [dict get $options -errorinfo]
  puts "CLOCK SKEW FAIL"
  exit 1
}
exit 0
