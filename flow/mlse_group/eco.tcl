# ============================================================================
#  eco.tcl  mlse_group repairs after placement
# ============================================================================

# Setup repair at SS on the placed netlist, cells moved back to legal sites
repair_timing -setup -skip_pin_swap
detailed_placement
