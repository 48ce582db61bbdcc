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
if {$stage eq "final"} {
  save_image -width $picture_width -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {{Instances/Physical/Fill cell} false} \
    $build_dir/${level}_cells.png
}
