# ==============================================================================
#  mlse_group.toml  Sign-off configuration of a lane group
# ==============================================================================

# Feed points of the supplies, generated from the routed top of each
# revision (make power-sources)
include = ["signoff/mlse_group.limits.toml", "signoff/power/mlse_group-$outline.toml"]
design = "designs/mlse_group.json"
name = "mlse_group-$outline"

# Revision A is built under build/, revision B under build/revB/
# (signoff run ... -D outline=B -D layout=build/revB)
[vars]
outline = "A"
layout = "build"

[files]
synth = "build/mlse_group/synth.v"
def = "$layout/mlse_group/final.def"
gds = "$layout/mlse_group/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The 800 MHz grade's clocks and budgets (constraints/speed_grades.tcl)

[[mode]]
name = "func"
sdc = ["constraints/mlse_group_func.sdc"]
vars = { SPEED_GRADE = "800mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse_group_shift.sdc"]
vars = { SPEED_GRADE = "800mhz" }

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The partition's own budgets (specification section 9.1): 0.70 ns outside
# on every port in functional mode, and the slice's 4 ns on scan ports in
# shift.

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.025, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

# In functional mode the scan pins carry the slice's scan budgets and
# the top's 0.2 ns route from the south edge, and in both modes at least
# 25 ps of that route at FF (constraints/speed_grades.tcl).
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.025, 0.76]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.70]
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Survivor store
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Reorder buffer
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The window former's table memory, which the slice's bench needs
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# ------------------------------------------------------------------------------
# Logic added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by place, so the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Allowed structure
# ------------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane group has no logic that test mode changes; the port keeps the partitions' interfaces alike"

# ------------------------------------------------------------------------------
# Release 1.2 goals
# ------------------------------------------------------------------------------

# Power at the workload no higher than release 1.1's (runs/signoff.csv of commit 4efc9b6)
[[goal]]
figure = "power_mw"
max = 26.537

# Setup room that later metal-only changes can spend
[[goal]]
figure = "setup_slack_ns"
min = 0.020
