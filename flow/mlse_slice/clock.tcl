# ============================================================================
#  clock.tcl  mlse_slice clock tree settings
# ============================================================================

# Clock wires are estimated on M5, at under half the resistance of the
# kit's default clock wire
set_wire_rc -clock -layer M5

# BUFx12 tree. The skew bound keeps every register well inside the 5%
# window around the mean arrival that the port budgets count from.
set cts_buffer   BUFx12_ASAP7_75t_R
set cts_max_skew 40
set cts_max_slew 60

# axi_clk runs in step with clk (one synchronous pair), whose tree at the
# top waits for the partitions' own latency, so it follows clk
set cts_followers    {axi_clk clk}
set cts_delay_buffer BUFx4_ASAP7_75t_R

# The partitions' own trees differ in depth, and the builder sees only
# their clock pins
set cts_balanced_partitions $partitions
