# ============================================================================
#  picture.tcl  Picture of a placed or routed level, from its DEF
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

set stage $::env(STAGE)
read_kit $block_lefs
read_def $build_dir/$stage.def

# Cells, macros, pins and signal wires, without the supply grid and fillers
save_image -width $picture_width -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} \
  $build_dir/${level}_$stage.png

# Cells and macros alone, without the wires over them
if {$stage eq "final" && ![info exists partitions]} {
  save_image -width $picture_width -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {{Instances/Physical/Fill cell} false} \
    $build_dir/${level}_cells.png
}

# ============================================================================
#  Cells picture of the top
# ============================================================================

# At the top's scale a cell is less than a pixel, and the viewer leaves out
# every cell that small. The top's own cells are highlighted instead, and the
# spares get markers larger than the cells. Highlights and labels work only
# inside the GUI, so gui::show runs the block below in it and closes it again.
# The block runs at global level beside the setup's variables, so its names
# must not clash with them (the setup's spare_regions, for example).
if {$stage eq "final" && [info exists partitions]} {
  gui::show {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    # Highlight groups: green, yellow, cyan and red
    set own_group   0
    set clock_group 1
    set spare_group 2
    set used_group  4

    # Own cells, clock tree and spares, from the database
    set own_cells    0
    set clock_cells  0
    set spare_cells  {}
    set used_spares  {}
    set region_cells {}
    foreach inst [$block getInsts] {

      # Fillers, taps and end caps stay out, as the partitions do
      if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
      }
      set name [$inst getName]

      # A spare is used once any input other than its clock has left the
      # region's tie net
      if {[regexp {^spare_(\d+)_} $name -> region]} {
        set used 0
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
          }
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getName] ne "spare_${region}_low"} {
            set used 1
          }
        }
        if {$used} {
          lappend used_spares $inst
          gui::highlight_inst $name $used_group
        } else {
          lappend spare_cells $inst
          gui::highlight_inst $name $spare_group
        }
        dict lappend region_cells $region $inst
        continue
      }

      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} {
        incr clock_cells
        gui::highlight_inst $name $clock_group
      } else {
        incr own_cells
        gui::highlight_inst $name $own_group
      }
    }

    # Spare markers, enlarged, the used ones last so that they stay on top
    foreach inst [concat $spare_cells $used_spares] {
      set box   [$inst getBBox]
      set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      set color [expr {$inst in $used_spares ? "red" : "cyan"}]
      add_label -position [list $x $y] -anchor center -color $color -size 7 "\u25a0"
    }

    # Region names above each region, the used spares below it
    dict for {region insts} $region_cells {
      set x_min Inf
      set x_max -Inf
      set y_min Inf
      set y_max -Inf
      set used {}
      foreach inst $insts {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin] / double($units))}]
        set x_max [expr {max($x_max, [$box xMax] / double($units))}]
        set y_min [expr {min($y_min, [$box yMin] / double($units))}]
        set y_max [expr {max($y_max, [$box yMax] / double($units))}]
        if {$inst in $used_spares} {
          lappend used [$inst getName]
        }
      }
      add_label -position [list $x_max [expr {$y_max + 1.0}]] -anchor {bottom right} \
        -color cyan -size 9 "spare $region"
      if {[llength $used] > 0} {
        add_label -position [list $x_max [expr {$y_min - 1.0}]] -anchor {top right} \
          -color red -size 9 "used: [join $used {, }]"
      }
    }
    puts "picture: $own_cells own cells, $clock_cells clock tree cells, [llength $spare_cells] free spares"
    puts "picture: [llength $used_spares] used spares [join [lmap inst $used_spares {$inst getName}] {, }]"

    # Caption above the die, legend below it
    set die    [$block getDieArea]
    set die_x  [expr {[$die xMax] / double($units)}]
    set die_y  [expr {[$die yMax] / double($units)}]
    set margin 3.0
    set band   14.0
    add_label -position [list 0 [expr {$die_y + 2.0}]] -anchor {bottom left} -color white -size 10 \
      "$level revision $outline_revision, cells without wires. Spare markers are drawn enlarged."
    set x 0.0
    foreach {color text} {
      green  "own cells"
      yellow "clock tree"
      cyan   "spare cells"
      red    "used spares"
    } {
      add_label -position [list $x [expr {-$band / 2}]] -anchor {left center} -color $color \
        -size 10 "\u25a0 $text"
      set x [expr {$x + 45.0}]
    }

    # Partitions as plain blocks: the abstracts' pins and obstructions go
    # with the layers, their halos with the placement blockages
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
      $build_dir/${level}_cells.png
  } false
}
