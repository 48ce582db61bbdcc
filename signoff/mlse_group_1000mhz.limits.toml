# mlse_group_1000mhz: hardened partition of the MLSE detector slice, 1000 MHz grade

kind = "block"
kit = "asap7"
cells = 44000                      # twice the partition's estimate of 22,000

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

[power]                            # the memories of this level alone, 2 mW at 800 MHz scaled to 1000 MHz
macro_mw.fakeregfile_128x64 = 2.5  # two survivor banks
macro_mw.fakeregfile_64x64 = 2.5   # reorder buffer
