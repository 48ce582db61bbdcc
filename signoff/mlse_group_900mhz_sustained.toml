# ==============================================================================
#  mlse_group_900mhz_sustained.toml  Lane group power at sustained traffic, 900 MHz
# ==============================================================================

# A record beside the sign-off, whose goals stay on the whole workload
# (make power-sustained). Always give --out: the run takes the sign-off's
# name, so its default folder is the sign-off run's own.
include = "signoff/mlse_group_900mhz.toml"

# Steady stretch of the workload
# From the falling edge of clk before rising edge 2791 to the one after
# rising edge 11331. The bench rounds its half period of 0.5555 ns to
# 0.556 ns, so a cycle lasts 1.112 ns.
[power]
from_ns = 3102.48
to_ns   = 12600.072
