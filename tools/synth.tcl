# ==============================================================================
#  synth.tcl  Synthesis of one level of the slice
# ==============================================================================

# Run by tools.mk, which passes the level through the environment:
# SYNTH_TOP, SYNTH_FILES, SYNTH_BLACKBOXES, SYNTH_SDC, SYNTH_OUT,
# SYNTH_LIBS (kit libraries first, macros last), SYNTH_DONT_USE and
# SYNTH_THREADS.

set top    $::env(SYNTH_TOP)
set out    $::env(SYNTH_OUT)
set files  $::env(SYNTH_FILES)
set boxes  $::env(SYNTH_BLACKBOXES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros' views, which
# are in ns and pF, come last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# Flip-flops without a scan twin, and the small cells that the platform
# keeps out of layout repair.
set_dont_use $::env(SYNTH_DONT_USE)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set options [list -top $top]
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$files

# Registers keep their names and their polarity, and constant or equal
# ones stay, so that the netlist pairs register by register with the RTL
# for the equivalence and sign-off checks, and scan reaches every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A failing line of the constraints is only a warning here, so a clock
# that they did not make stops the run.
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
  error "the constraints of $top made no clock clk (speed grade $::env(SPEED_GRADE))"
}
puts "synthesis: clk period [get_property $clock period] at speed grade $::env(SPEED_GRADE)"

# Synthesis keeps no margin of its own and spends spare time on area, so a
# late derate 5% above the sign-off one leaves room for what placement and
# the clock tree lose.
set_timing_derate -late 1.10

# Clock gates are instantiated by hand; one whose enable is constant must
# stay too.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ------------------------------------------------------------------------------
# Synthesis and reports
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

report_results                > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20  > $out/synth_paths.txt
report_cell_usage -flat       > $out/synth_cells.txt
report_check_types            > $out/synth_electrical.txt

write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
