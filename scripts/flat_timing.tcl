# ==============================================================================
#  flat_timing.tcl  Flat timing of the slice across its partitions
# ==============================================================================

set levels {mlse_slice mlse_group mlse_window}
set instances {mlse_slice {} mlse_group {u_group0 u_group1 u_group2 u_group3} mlse_window {u_window}}
set partitions {u_group0 u_group1 u_group2 u_group3 u_window}
set modes {func shift}
set corners {ss ff}
set sram_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat-timing: $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "missing $what: $path"
  }
  return $path
}

set build     [env_or FLAT_BUILD build]
set out       [env_or FLAT_OUT build/checks/flat_timing]
set stages    [env_or FLAT_STAGES "final routed cts placed"]
set handoff   [env_or FLAT_HANDOFF build/handoff]
set sdc_dir   [env_or FLAT_SDC_DIR constraints]
set threads   [env_or FLAT_THREADS 3]
set cross_n   [env_or FLAT_CROSS_PATHS 200]

# Setup must keep the levels' 20 ps goal, the room that later changes of
# the layout can spend; hold must be met
set setup_margin [env_or FLAT_SETUP_MARGIN 0.020]
set lib_dir   [env_or FLAT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set platform  [env_or FLAT_PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]

# Liberty of one corner: the kit's cells in the three flavours, then the
# macros, whose single (typical) view serves every corner
proc corner_libraries {corner} {
  global lib_dir sram_masters
  set tag [string toupper $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $sram_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc read_corner_libraries {corner} {
  foreach file [corner_libraries $corner] {
    need_file $file "Liberty file"
    read_liberty $file
  }
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# ------------------------------------------------------------------------------
# plan
# ------------------------------------------------------------------------------

proc task_plan {} {
  global levels build stages out modes corners sdc_dir handoff
  file mkdir $out
  set plan {}
  set post_tree 1
  foreach level $levels {
    set stage {}
    foreach candidate $stages {
      if {[file isfile $build/$level/$candidate.v]} {
        set stage $candidate
        break
      }
    }
    if {$stage eq {}} {
      fail "no netlist of $level: none of [join [lmap s $stages {string cat $build/$level/$s.v}] {, }]"
    }
    if {$stage in {floorplan placed synth}} {
      set post_tree 0
    }

    # The final stage is timed on the hand-off's netlist and SPEF, which
    # are extracted from its database; an earlier stage on wires estimated
    # from its placement
    set spef {}
    set odb {}
    if {$stage eq "final"} {
      set kind extracted
      set netlist [need_file $handoff/$level/$level.v "hand-off netlist of $level (make handoff-$level)"]
      set file [need_file $handoff/$level/$level.spef "hand-off SPEF of $level (make handoff-$level)"]
      foreach input [list $netlist $file] {
        if {[file mtime $input] < [file mtime $build/$level/final.odb]} {
          fail "$input is older than $build/$level/final.odb (make handoff-$level)"
        }
      }
      foreach corner $corners {
        dict set spef $corner $file
      }
    } elseif {[file isfile $build/$level/$stage.odb]} {
      set kind estimated
      set netlist $build/$level/$stage.v
      set odb $build/$level/$stage.odb
      foreach corner $corners {
        dict set spef $corner $out/${level}_${stage}_estimated.spef
      }
    } else {
      set kind none
      set netlist $build/$level/$stage.v
    }
    dict set plan $level [dict create stage $stage netlist $netlist parasitics $kind spef $spef odb $odb]
    puts [format "flat-timing: %-12s stage %-8s netlist %s, parasitics %s%s" $level $stage $netlist $kind \
      [expr {$kind eq "estimated" ? " from $odb" : $kind eq "extracted" ? " in [dict get $spef ss]" : ""}]]
  }
  foreach mode $modes {
    need_file $sdc_dir/mlse_slice_$mode.sdc "constraints"
  }
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      need_file $file "Liberty file"
    }
  }
  set channel [open $out/plan.tcl w]
  puts $channel "set plan {$plan}"
  puts $channel "set propagated $post_tree"
  close $channel
  puts "flat-timing: clocks [expr {$post_tree ? {propagated (every level is past its clock tree)} : {ideal (a level is not past its clock tree)}}]"
}

proc read_plan {} {
  global out
  need_file $out/plan.tcl "plan (run FLAT_TASK=plan first)"
  uplevel #0 [list source $out/plan.tcl]
}

# ------------------------------------------------------------------------------
# estimate
# ------------------------------------------------------------------------------

proc task_estimate {} {
  global plan platform threads
  read_plan
  set level $::env(FLAT_LEVEL)
  set entry [dict get $::plan $level]
  if {[dict get $entry parasitics] ne "estimated"} {
    puts "flat-timing: $level needs no estimate"
    return
  }
  set_thread_count $threads
  read_corner_libraries ss
  read_db [need_file [dict get $entry odb] "database"]
  source [need_file $platform/setRC.tcl "wire values"]
  set target [dict get [dict get $entry spef] ss]
  file delete -force $target
  estimate_parasitics -placement -spef_file $target
  if {![file isfile $target] || [file size $target] == 0} {
    fail "$level: estimate_parasitics wrote no $target"
  }
  puts "flat-timing: $level parasitics estimated from [dict get $entry odb] into $target"
}

# ------------------------------------------------------------------------------
# time
# ------------------------------------------------------------------------------

proc level_of {name} {
  foreach partition $::partitions {
    if {[string match "$partition/*" $name]} {
      return $partition
    }
  }
  return top
}

proc path_records {ends kind} {
  set records {}
  foreach path_end $ends {
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end endpoint]]
    lappend records [list [ns [$path_end slack]] [level_of $start] [level_of $end] $start $end $kind]
  }
  return $records
}

# Paths across each partition's boundary, through its input pins and
# through its output pins, clock pins aside, scan pins apart: the worst
# path of each pair of levels (top or partition instance, start -> end)
# and kind (data or scan)
proc cross_paths {check count} {
  global partitions
  set all {}
  foreach partition $partitions {
    foreach direction {input output} {
      foreach kind {data scan} {
        set pins {}
        foreach pin [get_pins $partition/*] {
          set name [get_full_name $pin]
          if {[regexp {/(clk|axi_clk)$} $name] || [get_property $pin direction] ne $direction} {
            continue
          }
          set is_scan [regexp {/(scan_in|scan_out|scan_en|test_mode)(\[\d+\])?$} $name]
          if {$is_scan == ($kind eq "scan")} {
            lappend pins $pin
          }
        }
        if {[llength $pins] == 0} {
          continue
        }
        set ends [find_timing_paths -through $pins -path_delay $check -group_path_count $count \
          -endpoint_path_count 1 -sort_by_slack]
        foreach record [path_records $ends $kind] {
          if {[lindex $record 1] ne [lindex $record 2]} {
            lappend all $record
          }
        }
      }
    }
  }
  if {[llength $all] == 0} {
    fail "no path crosses a partition's boundary"
  }
  set worst [dict create]
  foreach record [lsort -real -index 0 $all] {
    set key [list [lindex $record 5] [lindex $record 1] [lindex $record 2]]
    if {![dict exists $worst $key]} {
      dict set worst $key $record
    }
  }
  return [lsort -real -index 0 [dict values $worst]]
}

# The slice's port budgets count from the mean clock arrival at the top's
# own registers, as in the top's sign-off run, where the partitions are
# views without registers. In the flat netlist the sign-off helper would
# take the mean over every level's registers, so the constraints are read
# with its source line left out and the reference register chosen here
# from the top's registers alone.
proc top_port_constraints {sdc copy} {
  set source [open $sdc]
  set target [open $copy w]
  set dropped 0
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  if {$dropped != 1} {
    fail "$sdc: expected one line that sources the port budget helper, found $dropped"
  }
  return $copy
}

proc at_mean_arrival {clock} {
  if {!$::propagated} {
    return [list -clock $clock]
  }
  set_propagated_clock [get_clocks $clock]
  set pattern "([get_name [get_clocks $clock]] ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $::partitions} {
      continue
    }
    with_output_to_variable report [list report_arrival -digits 4 $pin]
    set at [string first $pattern $report]
    if {$at < 0 || [scan [string range $report [expr {$at + [string length $pattern]}] end] \
          %f:%f early late] != 2} {
      fail "no arrival of the rising edge of $clock at $name"
    }
    lappend arrivals [list $pin $name [expr {($early + $late) / 2}]]
  }
  if {[llength $arrivals] == 0} {
    fail "$clock reaches no register of the top"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 2}]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 2] - $mean)}] [lindex $entry 1] [lindex $entry 0]}]
  set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts [format "flat-timing: %s budgets count from %s, %.1f ps from the mean of %d top registers" \
    $clock [lindex $chosen 1] [lindex $chosen 0] [llength $arrivals]]
  return [list -clock $clock -reference_pin [lindex $chosen 2]]
}

proc task_time {} {
  global plan threads out sdc_dir cross_n
  read_plan
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set_thread_count $threads
  read_corner_libraries $corner
  foreach level [dict keys $::plan] {
    read_verilog [need_file [dict get $::plan $level netlist] "netlist of $level"]
  }
  link_design mlse_slice

  # Parasitics: the top's SPEF as it is, a partition's at each instance
  set notes {}
  foreach level [dict keys $::plan] {
    set entry [dict get $::plan $level]
    set kind [dict get $entry parasitics]
    if {$kind eq "none"} {
      lappend notes "$level: no parasitics (no SPEF and no database of stage [dict get $entry stage]): wires count as nothing"
      continue
    }
    set file [need_file [dict get [dict get $entry spef] $corner] "SPEF of $level"]
    set paths [dict get $::instances $level]
    if {[llength $paths] == 0} {
      read_spef $file
    } else {
      foreach path $paths {
        read_spef -path $path $file
      }
    }
    lappend notes "$level: $kind parasitics from $file[expr {[llength $paths] ? " at [join $paths {, }]" : ""}]"
  }

  if {$::propagated} {
    set ::clock_tree_built 1
  }
  read_sdc [top_port_constraints [need_file $sdc_dir/mlse_slice_$mode.sdc "constraints"] $out/constraints_$mode.sdc]
  if {$::propagated} {
    set_propagated_clock [all_clocks]
  }

  # The partitions' constraints give the SRAMs, which have a typical view
  # only, twice the derate; the top's constraints do not reach them
  foreach master $::sram_masters {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
  }

  set result [dict create mode $mode corner $corner propagated $::propagated notes $notes]
  set checks [expr {$corner eq "ss" ? {max min} : {min}}]
  foreach check $checks {
    set worst [sta::worst_slack_cmd $check]
    if {abs($worst) > 1e-3} {
      fail "$mode $corner: no constrained [expr {$check eq {max} ? {setup} : {hold}}] path"
    }
    dict set result $check [dict create \
      wns [ns $worst] \
      tns [ns [sta::total_negative_slack_cmd $check]] \
      violations [sta::endpoint_violation_count $check] \
      cross [cross_paths $check $cross_n]]
  }

  set report $out/${mode}_${corner}.rpt
  set channel [open $report w]
  puts $channel "Flat timing of mlse_slice, mode $mode, corner $corner"
  foreach note $notes {
    puts $channel "  $note"
  }
  close $channel
  foreach check $checks {
    report_checks -path_delay $check -group_path_count 5 -format end -digits 1 >> $report
    report_checks -path_delay $check -digits 1 -fields {slew cap} >> $report
  }

  set channel [open $out/${mode}_${corner}.result w]
  puts $channel "set result {$result}"
  close $channel
  foreach check $checks {
    set figures [dict get $result $check]
    puts [format "flat-timing: %-5s %s %-5s WNS %9s ns  TNS %10s ns  %5d violating endpoints" $mode $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] [dict get $figures wns] [dict get $figures tns] \
      [dict get $figures violations]]
  }
}

# ------------------------------------------------------------------------------
# summary
# ------------------------------------------------------------------------------

proc task_summary {} {
  global out modes corners
  read_plan
  set failures {}
  puts "Flat timing of mlse_slice across its partitions"
  dict for {level entry} $::plan {
    puts [format "  %-12s stage %-8s parasitics %-9s %s" $level [dict get $entry stage] \
      [dict get $entry parasitics] [dict get $entry netlist]]
    switch -- [dict get $entry parasitics] {
      extracted { puts "               (extracted: [dict get $entry spef ss], one model for every corner)" }
      estimated { puts "               (estimated from the placement of [dict get $entry odb])" }
      none      { puts "               (no SPEF and no database: its wires are not counted)" }
    }
  }
  puts "  clocks [expr {$::propagated ? {propagated} : {ideal: the levels are before their clock trees}}]"
  puts "  SRAMs timed with their typical view at every corner, derated by 10%"
  puts "  setup must keep $::setup_margin ns, hold must be met"
  puts ""
  puts [format "  %-5s %-6s %-5s %10s %11s %6s" mode corner check "WNS (ns)" "TNS (ns)" ends]
  set cross_lines {}
  foreach mode $modes {
    foreach corner $corners {
      set file $out/${mode}_${corner}.result
      if {![file isfile $file]} {
        lappend failures "no result of $mode at $corner ($file)"
        continue
      }
      source $file
      foreach check {max min} {
        if {![dict exists $result $check]} {
          continue
        }
        set figures [dict get $result $check]
        set name [expr {$check eq "max" ? "setup" : "hold"}]
        puts [format "  %-5s %-6s %-5s %10s %11s %6d" $mode $corner $name [dict get $figures wns] \
          [dict get $figures tns] [dict get $figures violations]]
        if {[dict get $figures wns] < 0} {
          lappend failures "$mode $name at $corner: worst slack [dict get $figures wns] ns, TNS [dict get $figures tns] ns, [dict get $figures violations] endpoints"
        } elseif {$check eq "max" && [dict get $figures wns] < $::setup_margin} {
          lappend failures "$mode $name at $corner: worst slack [dict get $figures wns] ns, below the setup margin of $::setup_margin ns"
        }
        lappend cross_lines "  $mode $name at $corner:"
        foreach record [dict get $figures cross] {
          lassign $record slack from to start end kind
          lappend cross_lines [format "    %9s ns  %-4s %-8s -> %-8s  %s -> %s" $slack $kind $from $to $start $end]
        }
        if {[llength [dict get $figures cross]] == 0} {
          lappend cross_lines "    none"
        }
      }
    }
  }
  puts ""
  puts "Worst path across a partition's boundary for each pair of levels (start -> end), data and scan apart"
  puts [join $cross_lines \n]
  puts ""
  foreach failure $failures {
    puts "flat-timing: $failure"
  }
  if {[llength $failures] > 0} {
    puts "FLAT TIMING FAIL"
    exit 1
  }
  puts "FLAT TIMING PASS"
}

# ------------------------------------------------------------------------------

if {![info exists ::env(FLAT_TASK)]} {
  fail "FLAT_TASK is not set"
}
if {[catch {
  switch -- $::env(FLAT_TASK) {
    plan     { task_plan }
    estimate { task_estimate }
    time     { task_time }
    summary  { task_summary }
    default  { fail "unknown FLAT_TASK $::env(FLAT_TASK)" }
  }
} message options]} {
  puts "flat-timing: error in task $::env(FLAT_TASK): $message"
  puts [dict get $options -errorinfo]
  puts "FLAT TIMING FAIL"
  exit 1
}
exit 0
