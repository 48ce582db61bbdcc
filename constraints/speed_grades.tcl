# ==============================================================================
#  speed_grades.tcl  Clock periods and port budgets of each speed grade
# ==============================================================================

# Times in ps. Every level's constraints source this file, so every grade
# takes its figures from here. SPEED_GRADE (800mhz, 900mhz or 1000mhz)
# selects the grade, unless the constraints that source the file set
# speed_grade first.

if {![info exists speed_grade]} {
  set speed_grade $::env(SPEED_GRADE)
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set grade_clocks {
  800mhz  {clk 1250 axi_clk 2500}
  900mhz  {clk 1111 axi_clk 2222}
  1000mhz {clk 1000 axi_clk 2000}
}
if {![dict exists $grade_clocks $speed_grade]} {
  error "speed grade '$speed_grade' is not one of [dict keys $grade_clocks]"
}
set clk_period   [dict get $grade_clocks $speed_grade clk]
set axi_period   [dict get $grade_clocks $speed_grade axi_clk]
set shift_period 10000

# ------------------------------------------------------------------------------
# Slice ports
# ------------------------------------------------------------------------------

# The neighbours' own delays, the same at every grade
set west_input_delay  560
set east_output_delay 500
set axi_port_delay    1250
set scan_port_delay   4000

# ------------------------------------------------------------------------------
# Partition ports
# ------------------------------------------------------------------------------

# A channel between two partitions is registered on both sides. The top's
# buffers and wire between them keep 150 ps at every grade, and the sender
# and receiver share the rest of the period equally, so each side sees
# half the period plus 150 ps outside (700 ps at 1250, 631 ps at 1111,
# 575 ps at 1000).
set channel_wire  150
set channel_delay [expr {int(ceil(($clk_period + $channel_wire) / 2.0))}]

# A partition's scan pins in functional mode carry the slice's own scan
# pin budgets (those of the data ports) and the top's route between the
# south edge and the partition's pin, which takes up to about 200 ps at SS.
# The same route takes at least 28.8 ps at FF (release 2.2), of which
# 25 ps count for hold in both modes.
set scan_route        200
set scan_route_min    25
set scan_input_delay  [expr {$west_input_delay + $scan_route}]
set scan_output_delay [expr {$east_output_delay + $scan_route}]

# The window former's west samples come straight from the slice's pins.
# The top's port buffer in the west strip and its wire take up to 72 ps at
# SS, for which 80 ps are kept.
set west_buffer             80
set window_west_input_delay [expr {$west_input_delay + $west_buffer}]
