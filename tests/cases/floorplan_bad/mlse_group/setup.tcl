# ============================================================================
#  setup.tcl  Bad group settings: signal routing above M6
# ============================================================================

set group_size      {170 52}
set window_size     {48 220}
set slice_size      {249 240}
set window_origin   {0 0}
set group_origins   {u_group0 {60 168.048} u_group1 {60 112.032} u_group2 {60 56.016} u_group3 {60 0}}
set pin_pitch       0.192
set group_pin_first 2.0
set side_pin_limit  170.0
set channel_limit   12.0
set macro_halo      2.0
set strip_gap       0.5
set east_strip      7.0
set north_strip     8.0
set signal_layers   M2-M7
set clock_layers    M4-M6
set grid_pin_layer  M6
set scan_domains    {{clk 0 1}}
set scan_max        600
set sync_pattern    {*sync*stage?0?*}
