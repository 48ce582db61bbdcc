# ============================================================================
#  parasitics.tcl  Extracted parasitics of a final layout
# ============================================================================

# The layout flow's own extraction reads 10.3% more net capacitance than the
# sign-off's on a group, since it prices the metal on the layers above and
# below a wire higher, and no setting of it matched the sign-off per net.
# The hand-off therefore carries the extraction that the sign-off times:
# the kit's rules, its via resistances and the first model of the rules,
# from the final DEF.

source [file join [file dirname [file dirname [info script]]] common kit.tcl]
source $flow_dir/common/pins.tcl
source $flow_dir/$level/setup.tcl

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_kit $block_lefs
read_def $build_dir/final.def

# Via resistances of the kit, in kilohms, which the rules do not hold
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000}]
  }
}
close $rc_file

# The rules hold one model, so one file serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$level.spef
