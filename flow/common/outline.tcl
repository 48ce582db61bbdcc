# ============================================================================
#  outline.tcl  Revision A and B outlines shared by the three levels
# ============================================================================

# Revision A unless the make flow names another
set outline_revision A
if {[info exists ::env(REVISION)] && $::env(REVISION) ne ""} {
  set outline_revision $::env(REVISION)
}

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

# Nearest x from the given one, stepping one track at a time in direction
# (-1 west, 1 east), at which a macro's pin column keeps 0.21 um from the
# centre of every M5 supply strap (0.12 um wide, VSS 0.192 um east of VDD,
# pitch and offset of the level's grid). A strap over the pin column gets
# an M4-M5 via on the macro's supply rail right behind the pins, whose M4
# enclosure then stands 31 nm from the wire end on the pin (M4.S.2).
proc clear_of_straps {x pin_offset direction} {
  global track_pitch core_x_low grid_m5_pitch grid_m5_offset
  set first_straps [list [expr {$core_x_low + $grid_m5_offset}] \
    [expr {$core_x_low + $grid_m5_offset + 0.192}]]
  for {set step 0} {$step < 46} {incr step} {
    set candidate [expr {$x + $direction * $step * $track_pitch}]
    set pin [expr {$candidate + $pin_offset + 0.012}]
    set clear 1
    foreach first $first_straps {
      set phase [expr {fmod($pin - $first, $grid_m5_pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $grid_m5_pitch}]
      }
      if {min($phase, $grid_m5_pitch - $phase) < 0.21} {
        set clear 0
      }
    }
    if {$clear} {
      return [format %.3f $candidate]
    }
  }
  error "clear_of_straps: no place near $x"
}

# ----------------------------------------------------------------------------
# Partition outlines, channels and strips in microns
# ----------------------------------------------------------------------------

# Revision B gives the north 8% of revision A's height to the equalizer
# slice: shorter groups and window former, narrower channels, a taller
# north strip. The die keeps its width.
set outlines {
  A {
    group_size        {170 48.6}
    window_size       {48 210}
    west_strip        3.0
    west_channel      9.0
    east_channel      12.0
    east_strip        7.0
    north_channel     12.0
    north_strip       8.0
    channel_limit     12.0
    utilization_limit 50.0
  }
  B {
    group_size        {170 43.8}
    window_size       {48 192}
    west_strip        3.0
    west_channel      9.0
    east_channel      10.0
    east_strip        9.0
    north_channel     10.0
    north_strip       11.0
    channel_limit     10.0
    utilization_limit 56.0
  }
}
if {![dict exists $outlines $outline_revision]} {
  error "outline: no revision $outline_revision, only [dict keys $outlines]"
}
dict for {name value} [dict get $outlines $outline_revision] {
  set $name $value
}
set group_gap 4.0

# Slice: west strip, window former, group column and east strip side by
# side, the north channel and strip above the group column
lassign $group_size group_width group_height
lassign $window_size window_width window_height
set column_height [expr {4 * $group_height + 3 * $group_gap}]
set slice_size [list \
  [format %g [expr {$west_strip + $window_width + $west_channel + $group_width + $east_channel + $east_strip}]] \
  [format %g [expr {$column_height + $north_channel + $north_strip}]]]

# Partition origins on the track pitch. The window former stands 3.024 um
# from the west edge, and the groups stand 4 um apart, rounded up, so the
# column ends 0.048 um (A) or 0.024 um (B) into the north channel.
set window_x      [snap_up $west_strip $track_pitch]
set window_origin [list $window_x 0]
set group_x    [snap_up [expr {$west_strip + $window_width + $west_channel}] $track_pitch]
set group_step [snap_up [expr {$group_height + $group_gap}] $track_pitch]
set group_origins {}
foreach index {0 1 2 3} {
  lappend group_origins u_group$index \
    [list $group_x [format %.3f [expr {(3 - $index) * $group_step}]]]
}

# ----------------------------------------------------------------------------
# Boundary pins
# ----------------------------------------------------------------------------

# The group's west pins start here, and the window's sample channel of
# group g repeats them at the height of group g
set pin_pitch       0.192
set group_pin_first 2.0

# Sample inputs on M4, the same row on the slice's west edge and on the
# window former's, so that each of the slice's pins faces its own
set sample_pins  [concat in_valid [bus_bits in_data 192]]
set sample_first 4.0
set sample_pitch 0.816

# Slice pins west and east stay below this height in both revisions
set side_pin_limit 170.0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows keep 2 um from every macro. The west strip's rows keep only 0.5 um
# from the window former, so that they hold the sample buffers and an M5
# supply strap.
set macro_halo 2.0
set strip_gap  0.5
