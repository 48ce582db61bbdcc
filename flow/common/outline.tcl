# ============================================================================
#  outline.tcl  Revision A outline shared by the three levels
# ============================================================================

set outline_revision A

# Outlines in microns
set group_size  {140 46}
set window_size {48 196}
set slice_size  {219 216}

# Partition origins in the slice, on the M4 and M5 track pitch of 0.048 um.
# The groups stand 4 um apart, rounded up to that pitch.
set window_origin {0 0}
set group_origins {
  u_group0 {60 150.048}
  u_group1 {60 100.032}
  u_group2 {60 50.016}
  u_group3 {60 0}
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
