# ============================================================================
#  kit.tcl  ASAP7 kit, corners and stage outputs
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set vt_tags      {R L SL}
set sram_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]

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
}

# Stage outputs
proc write_stage {stage} {
  global build_dir
  write_db     $build_dir/$stage.odb
  write_def    $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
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

# Placement figures for the floorplan check and the datasheet
proc write_place_metrics {file} {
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
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
    } else {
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
  set hold_ss  [worst_paths ss min 5]
  set hold_ff  [worst_paths ff min 5]
  set paths {}
  foreach path $setup_ss {
    lassign $path start end slack
    lappend paths [json_object [list start $start end $end slack_ns $slack]]
  }
  set figures [json_object [list \
    level           $::level \
    stage           placed \
    netlist_md5     [lindex [exec md5sum $::build_dir/synth.v] 0] \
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
    setup_tns_ss_ns [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] \
    hold_wns_ss_ns  [lindex $hold_ss 0 2] \
    hold_wns_ff_ns  [lindex $hold_ff 0 2]]]
  set figures "[string range $figures 0 end-1], \"worst_paths_ss\": \[[join $paths {, }]\]\}"
  set channel [open $file w]
  puts $channel $figures
  close $channel
  puts "metrics: utilization [format %.1f $utilization]% cells $cells setup WNS [lindex $setup_ss 0 2] ns"
}
