# mlse_window_1000mhz: hardened partition of the MLSE detector slice, 1000 MHz grade

kind = "block"
kit = "asap7"
cells = 38000                      # twice the partition's estimate of 19,000

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

[power]                            # the memories of this level alone, scaled from 800 to 1000 MHz
macro_mw.fakeregfile_128x64 = 2.5  # eight window buffer banks (2 mW at 800 MHz)
macro_mw.fakeram7_256x32 = 1.875   # LMS table memory (1.5 mW at 800 MHz)
