==============================================================================
 2026-12-22-mlse_window-cts.rst  SRAM clock pins on one register leaf
==============================================================================

After the detailed route the window former missed hold at FF by 12.3 ps,
at u_input.ers_q, whose capture clock came 125 ps later than that of most
flops:

::

  50  142.9  93.5  37.1  176.3 ^ clkbuf_leaf_19_clk/Y (BUFx12_ASAP7_75t_R)
            172.5  50.9  227.2 ^ u_input.ers_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            -12.3   slack (VIOLATED)

The SRAM clock pins come off before the tree is built, so that the builder
does not clock them far ahead of the flops, and were then hung on the
register leaf nearest to each. Both lane 3 banks, 37 um apart, landed on
leaf 19, which also drove 50 flops: 143 fF, and a slew of 172 ps at its
far flops. The leaf was sized before these loads came on.

Each SRAM now gets a BUFx12 of its own beside its clock pins, fed from the
net that feeds the nearest leaf buffer. It is clocked at the depth of the
flops and loads no leaf of theirs.

+--------------------------------+--------------------+--------------------+
| Figure                         | Pins on a leaf     | Own buffer         |
+================================+====================+====================+
| Hold WNS at FF, routed (ps)    | -12.3              | +11.5              |
+--------------------------------+--------------------+--------------------+
| Setup WNS at SS, routed (ps)   | +153.0             | +165.2             |
+--------------------------------+--------------------+--------------------+
| Cells after the tree and repair| 15,206             | 14,687             |
+--------------------------------+--------------------+--------------------+

The group, whose three SRAMs had gone on three leaves, takes the same step.
