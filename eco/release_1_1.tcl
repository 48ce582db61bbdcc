# ============================================================================
#  release_1_1.tcl  Metal-only change of the top for release 1.1
# ============================================================================

# Runs on the released final database of one outline (START_DB) and writes
# the changed top to BUILD_DIR. The two register changes use spare gates of
# the top that are already placed and powered, so only wires and vias move:
#   LANE_CFG[l].ADAPT resets to 1   one OR2 sets the shared write term in reset
#   ID reads 0x4D4C0103             one AND2 clears the read term of bit 0 at ID

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

set start_db $::env(START_DB)
set rules    $platform_dir/rcx_patterns.rules
file mkdir $build_dir/reports

read_db $start_db
read_corners {ss ff} $block_views
tree_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/$level/clock.tcl
run_hook settings

set block [ord::get_db_block]
set units [$block getDefUnits]

# ----------------------------------------------------------------------------
# Start, as handed off
# ----------------------------------------------------------------------------

# The netlist of the start database, written as the hand-off writes it, so
# that make can compare its checksum with the hand-off's
write_verilog -remove_cells $filler_cells $build_dir/start.v

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc inst_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {point} {
  global units
  return [format "(%.3f, %.3f)" [expr {[lindex $point 0] / double($units)}] [expr {[lindex $point 1] / double($units)}]]
}

# A spare gate is free while every input is on its region's tie net
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The free spare of one master nearest to a point
proc nearest_spare {master point} {
  set best {}
  foreach inst [inst_named spare_*] {
    if {[master_of $inst] ne $master || ![spare_is_free $inst]} {
      continue
    }
    set gap [distance [centre_of $inst] $point]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq {}} {
    error "eco: no free spare $master"
  }
  return [lindex $best 1]
}

# Nets that carry a register's value (its output inverted once more than
# QN) through the inverters and buffers behind it
proc true_copies {flop} {
  set copies {}
  set front [list [list [[$flop findITerm QN] getNet] 0]]
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item net polarity
    if {$polarity} {
      lappend copies $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(INV|BUF)x} [master_of $inst]]} {
        continue
      }
      set next [expr {[string match INV* [master_of $inst]] ? !$polarity : $polarity}]
      lappend front [list [[$inst findITerm Y] getNet] $next]
    }
  }
  return $copies
}

# The copy whose driver lies nearest to a point
proc nearest_net {nets point} {
  set best {}
  foreach net $nets {
    set gap [distance [centre_of [[driver_of $net] getInst]] $point]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  return [lindex $best 1]
}

proc only {list what} {
  if {[llength $list] != 1} {
    error "eco: [llength $list] matches for $what, expected one"
  }
  return [lindex $list 0]
}

# The spares and their tie nets are marked dont-touch against the layout's
# repairs, so the mark is lifted for the edit and set again
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# ----------------------------------------------------------------------------
# Gates of the change
# ----------------------------------------------------------------------------

set adapt_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [inst_named {u_regs.g_lane*.adapt_q*}]]
if {[llength $adapt_flops] != 4} {
  error "eco: [llength $adapt_flops] ADAPT registers, expected 4"
}
set read_flop  [only [inst_named {u_regs.local_rdata_q\[0\]*}] "the read register of bit 0"]
set id_flop    [only [inst_named {u_regs.d_id$*}] "the ID decode register"]
set reset_flop [only [inst_named {u_reset.rst_regs*}] "the core reset register"]
set id_low     [[$id_flop findITerm QN] getNet]

# ADAPT: each register loads (adapt AND hold) OR write through an AO21,
# whose B input is the write term that the four lanes share and that is
# low in reset. An OR2 of that term and the reset drives the four B inputs
# instead, so the registers load 1 in reset, when their gated clock runs.
set write_term {}
set adapt_gates {}
foreach flop $adapt_flops {
  set gate [[driver_of [[$flop findITerm D] getNet]] getInst]
  if {![string match AO21x* [master_of $gate]]} {
    error "eco: [$flop getName] is driven by [master_of $gate], not an AO21"
  }
  set term [[$gate findITerm B] getNet]
  if {$write_term ne {} && $term ne $write_term} {
    error "eco: the ADAPT registers do not share one write term"
  }
  set write_term $term
  lappend adapt_gates $gate
}
set centre {0 0}
foreach gate $adapt_gates {
  lassign [centre_of $gate] x y
  set centre [list [expr {[lindex $centre 0] + $x / 4}] [expr {[lindex $centre 1] + $y / 4}]]
}
set adapt_or  [nearest_spare OR2x2_ASAP7_75t_R $centre]
set reset_net [nearest_net [true_copies $reset_flop] [centre_of $adapt_or]]

# ID: bit 0 of the read register loads NOT A1 of an OAI22 at the EXEC edge
# and holds through B2, its own QN. A1 is the inverted OR of the bit's read
# terms. An AND2 with the ID decode register's QN clears A1 when ID is
# read, so bit 0 reads 1 there.
set read_gate [[driver_of [[$read_flop findITerm D] getNet]] getInst]
if {![string match OAI22x* [master_of $read_gate]]} {
  error "eco: bit 0 of the read register is driven by [master_of $read_gate], not an OAI22"
}
if {[[$read_gate findITerm B2] getNet] ne [[$read_flop findITerm QN] getNet]} {
  error "eco: the OAI22 of bit 0 does not hold the register through B2"
}
set read_term [[$read_gate findITerm A1] getNet]
set id_and    [nearest_spare AND2x2_ASAP7_75t_R [centre_of $read_gate]]

set spares [list $adapt_or $id_and]
foreach {what inst} [list "ADAPT set" $adapt_or "ID bit 0" $id_and] {
  puts "eco: $what on [$inst getName] ([master_of $inst]) at [um [centre_of $inst]]"
}
puts "eco: reset taken from [$reset_net getName]"

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

# Worst setup slack at SS and hold slack at FF of every path into the
# changed registers and through every net that gains or loses a pin
set old_nets [list $write_term $reset_net $read_term $id_low]
set ends     [concat $adapt_flops $read_flop]

proc slack_through {pins check corner} {
  set path [find_timing_paths -through $pins -path_delay $check -corner $corner]
  if {[llength $path] == 0} {
    return "untimed"
  }
  return [format %.1f [expr {[$path slack] * 1e12}]]
}

proc net_driver_pin {net} {
  set iterm [driver_of $net]
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc end_pin {flop} {
  return [get_pins "[string map {\\ {}} [$flop getName]]/D"]
}

proc timing_table {} {
  global old_nets ends
  set table {}
  foreach flop $ends {
    set pin [end_pin $flop]
    lappend table "end [string map {\\ {}} [$flop getName]]" [slack_through $pin max ss] [slack_through $pin min ff]
  }
  foreach net $old_nets {
    set pin [net_driver_pin $net]
    lappend table "net [$net getName]" [slack_through $pin max ss] [slack_through $pin min ff]
  }
  return $table
}

settle_timing extract_parasitics -ext_model_file $rules -for_timing
set before [timing_table]

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

global_route -start_incremental

set adapt_set [odb::dbNet_create $block eco_adapt_set]
reconnect $adapt_or A $write_term
reconnect $adapt_or B $reset_net
reconnect $adapt_or Y $adapt_set
foreach gate $adapt_gates {
  reconnect $gate B $adapt_set
}

set read_id [odb::dbNet_create $block eco_read_id]
reconnect $id_and A $read_term
reconnect $id_and B $id_low
reconnect $id_and Y $read_id
reconnect $read_gate A1 $read_id

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Only the nets that gained or lost a pin get new guides, lose their wires
# and are routed again; every other wire of the start stays as it is.
global_route -end_incremental

set touched [concat $old_nets [list $adapt_set $read_id]]
foreach spare $spares {
  set tie_net [$block findNet [regsub {_[0-9]+$} [$spare getName] _low]]
  if {[lsearch -exact $touched $tie_net] < 0} {
    lappend touched $tie_net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------

check_placement
set drc_report $build_dir/reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set drc_count [violation_count $drc_report]
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]

write_stage final

settle_timing extract_parasitics -ext_model_file $rules -for_timing
set after [timing_table]
report_stage_timing final
write_metrics final [list drc $drc_count antennas $antennas nets_touched [llength $touched]]

# Spares used, nets routed again and slack before and after, for the
# run record
set channel [open $build_dir/reports/eco_summary.txt w]
puts $channel "# spare cells used: name, cell, centre (um), function"
foreach {inst what} [list $adapt_or "ADAPT set in reset" $id_and "ID bit 0"] {
  puts $channel [format "%-12s %-20s %-20s %s" [$inst getName] [master_of $inst] [um [centre_of $inst]] $what]
}
puts $channel "\n# nets routed again: name, wire length (um)"
foreach net $touched {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [format %.1f [expr {[$wire getLength] / double($units)}]]
  }
  puts $channel [format "%-16s %8s" [$net getName] $length]
}
puts $channel "\n# worst slack (ps): item, setup SS before, after, hold FF before, after"
foreach {item setup_before hold_before} $before {item_after setup_after hold_after} $after {
  puts $channel [format "%-44s %8s %8s %8s %8s" $item $setup_before $setup_after $hold_before $hold_after]
}
foreach net [list $adapt_set $read_id] {
  set pin [net_driver_pin $net]
  puts $channel [format "%-44s %8s %8s %8s %8s" "net [$net getName]" new [slack_through $pin max ss] \
    new [slack_through $pin min ff]]
}
close $channel
puts "eco: [llength $touched] nets routed again, DRC $drc_count, antennas $antennas"
