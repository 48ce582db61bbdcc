# ============================================================================
#  layout_hooks.tcl  Router commands that the layout flow calls by name
# ============================================================================

# Settings of every stage. The router's repairs also cure crosstalk on
# resets, block inputs and wires over hardened blocks, which no limit of
# the sign-off asks for; at a top with partitions that took thousands of
# buffers, so the cures are off.
proc hook_settings {} {
  set_signoff_parts -noise_cures 0
}

# Setup repair (kind setup) or setup and hold repair (kind hold) on
# extracted wires after the detailed route, with the rerouting of what it
# changed. Logic keeps its form, as in the other repairs.
proc hook_routed_repair {setup_margin hold_margin rules kind} {
  set skip [expr {$kind eq "setup" ? "-skip_hold" : ""}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -repair_args -skip_pin_swap {*}$skip
}
