# ============================================================================
#  clock.tcl  mlse_group clock wire settings
# ============================================================================

# Clock wires are estimated on M5, at under half the resistance of the
# kit's default clock wire
set_wire_rc -clock -layer M5
