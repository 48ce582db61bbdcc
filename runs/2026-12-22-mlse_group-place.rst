==============================================================================
 2026-12-22-mlse_group-place.rst  Revision A outline, placement of all levels
==============================================================================

The first placement on the outline of 140 x 46 um put the group at 61.0%
of its core, over the 50% of revision A. The specification (Floorplan,
section 11) resized the floorplan: group 170 x 52 um, window former
48 x 220 um, die 249 x 240 um. The outline file now holds the partition
sizes, channels and strips, and the die, the partition origins, the cores
and the macro places of every level are derived from it.

The groups stand 56.016 um apart (52 um and 4 um, rounded up to the
0.048 um track pitch), at y = 0, 56.016, 112.032 and 168.048 um, so the
column ends 0.048 um into the north channel. The group's macros keep their
order and flush north edge; the logic bands between them keep their shares
of the free width (trellises 52%, traceback 16%, reorder 16%, decision
channel the rest). The window former's lanes 2 and 3 moved up with the
north core edge, and the middle band grew from 53 to 75 um.

The floorplan check applied the 170 um bound of the slice's side pins to
the group's own west and east pins in u_group0. That bound belongs to the
slice's pins alone (Floorplan, section 11), and at y = 168.048 um every pin
of u_group0 lies above it, so the rule was dropped.

+--------------------------+-----------------+-----------------+
| Figure                   | 140 x 46 outline| 170 x 52 outline|
+==========================+=================+=================+
| Group utilization        | 61.0%           | 45.0%           |
+--------------------------+-----------------+-----------------+
| Group cell area (um2)    | 3,057.2         | 3,083.5         |
+--------------------------+-----------------+-----------------+
| Group setup WNS, SS (ns) | +0.055          | +0.057          |
+--------------------------+-----------------+-----------------+
| Window utilization       | 49.5%           | 44.7%           |
+--------------------------+-----------------+-----------------+
| Window setup WNS, SS (ns)| +0.158          | +0.141          |
+--------------------------+-----------------+-----------------+
| Slice utilization        | 76.6%           | 78.7%           |
+--------------------------+-----------------+-----------------+

The group's netlist changed between the two runs (MD5 35fc5438, then
1f4c0f7c), so the cell areas differ by synthesis as well. The slice's
utilization counts the partitions as macros and is not bound.
