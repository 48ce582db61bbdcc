==============================================================================
 2026-12-22-mlse_slice-place.rst  Scan enable and port buffers of the top
==============================================================================

The scan enable of every level had a buffer tree of the flow's own, built
after the first placement and kept as built. At the top it broke the slew
limits by far, once the enable was timed free:

::

  u_group3/scan_en                      265.28  726.62 -461.34 (VIOLATED)
  u_stats.g_lane[0].u_cg_hist.u_icg/SE  320.00  570.05 -250.05 (VIOLATED)

The top's flops lie in thin channels and strips around the partitions, and
the tree's groups, cut from a serpentine over 6 um bands across the die,
spanned up to 200 um. Each partition's scan_en pin adds 23 to 25 fF, the
root of the partition's own enable tree. Groups cut by recursive halving of
their box, with a buffer of their own for each partition pin, left 25 pins
over the limit at SS in the sign-off's reading (464.6 ps against 320 at
scan_en_buf_u_window/A): the timing-driven placement had moved the flops
far from where the first placement put them.

The electrical repair inside the timing-driven placement buffers the enable
like any net of high fanout, by the same limits, and the tree of the flow is
dropped. The sign-off also wants a buffer at each port that switches; the
top's placement now runs buffer_ports with BUFx4 cells, and leaves out the
sample inputs, whose nets are dont_touch.

+------------------------------------------+-------------+-------------+-------------+
| Figure                                   | Own tree    | Halved      | Repair's    |
|                                          |             | groups      | buffering   |
+==========================================+=============+=============+=============+
| Worst slew on the enable at SS (ps)      | 726.6       | 464.6       | within      |
|                                          |             |             | limits      |
+------------------------------------------+-------------+-------------+-------------+
| Sign-off slew items over the limit       |             | 25          | 0           |
+------------------------------------------+-------------+-------------+-------------+
| Sign-off ports without a buffer          |             | 251         | 193         |
+------------------------------------------+-------------+-------------+-------------+
| Top setup WNS at SS, sign-off (ps)       |             | +93.4       | +104.9      |
+------------------------------------------+-------------+-------------+-------------+
| Top hold WNS, sign-off (ps)              |             | +9.8        | +9.0        |
+------------------------------------------+-------------+-------------+-------------+

The 193 ports left are the sample inputs (see 2026-12-22-mlse_slice-route).
The partitions' enables were within their limits with either tree.
