# ==============================================================================
#  mlse_group_shift.sdc  Scan shift mode constraints of a lane group
# ==============================================================================

# Times in ps, capacitances in fF (units of the ASAP7 libraries).

source constraints/speed_grades.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift holds scan_en and test_mode on and the reset off, so that
# every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [get_ports dec_*]
set_load 10 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival at the registers
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]

# Scan pins have the slice's 4 ns shift budget. Each chain runs straight
# from the slice's pins, and its wire through the top fits in the rest and
# takes at least 25 ps at FF.
set_input_delay  {*}$core_clock -max $scan_port_delay [get_ports scan_in*]
set_input_delay  {*}$core_clock -min $scan_route_min   [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_port_delay [get_ports scan_out*]
set_output_delay {*}$core_clock -min -$scan_route_min  [get_ports scan_out*]

# Channel ports keep their functional budgets against the shift clock
set channel_inputs [get_ports {cfg_group* smp_* tbl_*}]
set_input_delay  {*}$core_clock -max $channel_delay $channel_inputs
set_input_delay  {*}$core_clock -min 0              $channel_inputs
set_output_delay {*}$core_clock -max $channel_delay [get_ports dec_*]
set_output_delay {*}$core_clock -min 0              [get_ports dec_*]
