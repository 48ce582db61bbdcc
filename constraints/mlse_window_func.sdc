# ==============================================================================
#  mlse_window_func.sdc  Functional mode constraints of the window former
# ==============================================================================

# Times in ps, capacitances in fF (units of the ASAP7 libraries).

source constraints/speed_grades.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The window buffer and the table memory have a typical view only, so they
# take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [get_ports {smp_* tbl_* sts_*}]
set_load 10 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival at the registers
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]

# West samples come straight from the slice's pins, with the top's port
# buffer and wire on top of the slice's own budget.
set_input_delay {*}$core_clock -max $window_west_input_delay [get_ports in_*]
set_input_delay {*}$core_clock -min 0                        [get_ports in_*]

# Every other port is registered on both sides of the boundary and gets
# the grade's channel budget outside. The synchronous reset is timed alike.
set channel_inputs  [get_ports {rst_n cfg_*}]
set channel_outputs [get_ports {smp_* tbl_* sts_*}]
set_input_delay  {*}$core_clock -max $channel_delay $channel_inputs
set_input_delay  {*}$core_clock -min 0              $channel_inputs
set_output_delay {*}$core_clock -max $channel_delay $channel_outputs
set_output_delay {*}$core_clock -min 0              $channel_outputs

# Scan pins get the slice's scan budgets and the top's route to them
# here, and the shift mode holds their own.
set_input_delay  {*}$core_clock -max $scan_input_delay  [get_ports scan_in*]
set_input_delay  {*}$core_clock -min $scan_route_min    [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_output_delay [get_ports scan_out*]
set_output_delay {*}$core_clock -min -$scan_route_min   [get_ports scan_out*]
