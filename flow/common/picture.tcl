# ============================================================================
#  picture.tcl  Picture of a placed level, from its DEF
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

read_kit $block_lefs
read_def $build_dir/placed.def

# Cells, macros and pins, without the supply grid
save_image -width $picture_width -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build_dir/${level}_placed.png
