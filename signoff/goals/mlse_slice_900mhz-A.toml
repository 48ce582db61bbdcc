# ==============================================================================
#  mlse_slice_900mhz-A.toml  Goals of the top, revision A, 900 MHz grade
# ==============================================================================

# Release 3.0 keeps the levels' 20 ps of setup. The power goal at the
# workload is the grade's own, 125 mW, in the top's configuration; release
# 2.2's top of this outline read 118.78 mW at this grade.

[[goal]]
figure = "setup_slack_ns"
min    = 0.020
