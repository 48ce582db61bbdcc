# ============================================================================
#  kit.tcl  ASAP7 kit, corners and stage outputs
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set vt_tags      {R L SL}
set sram_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}

# A clock gate in front of an SRAM clock pin drives the pin's 25 fF. The
# synthesized ICGx1 takes about 200 ps there at SS, so the tree stage
# sizes it up.
set sram_gate_cell ICGx5_ASAP7_75t_R
set filler_cells [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]

# The synthesized netlist, which every revision of the outline shares
set netlist_file $build_dir/synth.v
if {[info exists ::env(NETLIST)]} {
  set netlist_file $::env(NETLIST)
}

set_thread_count $::env(PNR_THREADS)

# Kit views
proc read_kit {{block_lefs {}}} {
  global platform_dir vt_tags sram_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# Corners: SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C
set corner_names {ss slow tt typical ff fast}

proc read_corners {corners {block_views {}}} {
  global lib_dir vt_tags sram_masters
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt $vt_tags {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }

    # The SRAM views are typical only, so every corner shares them
    foreach master $sram_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    foreach block $block_views {
      read_liberty -corner $corner [file dirname $::build_dir]/$block/${block}_[dict get $::corner_names $corner].lib
    }
  }
}

# Constraints with 5% OCV and the kit's wire values. Derates that the SDC
# sets win over these.
proc read_constraints {sdc} {
  global platform_dir
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  set_max_transition $::repair_max_transition [current_design]
}

# The repairs keep a tenth of the kit's 320 ps transition limit in hand,
# since the sign-off's extraction can read a weak hold cell's slew a little
# higher than the flow's
set repair_max_transition 288

# Stage outputs. The netlist leaves out the fillers, which have no logic.
proc write_stage {stage} {
  global build_dir filler_cells
  write_db      $build_dir/$stage.odb
  write_def     $build_dir/$stage.def
  write_verilog -remove_cells $filler_cells $build_dir/$stage.v
}

# Stage inputs: the previous stage's database at SS and FF, with the
# level's constraints and layers. Behind the clock tree the port budgets
# count from the mean clock arrival, which the SDC's helper finds once
# ::clock_tree_built is set.
proc load_stage {stage} {
  global build_dir block_views dont_use_cells signal_layers clock_layers
  file mkdir $build_dir/reports
  read_db $build_dir/$stage.odb
  read_corners {ss ff} $block_views
  if {$stage in {floorplan placed}} {
    read_constraints $::env(SDC_FILE)
  } else {
    tree_constraints
  }
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Timing on the parasitics that the arguments make. The constraints are
# read again on them, since the port budgets take the mean clock arrival of
# the moment they are read, and the parasitics once more behind them, as
# the sign-off reads them.
proc settle_timing {args} {
  {*}$args
  tree_constraints
  free_scan_enable
  {*}$args
}

# The functional SDC holds scan_en at 0, which leaves the shift paths
# untimed. Repairs run with the enable free, so that the scan inputs get
# hold repair at both corners; their setup at the functional period is
# trivially met.
proc free_scan_enable {} {
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]] > 0} {
      unset_case_analysis [get_ports $port]
    }
  }
}

# Inputs that the level above cannot buffer get a hold margin of their own
# in the repairs: their -min input delay is lowered by it. Entries of
# port_hold_margins are {clock ports margin}.
proc tighten_port_holds {} {
  foreach {clock ports margin} $::port_hold_margins {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] [get_ports $ports]
  }
}

# Hooks of the router's own commands, where the make flow names a file
proc run_hook {name args} {
  if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
    return {}
  }
  if {[info commands hook_$name] eq ""} {
    source $::env(PNR_HOOKS)
  }
  if {[info commands hook_$name] eq ""} {
    return {}
  }
  return [hook_$name {*}$args]
}

# Macro instances of one master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Worst paths of one corner and check over all path groups, as
# {start end slack_ns}, least slack first
proc worst_paths {corner check count} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $check -corner $corner -group_path_count $count] {
    lappend paths [list [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] \
      [format %.4f [expr {[$path_end slack] * 1e9}]]]
  }
  return [lrange [lsort -real -index 2 $paths] 0 [expr {$count - 1}]]
}

# JSON text of a flat dictionary; values that are lists of dictionaries
# become arrays of objects
proc json_value {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "\"$key\": [json_value $value]"
  }
  return "{[join $fields {, }]}"
}

# Violations in a report of the design rule checker
proc violation_count {report} {
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trimleft $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Signal nets named in a router check's report, the supplies left out
proc violation_nets {report} {
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set name [string map {\\ {}} $name]
      if {$name ni {VDD VSS} && $name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $channel
  return $nets
}

# Figures of a stage for the checks, the run records and the datasheet.
# extra holds further pairs, such as overflow or DRC counts.
proc write_metrics {stage {extra {}}} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set area_unit [expr {double($units) * $units}]
  set core [$block getCoreArea]
  set die  [$block getDieArea]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {$type ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[$master findMTerm SI] ne "NULL"} {
        incr flops
      }
    }
  }
  set core_area [expr {[$core dx] * double([$core dy]) / $area_unit}]
  set die_area  [expr {[$die dx] * double([$die dy]) / $area_unit}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  set setup_ss [worst_paths ss max 20]
  set setup_ff [worst_paths ff max 1]
  set hold_ss  [worst_paths ss min 5]
  set hold_ff  [worst_paths ff min 5]
  set paths {}
  foreach path $setup_ss {
    lassign $path start end slack
    lappend paths [json_object [list start $start end $end slack_ns $slack]]
  }
  set hold_paths {}
  foreach path [lsort -real -index 2 [concat $hold_ss $hold_ff]] {
    lassign $path start end slack
    lappend hold_paths [json_object [list start $start end $end slack_ns $slack]]
  }
  set figures [json_object [concat [list \
    level           $::level \
    stage           $stage \
    netlist_md5     [lindex [exec md5sum $::netlist_file] 0] \
    revision        $::outline_revision \
    date            [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] \
    die_area_um2    [format %.2f $die_area] \
    core_area_um2   [format %.2f $core_area] \
    cell_area_um2   [format %.2f $cell_area] \
    tap_area_um2    [format %.2f $tap_area] \
    macro_area_um2  [format %.2f $macro_area] \
    utilization_pct [format %.2f $utilization] \
    placed_cells    $cells \
    macros          $macros \
    scan_flops      $flops \
    setup_wns_ss_ns [lindex $setup_ss 0 2] \
    setup_tns_ss_ns [format %.4f [expr {[total_negative_slack -max -corner ss] / 1000.0}]] \
    setup_wns_ff_ns [lindex $setup_ff 0 2] \
    hold_wns_ss_ns  [lindex $hold_ss 0 2] \
    hold_wns_ff_ns  [lindex $hold_ff 0 2]] $extra]]
  set figures "[string range $figures 0 end-1], \"worst_paths_ss\": \[[join $paths {, }]\], \"worst_hold\": \[[join $hold_paths {, }]\]\}"
  file mkdir $::build_dir/reports
  set channel [open $::build_dir/reports/${stage}_metrics.json w]
  puts $channel $figures
  close $channel
  puts "metrics: $stage utilization [format %.1f $utilization]% cells $cells\
    setup WNS [lindex $setup_ss 0 2] ns hold WNS [lindex $hold_ss 0 2] / [lindex $hold_ff 0 2] ns $extra"
}

# Timing report of a stage: worst paths at SS, ends of setup at SS and FF,
# ends of hold at SS and FF
proc report_stage_timing {stage} {
  file mkdir $::build_dir/reports
  set report $::build_dir/reports/${stage}_timing.rpt
  report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap} -digits 1 > $report
  report_checks -path_delay max -corner ss -group_path_count 20 -format end -digits 1 >> $report
  report_checks -path_delay max -corner ff -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay min -corner ss -group_path_count 5 -fields {slew cap} -digits 1 >> $report
  report_checks -path_delay min -corner ss -group_path_count 20 -format end -digits 1 >> $report
  report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Rising arrival at a pin at one corner, midway between early and late
proc arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  foreach clock {clk axi_clk} {
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no rising clock arrival at [get_full_name $pin] at $corner"
}

# Setup, then hold repair. The level's hold cells (the kit's delay cells,
# which the bar on the smallest cells takes out) serve the hold repair
# alone: freed for every repair, they were also taken as buffers for slew
# and setup, where an HB1xp67 at a port took 139 ps.
proc repair_setup_and_hold {args} {
  repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap {*}$args
  with_hold_cells repair_timing -hold -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -skip_pin_swap {*}$args
}

proc with_hold_cells {args} {
  if {[info exists ::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  set status [catch {uplevel 1 $args} result]
  if {[info exists ::hold_cells]} {
    set_dont_use $::hold_cells
  }
  return -code $status $result
}
