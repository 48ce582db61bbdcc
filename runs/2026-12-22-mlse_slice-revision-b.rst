==============================================================================
 2026-12-22-mlse_slice-revision-b.rst  Revision B outline on all three levels
==============================================================================

Revision B (Floorplan, section 11) gives the north 8% of revision A's
height to the equalizer slice. The die is 249 x 220.8 um, the groups
170 x 45 um and the window former 48 x 192 um. The channels are at most
10 um, with a 10 um east channel, a 9 um east strip and an 18.8 um north
strip. The outline file now holds both revisions, and make's REVISION=B
lays all three levels out under build/revB from the same netlists.

The groups stand 49.008 um apart, so the column ends at 192.024 um and the
north channel is 9.976 um tall. In the group the macros stay flush with
the north core edge, at y = 10.944 um (survivor banks) and 16.512 um
(reorder buffer). In the window former lanes 2 and 3 moved down to
119.424 and 157.056 um, and the table RAM stands at 74.976 um in a middle
band of 46.9 um. The window's sample channels follow the groups, and its
table channel lies at 112.476 to 115.548 um, level with u_group1.

The new check of revision B against revision A passed on the final
layouts:

::

  revision: pins_kept 334
  revision: north_pins 114
  revision: mlse_group_utilization_pct 53.6
  revision: mlse_window_utilization_pct 53.6
  revision: channels_um west strip 3.024 west 8.976 east 10.000 north 9.976
  revision: PASS

All 334 west, east and south pins of the slice keep their place, layer
and size, and the 114 AXI pins keep their order and x along the lower
north edge.

+--------------------------------------+---------------+---------------+---------------+
| Figure, revision A / B               | mlse_group    | mlse_window   | mlse_slice    |
+======================================+===============+===============+===============+
| Utilization, placed                  | 45.0% / 52.1% | 44.7% / 51.0% | 78.8% / 74.5% |
+--------------------------------------+---------------+---------------+---------------+
| Utilization, final                   | 46.2% / 53.6% | 47.3% / 53.6% | 79.2% / 74.9% |
+--------------------------------------+---------------+---------------+---------------+
| Cells, final                         | 22,621 /      | 15,703 /      | 8,748 /       |
|                                      | 22,871        | 15,255        | 8,889         |
+--------------------------------------+---------------+---------------+---------------+
| Setup WNS at SS, detailed route (ps) | +72.5 / +55.0 | +161.9 /      | +57.1 /       |
|                                      |               | +181.4        | +145.4        |
+--------------------------------------+---------------+---------------+---------------+
| Hold WNS at FF, detailed route (ps)  | +10.8 / +13.2 | +16.3 / +10.1 | +9.5 / +13.8  |
+--------------------------------------+---------------+---------------+---------------+
| Global route overflow                | 0 / 0         | 0 / 0         | 0 / 0         |
+--------------------------------------+---------------+---------------+---------------+
| Router violations, final             | 0 / 0         | 0 / 0         | 0 / 0         |
+--------------------------------------+---------------+---------------+---------------+

Both partitions end at 53.6%, 2.4 points under the 56% limit of revision B,
and their placement came out near the 51% that the specification expected.
The group's setup WNS lost 17.5 ps in the shorter outline.

The sign-off reads the layouts of build/mlse_*, so none of its checks ran
on revision B. The GDS of each level was merged, but no design rule deck
was run on it, and the flat timing check was not run.
