# ==============================================================================
#  mlse_slice_1000mhz-B.toml  Goals of the top, revision B, 1000 MHz grade
# ==============================================================================

# Release 3.0 keeps the levels' 20 ps of setup. The power goal at the
# workload is the grade's own, 139 mW, in the top's configuration; release
# 2.2 was not closed at this grade.

[[goal]]
figure = "setup_slack_ns"
min    = 0.020
