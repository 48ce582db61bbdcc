# ============================================================================
#  clock.tcl  mlse_group clock tree settings
# ============================================================================

# Clock wires are estimated on M5, at under half the resistance of the
# kit's default clock wire
set_wire_rc -clock -layer M5

# BUFx12 tree. The skew bound keeps every register well inside the 5%
# window around the mean arrival that the port budgets count from.
set cts_buffer   BUFx12_ASAP7_75t_R
set cts_max_skew 40
set cts_max_slew 60

# No clock follows another's tree
set cts_followers {}
