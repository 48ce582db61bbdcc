# ============================================================================
#  outline.tcl  Revision A outline shared by the three levels
# ============================================================================

set outline_revision A

# Kit grid: placement site and row, and the M4 and M5 track pitch on which
# partition origins and macro bottoms lie
set site_width   0.054
set row_height   0.27
set track_pitch  0.048

proc snap_down {value pitch} {
  return [format %.3f [expr {floor($value / $pitch + 1e-6) * $pitch}]]
}

proc snap_up {value pitch} {
  return [format %.3f [expr {ceil($value / $pitch - 1e-6) * $pitch}]]
}

# Core of a partition: one row and two sites kept free at every edge, so
# that no cell reaches past the boundary
proc inset_core {size} {
  global site_width row_height
  lassign $size width height
  set x_low  [expr {2 * $site_width}]
  set sites  [expr {int(floor(($width - 2 * $x_low) / $site_width + 1e-6))}]
  set rows   [expr {int(floor(($height - 2 * $row_height) / $row_height + 1e-6))}]
  return [list [format %.3f $x_low] [format %.3f $row_height] \
    [format %.3f [expr {$x_low + $sites * $site_width}]] \
    [format %.3f [expr {$row_height + $rows * $row_height}]]]
}

# Left edge, nearest to x, at which a macro's column of M4 pins
# (pin_offset from the edge, one track wide) lies midway between two M5
# tracks. The router then leaves every pin on M4. A via on a pin needs an
# M4 patch for the minimum area, which runs into the macro's own supply
# rails 0.024 um behind the pins.
proc between_tracks {x pin_offset} {
  global track_pitch
  set pin_width 0.024
  set midway    [expr {0.012 + $track_pitch / 2}]
  set target    [expr {fmod($midway - $pin_width / 2 - $pin_offset, $track_pitch)}]
  if {$target < 0} {
    set target [expr {$target + $track_pitch}]
  }
  return [format %.3f [expr {$target + $track_pitch * round(($x - $target) / $track_pitch)}]]
}

# Partition outlines in microns
set group_size  {170 52}
set window_size {48 220}

# Slice channels and strips
set west_channel  12.0
set east_channel  12.0
set east_strip    7.0
set north_channel 12.0
set north_strip   8.0
set group_gap     4.0

# Slice: window former, group column and east strip side by side, the
# north channel and strip above the group column
lassign $group_size group_width group_height
lassign $window_size window_width window_height
set column_height [expr {4 * $group_height + 3 * $group_gap}]
set slice_size [list \
  [format %g [expr {$window_width + $west_channel + $group_width + $east_channel + $east_strip}]] \
  [format %g [expr {$column_height + $north_channel + $north_strip}]]]

# Partition origins. The groups stand 4 um apart, rounded up to the track
# pitch, so the column ends 0.048 um into the north channel.
set window_origin {0 0}
set group_x    [snap_up [expr {$window_width + $west_channel}] $track_pitch]
set group_step [snap_up [expr {$group_height + $group_gap}] $track_pitch]
set group_origins {}
foreach index {0 1 2 3} {
  lappend group_origins u_group$index \
    [list $group_x [format %.3f [expr {(3 - $index) * $group_step}]]]
}

# Boundary pins: the group's west pins start here, and the window's sample
# channel of group g repeats them at the height of group g
set pin_pitch       0.192
set group_pin_first 2.0

# Slice pins west and east stay below this height for revision B
set side_pin_limit 170.0

# Channels
set channel_limit 12.0
set macro_halo    2.0
