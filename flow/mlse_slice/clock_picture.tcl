# ============================================================================
#  clock_picture.tcl  Picture of the top's clock trunk and branches
# ============================================================================

source [file join [file dirname [file dirname [info script]]] common kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

read_kit $block_lefs
read_def $build_dir/final.def

# Highlights and labels work only inside the GUI, so gui::show runs the
# block below in it and closes it again
gui::show {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Nets below a net through buffers, inverters and clock gates. A branch
  # root ends the trunk, and its nets are the branch's.
  proc clock_nets_below {net stop_pattern} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
      set net   [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      lappend found $net
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] || [string match $stop_pattern [$inst getName]]} {
          continue
        }
        if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    return $found
  }

  # Trunk red, north branch green, the groups' branches yellow, axi_clk cyan
  set groups [dict create trunk 4 north 0 group 1 axi 2]
  set counts [dict create]
  foreach {kind nets} [list \
      trunk [clock_nets_below [[$block findBTerm clk] getNet] clk_branch_*_buffer] \
      axi   [clock_nets_below [[$block findBTerm axi_clk] getNet] {}]] {
    foreach net $nets {
      gui::highlight_net [$net getName] [dict get $groups $kind]
    }
    dict set counts $kind [llength $nets]
  }
  foreach root [$block getInsts] {
    if {![regexp {^clk_branch_(.*)_buffer$} [$root getName] -> branch]} {
      continue
    }
    set kind [expr {$branch eq "north" ? "north" : "group"}]
    set nets [clock_nets_below [[$root findITerm Y] getNet] {}]
    foreach net $nets {
      gui::highlight_net [$net getName] [dict get $groups $kind]
    }
    dict incr counts $kind [llength $nets]
  }
  puts "clock picture: [join [lmap {kind count} $counts {format "%s %d nets" $kind $count}] {, }]"

  # Caption above the die, legend below it
  set die    [$block getDieArea]
  set die_x  [expr {[$die xMax] / double($units)}]
  set die_y  [expr {[$die yMax] / double($units)}]
  set margin 3.0
  set band   14.0
  add_label -position [list 0 [expr {$die_y + 2.0}]] -anchor {bottom left} -color white -size 10 \
    "$level revision $outline_revision, clock nets of the final layout"
  set x 0.0
  foreach {color text} {
    red    "clk trunk and stages"
    green  "north branch"
    yellow "groups' branches"
    cyan   "axi_clk"
  } {
    add_label -position [list $x [expr {-$band / 2}]] -anchor {left center} -color $color \
      -size 10 "\u25a0 $text"
    set x [expr {$x + 55.0}]
  }

  # Partitions and cells as plain outlines, without their layers
  set layers_off {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend layers_off -display_option [list Layers/[$layer getName] false]
    }
  }
  save_image -width $picture_width \
    -area [list -$margin -$band [expr {$die_x + $margin}] [expr {$die_y + $band / 2}]] \
    {*}$layers_off -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Blockages/Placement} false} \
    $build_dir/${level}_clock.png
} false
