# ============================================================================
#  setup.tcl  Revision B slice settings of the bad case
# ============================================================================

set outline_revision B
set group_size      {170 45}
set window_size     {48 192}
set slice_size      {249 220.8}
set window_origin   {3.024 0}
set group_origins   {u_group0 {58 147.024} u_group1 {58 98.016} u_group2 {58 49.008} u_group3 {58 0}}
set pin_pitch       0.192
set group_pin_first 2.0
set side_pin_limit  170.0
set channel_limit   10.0
set macro_halo      2.0
set strip_gap       0.5
set east_strip      9.0
set north_strip     18.8
