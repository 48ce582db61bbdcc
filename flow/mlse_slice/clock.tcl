# ============================================================================
#  clock.tcl  mlse_slice clock tree settings
# ============================================================================

# Clock wires are estimated on M5, at under half the resistance of the
# kit's default clock wire
set_wire_rc -clock -layer M5

# Trunk, branches and their trees are built of BUFx12, the cell of the
# partitions' own trees, so that every part of the structure scales alike
# from SS to FF
set cts_buffer   BUFx12_ASAP7_75t_R
set cts_max_skew 40
set cts_max_slew 60
