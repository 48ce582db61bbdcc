# ============================================================================
#  parasitics.tcl  Extracted parasitics of a final layout
# ============================================================================

source [file join [file dirname [file dirname [info script]]] common kit.tcl]

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir
read_db $build_dir/final.odb

# The kit's rules hold one model, so one file serves every corner. The
# couplings are kept by pairs of nets for noise analysis above; a timer
# that reads them without -keep_capacitive_coupling counts them as ground.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -pairs
write_spef $out_dir/$level.spef
