set "::so::activity(clk)" {1.6e+09 0.5}
set "::so::activity(u_unit.data_q\[0\]\$_DFF_P_.QN)" {4e+08 0.5}
set "::so::activity(u_unit.data_q\[1\]\$_DFF_P_.QN)" {2e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
