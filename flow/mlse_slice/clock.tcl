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

# Balance stages drive one cell input each, so the smallest buffer serves.
# BUFx2 gives the most delay for its internal power (as BUFx12 the stages
# took 0.16 mW of the slice's power at 900 MHz). They are placed in LVT,
# so that a trim can swap each one to SLVT or RVT, a few ps faster or
# slower at SS, on the same footprint and wires.
set delay_buffer  BUFx2_ASAP7_75t_L
set delay_flavors {SL L R}
set trim_window   3.0

# Every clock net of the top up to the partitions' pins keeps its
# transition at SS within 60 ps (2.2's crossing wire of 178 um gave 84 ps
# behind a BUFx12). A trunk cell over it takes the next of the trunk's
# sizes, and a balance stage the next of the stages' sizes. The clock
# stage sizes to 48 ps, since the extracted wires of the first trials read
# the clock nets up to 12 ps above the estimate.
set slew_bound   60.0
set slew_sizing  48.0
set trunk_sizes  {BUFx12 BUFx16f BUFx24}
set stage_sizes  {BUFx2 BUFx4 BUFx6f}

# The window former's registers take no lead. Flat timing of the trial
# layouts with a lead of 15 ps kept over 480 ps of setup on the channels to
# the groups but only 33 ps of hold at FF in B, and the slice's west inputs
# need the window former no earlier than the top.
set window_lead 0.0

# The groups' branches clock the merge's capture registers of dec_data,
# which a group register drives through a wire alone. They lead by this
# much, because routing adds 10 to 20 ps at FF to their trees over the
# clock stage's estimate, and those paths have setup to spare.
set capture_lead 15.0
