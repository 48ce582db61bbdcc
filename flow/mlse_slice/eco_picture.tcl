# ============================================================================
#  eco_picture.tcl  Picture of the changed top with its new cells
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] common kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

read_kit $block_lefs
read_def $build_dir/final.def

# New cells are far smaller than a pixel at the top's scale, so each gets
# an enlarged marker: red for the mapping gates and lane drivers, yellow
# for the copied cones and the GRAY registers. Labels work only inside the
# GUI, which gui::show opens and closes again.
gui::show {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set mapping 0
  set cones   0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_gray_* $name]} {
      set color red
      incr mapping
    } elseif {[string match eco_* $name] || [string match *gray_q* $name]} {
      set color yellow
      incr cones
    } else {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    add_label -position [list $x $y] -anchor center -color $color -size 7 "\u25a0"
  }
  puts "eco picture: $mapping mapping cells, $cones cone cells and registers"

  set die    [$block getDieArea]
  set die_x  [expr {[$die xMax] / double($units)}]
  set die_y  [expr {[$die yMax] / double($units)}]
  set band   14.0
  add_label -position [list 0 [expr {$die_y + 2.0}]] -anchor {bottom left} -color white -size 10 \
    "$level revision $outline_revision, release 2.1 change. Markers are drawn enlarged."
  add_label -position [list 0 [expr {-$band / 2}]] -anchor {left center} -color red -size 10 \
    "\u25a0 Gray mapping gates and lane drivers"
  add_label -position [list 90 [expr {-$band / 2}]] -anchor {left center} -color yellow -size 10 \
    "\u25a0 GRAY registers and copied cones"
  save_image -width $picture_width -area [list -3 -$band [expr {$die_x + 3}] [expr {$die_y + $band / 2}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $build_dir/${level}_eco.png
} false
