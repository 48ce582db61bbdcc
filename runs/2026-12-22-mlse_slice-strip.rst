==============================================================================
 2026-12-22-mlse_slice-strip.rst  Sample pin buffers in the west strip
==============================================================================

The top's sign-off failed on its 193 sample inputs alone:

::

  port_buffers: 193 ports meet logic with no buffer or pad between
  parasitics: 193 of 9426 loaded nets have no or partial parasitics (unrouted or open?): in_data[0] ...

The window former stood on the die's west edge, and each sample pin of the
slice lay on the window former's own pin, so these nets had neither a
buffer nor a wire of the top.

The specification (Floorplan, section 11) now gives a 3 um west strip of
the top's own rows. The window former stands at x = 3.024 um, the strip
rounded up to the track pitch, and the groups stay at x = 60 um, so the
west channel is 8.976 um wide. The sample pins of the slice and of the
window former are now one row of the outline file, y 3.996 to 160.668 um
at 0.816 um, so that each slice pin lies on the M4 track of its partner.
The top's sample nets are no longer dont_touch, and buffer_ports puts a
BUFx4 on each of them, which the repairs sized down to BUFx2.

With the 2 um keep-out of every other macro, the strip's rows would have
ended at x = 1.024 um, short of the M5 strap pair at 1.44 um. Each
partition now carries its keep-out as a halo of its own, which the row
cutting and the supply grid both read, and the window former keeps 0.5 um
on its west side. The strip's rows reach x = 2.484 um, with a tap at each
end and the strap pair. The clock, reset, test and window chain pins under
the west channel moved east with the window former to x = 51.516 to
58.812 um, 0.384 um apart, since twenty pins at the former 0.48 um no
longer fit in the narrower channel.

+---------------------------------------------+-----------------+-----------------+
| Figure                                      | Window on the   | West strip      |
|                                             | edge            |                 |
+=============================================+=================+=================+
| Sign-off ports without a buffer             | 193             | 0               |
+---------------------------------------------+-----------------+-----------------+
| Sign-off loaded nets without parasitics     | 193 of 9,426    | 0 of 9,685      |
+---------------------------------------------+-----------------+-----------------+
| Top setup slack, sign-off (ps)              | +100.6          | +83.2           |
+---------------------------------------------+-----------------+-----------------+
| Top hold slack, sign-off (ps)               | +13.0           | +9.2            |
+---------------------------------------------+-----------------+-----------------+
| Top setup WNS at SS, detailed route (ps)    | +71.9           | +57.1           |
+---------------------------------------------+-----------------+-----------------+
| Top hold WNS at SS / FF, detailed route (ps)| +31.3 / +13.9   | +21.9 / +9.5    |
+---------------------------------------------+-----------------+-----------------+
| Top cells, final                            | 8,489           | 8,748           |
+---------------------------------------------+-----------------+-----------------+
| Router violations, final                    | 0               | 0               |
+---------------------------------------------+-----------------+-----------------+

The sign-off ran its slack, electrical, parasitics, placement and routing
checks. Every item passed, and each check reported only its open row,
under which nothing fails any more. The worst hold, 9.2 ps at FF, is on an
AXI input in the north strip. The partitions came out as before, so their
sign-off was not run again, and neither were the GDS checks.

The port buffer and its wire take 32.1 to 58.1 ps at SS from a sample pin
of the slice to the window former's (median 36.5 ps), and 12.8 to 23.6 ps
at FF. The most is on in_valid, whose window pin loads 9.0 fF against 0.7
to 5.3 fF for the others (13.0 fF and 71.6 ps in revision B). The repairs
size the buffers down to BUFx2, since the top meets setup on these paths
by 244.8 ps at the least. Held at BUFx4 by dont_touch, they took 42.5 to
53.0 ps, more than BUFx2 at these loads, so the repairs keep their
freedom. Either way some inputs take more than the 40 ps that the window
former's constraints keep for the top. Trial runs of the window former
with 80 ps kept (-max 640 on in_*), and of the top on it, met timing in
both outlines:

+---------------------------------------------+-----------------+-----------------+
| Trial with 80 ps kept                       | Revision A      | Revision B      |
+=============================================+=================+=================+
| Window setup WNS at SS, detailed route (ps) | +186.2          | +253.1          |
+---------------------------------------------+-----------------+-----------------+
| Window hold WNS at SS / FF (ps)             | +38.0 / +12.3   | +39.4 / +15.2   |
+---------------------------------------------+-----------------+-----------------+
| Window utilization, final                   | 47.3%           | 54.0%           |
+---------------------------------------------+-----------------+-----------------+
| Top setup WNS at SS, detailed route (ps)    | +85.6           | +65.2           |
+---------------------------------------------+-----------------+-----------------+
| Top hold WNS at SS / FF (ps)                | +23.6 / +13.4   | +42.1 / +10.0   |
+---------------------------------------------+-----------------+-----------------+
| Port buffer and wire at SS (ps)             | 32.2 to 62.0    | 31.9 to 66.8    |
+---------------------------------------------+-----------------+-----------------+

The layouts of this run keep the constraints as they are. The window
former keeps its 30 ps hold margin on the sample inputs, and with it the
top reads at least 55.7 ps of hold on them at FF and puts no hold cell in
the strip.
