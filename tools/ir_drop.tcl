# ============================================================================
#  ir_drop.tcl  Static IR drop of one level
# ============================================================================

proc fail {message} {
  puts "ir_drop: $message"
  puts "IR DROP FAIL"
  exit 1
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "missing $what: $path"
  }
  return $path
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {LEVEL BUILD_DIR SDC_FILE IR_DIR IR_VCD IR_SCOPES} {
  if {[env_or $name ""] eq ""} {
    fail "$name is not set"
  }
}

# ----------------------------------------------------------------------------
# Kit, level settings and inputs
# ----------------------------------------------------------------------------

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
source $repo_dir/flow/common/kit.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

set ir_dir     $::env(IR_DIR)
set vcd        [need_file $::env(IR_VCD) "workload dump"]
set scopes     $::env(IR_SCOPES)
set limits     [need_file [env_or IR_LIMITS $repo_dir/signoff/$level.limits.toml] "limits"]
set feed_pitch [env_or IR_FEED_PITCH 21.6]
file mkdir $ir_dir

need_file $build_dir/final.odb "final database"
need_file $::env(SDC_FILE) "constraints"
foreach block $block_views {
  need_file [file dirname $build_dir]/$block/${block}_typical.lib "typical view of $block"
}

# Share of the supply and macro powers from the level's limits. A share
# given in IR_SHARE_PCT wins over the file's.
set share_pct {}
set macro_mw  {}
set channel [open $limits]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
    set share_pct $value
  }
  if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $channel
set share_pct [env_or IR_SHARE_PCT $share_pct]
if {$share_pct eq ""} {
  fail "$limits gives no ir_drop_pct"
}

# Powers of the partitions' instances, from their own runs
set partition_power {}
foreach path [env_or IR_PARTITION_POWER ""] {
  set channel [open [need_file $path "partition power"]]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set partition_power {*}$line
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

# Power is taken at TT, 0.7 V and 25 C, the nominal supply against which
# the shares are set; SS only bounds timing.
set supply_volts 0.7

read_db $build_dir/final.odb
read_corners {tt} $block_views
tree_constraints
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Workload activity and power
# ----------------------------------------------------------------------------

# Standard cell power in watts as {internal switching leakage}. The macro
# group is left out, since the macros take the powers of the limits.
proc cell_power {} {
  set groups [sta::design_power [sta::find_corner tt]]
  set power {}
  foreach index {0 1 2} {
    lappend power [expr {[lindex $groups $index] - [lindex $groups [expr {16 + $index}]]}]
  }
  return $power
}

proc sum {values} {
  return [tcl::mathop::+ 0.0 {*}$values]
}

# Each macro's power in watts: the limits' figure for an SRAM, a
# partition's own run for a partition
set macro_power {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $macro_mw $master]} {
    dict set macro_power $name [expr {[dict get $macro_mw $master] * 1e-3}]
  } elseif {[dict exists $partition_power $name]} {
    dict set macro_power $name [dict get $partition_power $name]
  } else {
    fail "no power for macro $name ($master)"
  }
}
set macros_watts [sum [dict values $macro_power]]

# The netlist plays the workload's inputs at its ports, once for each
# instance of the level in the slice
set scope_power {}
foreach scope $scopes {
  if {[catch {report_power_profile -input_vcd $vcd -scope $scope -scene tt} message]} {
    fail "activity of $scope: $message"
  }
  dict set scope_power $scope [cell_power]
}

# The drop is judged on the instance of highest power
set worst_scope [lindex $scopes 0]
foreach scope $scopes {
  if {[sum [dict get $scope_power $scope]] > [sum [dict get $scope_power $worst_scope]]} {
    set worst_scope $scope
  }
}
if {$worst_scope ne [lindex $scopes end]} {
  report_power_profile -input_vcd $vcd -scope $worst_scope -scene tt
}
report_power -corner tt > $ir_dir/power.rpt

# Each instance's power as the level above reads it
set channel [open $ir_dir/instance_power.txt w]
foreach scope $scopes {
  puts $channel [format "%s %.6e" [lindex [split $scope /] end] \
    [expr {[sum [dict get $scope_power $scope]] + $macros_watts}]]
}
close $channel

foreach {name watts} $macro_power {
  set_pdnsim_inst_power -inst $name -power $watts -corner tt
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Sources along each supply pin of the top supply layer, a square of side
# size every step. A partition is fed over the whole of its M6 pins. The
# top is fed on its M7 straps every feed_pitch, where the straps of the
# chip's grid above cross them.
proc write_feeds {file net layer step size volts} {
  global block dbu
  set channel [open $file w]
  set count 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set x_low  [expr {[$box xMin] / double($dbu)}]
      set x_high [expr {[$box xMax] / double($dbu)}]
      set y_low  [expr {[$box yMin] / double($dbu)}]
      set y_high [expr {[$box yMax] / double($dbu)}]
      set strap_size [expr {$size eq "strap" ? min($x_high - $x_low, $y_high - $y_low) : $size}]
      if {$x_high - $x_low > $y_high - $y_low} {
        set y [expr {($y_low + $y_high) / 2.0}]
        for {set x [expr {$x_low + $step / 2.0}]} {$x < $x_high} {set x [expr {$x + $step}]} {
          puts $channel [format "%.4f, %.4f, %.4f, %.3f" $x $y $strap_size $volts]
          incr count
        }
      } else {
        set x [expr {($x_low + $x_high) / 2.0}]
        for {set y [expr {$y_low + $step / 2.0}]} {$y < $y_high} {set y [expr {$y + $step}]} {
          puts $channel [format "%.4f, %.4f, %.4f, %.3f" $x $y $strap_size $volts]
          incr count
        }
      }
    }
  }
  close $channel
  return $count
}

if {$grid_pin_layer eq "M6"} {
  set feed_step $grid_m5_pitch
  set feed_size $grid_m5_pitch
  set feed_text "whole $grid_pin_layer pins"
} else {
  set feed_step $feed_pitch
  set feed_size strap
  set feed_text "$grid_pin_layer straps every $feed_pitch um"
}

# ----------------------------------------------------------------------------
# Static drop of each rail
# ----------------------------------------------------------------------------

# Worst pin of a rail's voltage file, as {drop_volts instance x y}
proc worst_pin {file ground} {
  global supply_volts
  set channel [open $file]
  gets $channel
  set worst {-1 {} 0 0}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-2 end] x y volts
    set drop [expr {$ground ? $volts : $supply_volts - $volts}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop [join [lrange $fields 0 end-5] ,] $x $y]
    }
  }
  close $channel
  return $worst
}

set results {}
foreach {net volts ground} [list VDD $supply_volts 0 VSS 0.0 1] {
  set feeds [file join $ir_dir $net.vsrc]
  set count [write_feeds $feeds $net $grid_pin_layer $feed_step $feed_size $volts]
  if {$count == 0} {
    fail "$net has no pin on $grid_pin_layer"
  }
  set_pdnsim_net_voltage -net $net -voltage $volts -corner tt
  if {[catch {analyze_power_grid -net $net -corner tt -vsrc $feeds \
      -voltage_file $ir_dir/$net.voltage.csv -error_file $ir_dir/$net.errors.rpt} message]} {
    fail "analysis of $net failed: $message"
  }
  lassign [worst_pin $ir_dir/$net.voltage.csv $ground] drop instance x y
  if {$drop < 0} {
    fail "analysis of $net wrote no pin voltages"
  }
  set percent [expr {100.0 * $drop / $supply_volts}]
  lappend results [list $net $count [expr {1e3 * $drop}] $percent $instance $x $y \
    [expr {$percent <= $share_pct ? "pass" : "FAIL"}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lassign [dict get $scope_power $worst_scope] internal switching leakage
set total [expr {$internal + $switching + $leakage + $macros_watts}]

set lines {}
lappend lines "ir_drop: $level at TT, [format %.2f $supply_volts] V, fed on the $feed_text"
lappend lines "ir_drop: activity of the workload at [lindex [split $worst_scope /] end]"
lappend lines ""
lappend lines [format "%-26s %10s" "Power" "mW"]
foreach {label watts} [list Internal $internal Switching $switching Leakage $leakage \
    "Macros and partitions" $macros_watts Total $total] {
  lappend lines [format "%-26s %10.3f" $label [expr {1e3 * $watts}]]
}
if {[llength $scopes] > 1} {
  lappend lines ""
  lappend lines [format "%-26s %10s" "Instance" "Total mW"]
  foreach scope $scopes {
    lappend lines [format "%-26s %10.3f" [lindex [split $scope /] end] \
      [expr {1e3 * ([sum [dict get $scope_power $scope]] + $macros_watts)}]]
  }
}
lappend lines ""
lappend lines [format "%-5s %7s %10s %8s %8s  %-8s %s" Rail Feeds "Drop (mV)" "Drop %" "Share %" Verdict "Worst pin (um)"]
set failed 0
foreach result $results {
  lassign $result net count drop_mv percent instance x y verdict
  lappend lines [format "%-5s %7d %10.3f %8.3f %8.2f  %-8s %s (%.2f, %.2f)" \
    $net $count $drop_mv $percent $share_pct $verdict $instance $x $y]
  if {$verdict ne "pass"} {
    set failed 1
  }
}
lappend lines ""
lappend lines [expr {$failed ? "IR DROP FAIL" : "IR DROP PASS"}]

set channel [open $ir_dir/ir_drop.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit $failed
