==============================================================================
 release_notes.rst  Releases of the MLSE detector slice
==============================================================================

1 Version 1.0
=============

Version 1.0 is the slice at full size in both outlines, signed off at every
level. It was built by ``make signoff`` from a clean checkout of commit
384ffc3 with an empty build folder, and the release bars were then applied
by ``make release`` to the same layouts. The commit that carries these notes
adds only documents, pictures and records to 384ffc3. The placed cells are
116,269 in revision A and 114,878 in revision B, with 21 SRAMs.

The table below gives the verdict of each whole sign-off run of that build.
Setup is the worst slack at SS and hold the worst at FF, in functional mode
with 5% OCV. Drop is the worse rail's static drop at the workload.

+---------------+----------+--------------+-------------+-----------+---------------+------------+
| Level         | Outline  | Whole run    | Setup (ps)  | Hold (ps) | Drop (% of    | Release    |
|               |          | (checks)     |             |           | 0.7 V)        | bars       |
+===============+==========+==============+=============+===========+===============+============+
| mlse_group    | A        | PASS (27)    | +55.0       | +13.6     | 0.50          | PASS (28)  |
+---------------+----------+--------------+-------------+-----------+---------------+------------+
| mlse_window   | A        | PASS (27)    | +150.1      | +14.3     | 0.29          | PASS (28)  |
+---------------+----------+--------------+-------------+-----------+---------------+------------+
| mlse_slice    | A        | PASS (30)    | +52.4       | +10.9     | 1.54          | PASS (31)  |
+---------------+----------+--------------+-------------+-----------+---------------+------------+
| mlse_group    | B        | PASS (27)    | +60.4       | +11.9     | 0.50          | PASS (28)  |
+---------------+----------+--------------+-------------+-----------+---------------+------------+
| mlse_window   | B        | PASS (27)    | +202.8      | +14.9     | 0.29          | PASS (28)  |
+---------------+----------+--------------+-------------+-----------+---------------+------------+
| mlse_slice    | B        | PASS (30)    | +103.1      | +9.0      | 1.67          | PASS (31)  |
+---------------+----------+--------------+-------------+-----------+---------------+------------+

The deliverables of each outline are the GDS, the routed databases, the
abstract LEF, the Liberty views at SS, TT and FF, the netlist, the SPEF and
the constraints of both modes of every level, written by ``make handoff``
and read back by ``make check-handoff`` (integration notes, section 6). The
routed databases stay in the build folder and are rebuilt by
``make signoff``.

2 Changes since the RTL freeze
==============================

The RTL has not changed since its freeze at commit 67ebb6d (specification,
section 12). The changes below are in the constraints, the layout flow and
the checks, in the order in which they were made.

+----------------------------------------------+-----------------------------------------------+
| Change                                       | Reason                                        |
+==============================================+===============================================+
| West strip of top rows with the sample-pin   | The window former's own input delay left no   |
| buffers, and 640 ps of input delay at the    | time for the top's port buffer.               |
| window former's sample ports                 |                                               |
+----------------------------------------------+-----------------------------------------------+
| Revision B laid out at every level from the  | The second outline of the statement of work.  |
| same netlists, with its own pin check        |                                               |
+----------------------------------------------+-----------------------------------------------+
| Groups 170 x 48.6 um and window former       | 50% utilization in each partition; the die    |
| 48 x 210 um, die 249 x 226.4 um              | went from 59,760 to 56,374 um2.               |
+----------------------------------------------+-----------------------------------------------+
| Four regions of tied spare cells in every    | Gates and a flop for metal-only changes.      |
| level                                        |                                               |
+----------------------------------------------+-----------------------------------------------+
| Window former's macros clear of the M5       | 48 M4.S.2 spacing markers in its GDS.         |
| straps by 0.21 um at their pin columns       |                                               |
+----------------------------------------------+-----------------------------------------------+
| Top rows end 0.3 um below the north edge     | M5 spacing at the AXI pins.                   |
+----------------------------------------------+-----------------------------------------------+
| Top M7 straps every 3.6 um in place of       | Static drop over the top's 2% share at the    |
| 10.8 um, and feed points at the chip's M8    | groups (2.50% on VSS in revision A, 2.06% in  |
| straps every 21.6 um                         | revision B at 5.4 um).                        |
+----------------------------------------------+-----------------------------------------------+
| Limits of each level list its own memories'  | The power check refused every level.          |
| power                                        |                                               |
+----------------------------------------------+-----------------------------------------------+
| No top row on the south edge, supply shapes  | Rails, vias and M7 strap pins reached 9 to    |
| cut back to the die                          | 23 nm past the outline.                       |
+----------------------------------------------+-----------------------------------------------+
| The GDS follows the final database           | A relaid level kept its old GDS.              |
+----------------------------------------------+-----------------------------------------------+
| Bench tests for top mutants 3, 103 and 105   | They survived every bench run.                |
+----------------------------------------------+-----------------------------------------------+
| Hand-off views of both outlines and their    | Part of the delivery.                         |
| read-back, flat timing and clock skew        |                                               |
| checks, scan spare cases                     |                                               |
+----------------------------------------------+-----------------------------------------------+

3 Known limitations
===================

The items below are open or were not run. None of them stands in
``signoff/pending``, which is empty.

* Two mutants of the top survive the testbench (98, ``rd_phase`` of a
  group's traceback, and 110, ``hit_xtalk`` of a group's tables). Each
  changes nothing at any port of the slice (testbench notes, section 6).
* The SRAMs are the kit's abstract models. Their timing views are typical
  only and are derated by 10% at the other corners, their power is what
  those views state, and their cells are empty in the GDS. Every figure
  that involves them is an estimate.
* Sign-off's DRC runs the kit's deck on a sample of each die's windows
  (115 of 575 at the top). A run of the whole deck on a whole partition GDS
  did not finish in 50 minutes, and only the M4.S.2 rule has been run on
  whole GDS files. The kit has no LVS deck, so LVS traces metal and vias to
  the cells' pins and extracts no device.
* Capture is not timed as a mode of its own. Functional mode and scan
  shift are.
* Activity for power comes from a run without cell delays, so glitch power
  is left out.
* The tied spare flops are excluded from the scan checks. The exclusion in
  the scan shift check has its own good and bad cases; the one in the
  floorplan check has none.
* The congestion maps are estimates drawn from the global route's guides.
