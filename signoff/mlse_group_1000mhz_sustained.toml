# ==============================================================================
#  mlse_group_1000mhz_sustained.toml  Lane group power at sustained traffic, 1000 MHz
# ==============================================================================

# A record beside the sign-off, whose goals stay on the whole workload
# (make power-sustained). Always give --out: the run takes the sign-off's
# name, so its default folder is the sign-off run's own.
include = "signoff/mlse_group_1000mhz.toml"

# Steady stretch of the workload
# From the falling edge of clk before rising edge 2791 to the one after
# rising edge 11331, at 1.0 ns a cycle.
[power]
from_ns = 2790.0
to_ns   = 11331.0
