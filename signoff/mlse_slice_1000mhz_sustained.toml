# ==============================================================================
#  mlse_slice_1000mhz_sustained.toml  Slice power at sustained traffic, 1000 MHz
# ==============================================================================

# A record beside the sign-off, whose goals stay on the whole workload
# (make power-sustained), holding only what the power check reads. Each
# partition copy counts at the power of its own sustained run, which the
# top takes only from a report that holds the partition's GDS, so those
# runs add lvs to power.
include = "signoff/mlse_slice_1000mhz.limits.toml"
design = "designs/mlse_slice_1000mhz.json"
name = "mlse_slice_1000mhz_sustained-$outline"

# Revision A is built under build/, revision B under build/revB/
# (signoff run ... -D outline=B -D layout=build/revB)
[vars]
outline = "A"
layout = "build"

[files]
synth = "build/mlse_slice/synth.v"
def = "$layout/mlse_slice/final.def"
gds = "$layout/mlse_slice/final.gds"

# Functional mode, 1000 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/mlse_slice_func.sdc"]
vars = { SPEED_GRADE = "1000mhz" }

# ------------------------------------------------------------------------------
# Hardened partitions and macros
# ------------------------------------------------------------------------------

# Views of the partitions from their own layouts
[[macro]]
name = "mlse_window"
lef = "$layout/mlse_window/mlse_window.lef"
gds = "$layout/mlse_window/final.gds"
report = "build/sustained/mlse_window_1000mhz-$outline/report.json"
lib = { slow = "$layout/mlse_window/mlse_window_slow.lib", typical = "$layout/mlse_window/mlse_window_typical.lib", fast = "$layout/mlse_window/mlse_window_fast.lib" }

[[macro]]
name = "mlse_group"
lef = "$layout/mlse_group/mlse_group.lef"
gds = "$layout/mlse_group/final.gds"
report = "build/sustained/mlse_group_1000mhz-$outline/report.json"
lib = { slow = "$layout/mlse_group/mlse_group_slow.lib", typical = "$layout/mlse_group/mlse_group_typical.lib", fast = "$layout/mlse_group/mlse_group_fast.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# ------------------------------------------------------------------------------
# Steady stretch of the workload
# ------------------------------------------------------------------------------

# From the falling edge of clk before rising edge 2791 to the one after
# rising edge 11331, at 1.0 ns a cycle.
[power]
from_ns = 2790.0
to_ns   = 11331.0
