# ==============================================================================
#  mlse_slice_func.sdc  Slice constraints without the port budget helper
# ==============================================================================

# Times in ps, capacitances in fF (units of the ASAP7 libraries).

source constraints/speed_grades.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]

set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk axi_clk}]

# The two clock pins may be skewed by 20 ps either way at the boundary, so
# every path between the clocks carries that skew on top of the uncertainty.
set_clock_uncertainty -setup 55 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  28 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -hold  28 -from [get_clocks axi_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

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

set_load 5  [get_ports out_*]
set_load 10 [get_ports -filter "direction == output" s_axi_*]
set_load 10 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival at the registers
# ------------------------------------------------------------------------------


set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# West samples
set_input_delay {*}$core_clock -max $west_input_delay [get_ports in_*]
set_input_delay {*}$core_clock -min 0                 [get_ports in_*]

# East decisions
set_output_delay {*}$core_clock -max $east_output_delay [get_ports out_*]
set_output_delay {*}$core_clock -min 0                  [get_ports out_*]

# North AXI4-Lite port and its synchronous reset
set axi_inputs  [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_clock -max $axi_port_delay $axi_inputs
set_input_delay  {*}$axi_clock -min 0               $axi_inputs
set_output_delay {*}$axi_clock -max $axi_port_delay $axi_outputs
set_output_delay {*}$axi_clock -min 0               $axi_outputs

# South scan pins: chains 0 to 42 run on clk and chain 43 on axi_clk. They
# get the data port budgets here, and the shift mode holds their own.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 43} {incr chain} {
  lappend core_scan_in  scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set_input_delay  {*}$core_clock -max $west_input_delay [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0                 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $east_output_delay [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0                  [get_ports $core_scan_out]
set_input_delay  {*}$axi_clock  -max $west_input_delay [get_ports {scan_in[43]}]
set_input_delay  {*}$axi_clock  -min 0                 [get_ports {scan_in[43]}]
set_output_delay {*}$axi_clock  -max $east_output_delay [get_ports {scan_out[43]}]
set_output_delay {*}$axi_clock  -min 0                  [get_ports {scan_out[43]}]

# ------------------------------------------------------------------------------
# Asynchronous core reset
# ------------------------------------------------------------------------------

# rst_n has no clock outside the slice and enters a two-flop synchronizer.
# Its delay to the first stage is bounded instead of timed, and hold does
# not apply to an input that may change at any time.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
