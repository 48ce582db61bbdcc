# ============================================================================
#  abstract.tcl  Abstract LEF of a level's final layout
# ============================================================================

source [file join [file dirname [file dirname [info script]]] common kit.tcl]

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir
read_db $build_dir/final.odb

# Every layer in use is blocked over the die, pins and supply straps stay
# open
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
