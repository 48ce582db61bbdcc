# ==============================================================================
#  mlse_window_sustained.toml  Window former power at sustained traffic
# ==============================================================================

# A record beside the sign-off, whose goals stay on the whole workload
# (make power-sustained). Always give --out: the run takes the sign-off's
# name, so its default folder is the sign-off run's own.
include = "signoff/mlse_window.toml"

# Steady stretch of the workload
# From the falling edge of clk before rising edge 2791, which loads the
# first output beat, to the one after rising edge 11331, which takes the
# last accepted input beat, at 1.25 ns a cycle.
[power]
from_ns = 3487.5
to_ns   = 14163.75
