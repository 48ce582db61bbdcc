# ==============================================================================
#  mlse_slice-B.toml  Goals of the top, revision B, 800 MHz grade
# ==============================================================================

# Release 3.0 keeps the levels' 20 ps of setup. The power goal at the
# workload is the grade's own, 154 mW, in the top's configuration; release
# 2.2's top of this outline read 106.21 mW at this grade.

[[goal]]
figure = "setup_slack_ns"
min    = 0.020
