==============================================================================
 2026-12-22-mlse_slice-route.rst  Hold of the sample inputs at the top
==============================================================================

The slice's sample inputs take the metal of the window former's west pins,
which lie on the die's edge, and no top-level wire joins them. The first
hold repair behind the top's clock tree had put buffers on these nets, and
a cell there can only be reached by wires over the window. Their nets are now dont_touch from the
floorplan on. The next routed top then missed hold at FF on them:

::

  Startpoint: in_data[151] (input port clocked by clk)
   326.8 ... u_stats.g_lane[0].g_value[1].u_hist.lo[2]$_DFF_P_/CLK  (reference, early)
   238.9 ^ u_window/clk (mlse_window)                                (late)
    91.5   library hold time
   -10.5   slack (VIOLATED)

The input delay counts from the mean arrival at the top's registers, about
600 ps at SS behind the partitions' latency, and OCV takes 5% of it early,
with no credit for the shared root, since the timer gives none to a
reference pin. The window former, timed alone, sees the same check on its
own 270 ps tree and met it with its 10 ps margin.

These pins can only be mended inside the window former. Its repairs now run
with the -min input delay of in_* lowered by 30 ps, about the OCV that the
top adds at FF plus a margin; the reports still read the plain constraints.

+----------------------------------------+---------------+----------------+
| Figure                                 | Window alone  | With in_* held |
|                                        | margin        | 30 ps more     |
+========================================+===============+================+
| Top hold WNS at FF, routed (ps)        | -10.5         | +12.9          |
+----------------------------------------+---------------+----------------+
| Window hold WNS at FF, routed (ps)     | +14.5         | +13.5          |
+----------------------------------------+---------------+----------------+
| Window cells, routed                   | 15,277        | 15,750         |
+----------------------------------------+---------------+----------------+
| Window utilization, routed             | 47.0%         | 47.3%          |
+----------------------------------------+---------------+----------------+

The sign-off's port_buffers item fails on these 193 ports, since they meet
the window former's pins with no buffer of the top between; the window
buffers them inside. That needs a decision on the floorplan and was left
open.
