# ==============================================================================
#  mlse_slice-A.toml  Goals of the top, revision A, 800 MHz grade
# ==============================================================================

# Release 2.2 keeps the levels' 20 ps of setup and spends no more power at
# the workload than release 2.1's top of this outline and grade did

[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "power_mw"
max    = 105.97
