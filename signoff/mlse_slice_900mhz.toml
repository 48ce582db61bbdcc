# ==============================================================================
#  mlse_slice_900mhz.toml  Sign-off configuration of the slice top, 900 MHz
# ==============================================================================

# Feed points of the supplies, generated from the routed top of each
# revision (make power-sources)
include = ["signoff/mlse_slice_900mhz.limits.toml", "signoff/power/mlse_slice-$outline.toml",
           "signoff/goals/mlse_slice_900mhz-$outline.toml"]
design = "designs/mlse_slice_900mhz.json"
name = "mlse_slice_900mhz-$outline"

# axi_clk is clk divided by two outside the slice, with rising edges on
# rising edges of clk, and the constraints time the two as one pair.
related_clocks = [["clk", "axi_clk"]]

# Revision A is built under build/, revision B under build/revB/
# (signoff run ... -D outline=B -D layout=build/revB)
[vars]
outline = "A"
layout = "build"

[files]
synth = "build/mlse_slice/synth.v"
def = "$layout/mlse_slice/final.def"
gds = "$layout/mlse_slice/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The 900 MHz grade's clocks and budgets (constraints/speed_grades.tcl)

[[mode]]
name = "func"
sdc = ["constraints/mlse_slice_func.sdc"]
vars = { SPEED_GRADE = "900mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse_slice_shift.sdc"]
vars = { SPEED_GRADE = "900mhz" }

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Ports that the specification gives no budget in a mode: the scan pins in
# functional mode get the data port budgets, and the clocks, axi_rst_n and,
# in shift, the data ports get the functional ones.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------------------
# Hardened partitions and macros
# ------------------------------------------------------------------------------

# Views of the partitions from their own layouts
[[macro]]
name = "mlse_window"
lef = "$layout/mlse_window/mlse_window.lef"
gds = "$layout/mlse_window/final.gds"
report = "build/signoff/mlse_window_900mhz-$outline/report.json"
lib = { slow = "$layout/mlse_window/mlse_window_slow.lib", typical = "$layout/mlse_window/mlse_window_typical.lib", fast = "$layout/mlse_window/mlse_window_fast.lib" }

[[macro]]
name = "mlse_group"
lef = "$layout/mlse_group/mlse_group.lef"
gds = "$layout/mlse_group/final.gds"
report = "build/signoff/mlse_group_900mhz-$outline/report.json"
lib = { slow = "$layout/mlse_group/mlse_group_slow.lib", typical = "$layout/mlse_group/mlse_group_typical.lib", fast = "$layout/mlse_group/mlse_group_fast.lib" }

# The copies of the partitions' slow views that the top's synthesis reads
# are those of the revision A layouts
[[rebuilt]]
committed = "macros/partitions/mlse_window_slow.lib"
built = "build/mlse_window/mlse_window_slow.lib"

[[rebuilt]]
committed = "macros/partitions/mlse_group_slow.lib"
built = "build/mlse_group/mlse_group_slow.lib"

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
# Logic added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by place, so the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters the two-flop synchronizer of u_reset"

# ------------------------------------------------------------------------------
# Allowed structure
# ------------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI4-Lite protection bits carry no meaning for the slave, which ignores them"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers lie at addresses aligned to 4 bytes, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register has a bit in the top byte (interface section 3), so its data and strobe are ignored"

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

[[mutants.keep]]
module = "mlse_clock_gate"
reason = "the wrapper holds only the kit's clock gate, whose model needs its timing-check wires, which are lost when the RTL is read for mutation"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Faults in the top's own modules that the bench must catch

[[fault]]
patch = "tests/faults/flushed_read_okay.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/merge_drops_group3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/histogram_miscount.patch"
fails = "bench"

# A fault of the window former seen at the slice's ports: ENABLE cleared
# during the start-up copy must leave the detector idle
[[fault]]
patch = "tests/faults/startup_cancel_no_idle.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Release 2.0 goals
# ------------------------------------------------------------------------------

# Power at the workload: release 1.2's 105.8 mW scaled by 900/800, plus 5% for threshold voltage and sizing
[[goal]]
figure = "power_mw"
max = 125

# Setup room that later metal-only changes can spend
[[goal]]
figure = "setup_slack_ns"
min = 0.020
