# mlse_window: hardened partition of the MLSE detector slice

kind = "block"
kit = "asap7"
cells = 38000                      # twice the partition's estimate of 19,000

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail; the top has 2%

[power]                            # the memories of this level alone
macro_mw.fakeregfile_128x64 = 2.0  # eight window buffer banks
macro_mw.fakeram7_256x32 = 1.5     # LMS table memory
