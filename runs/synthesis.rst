==============================================================================
 synthesis.rst  First full-size synthesis of the three levels
==============================================================================

1 Run
=====

The run of 2026-12-22 at commit c3599f5 synthesized each level at the slow
corner (SS, 0.63 V, 100 C) for its functional constraints, with SLOTS = 2.
Each partition was synthesized on its own, and the top with the partitions
as black boxes timed by the slow views of their first placement. The
synthesis adds a late derate of 10% (5% above the sign-off derate) to leave
room for placement and the clock tree. The commands are ``make synth``.

2 Results
=========

The table below gives the figures of each level. Cells are standard cells,
macros aside, and the area is theirs in um2. WNS is the synthesis estimate
of the layout (wires, clock tree and port buffers) at SS, with the extra
derate.

+-------------+--------+--------+--------+-----------+----------+-------+
| Level       | Copies | Cells  | Flops  | Area (um2)| WNS (ps) | SLVT  |
+=============+========+========+========+===========+==========+=======+
| mlse_group  | 4      | 20,834 | 3,201  | 2,778     | +1       | 1.9%  |
+-------------+--------+--------+--------+-----------+----------+-------+
| mlse_window | 1      | 11,265 | 3,417  | 1,670     | +30      | 0.8%  |
+-------------+--------+--------+--------+-----------+----------+-------+
| mlse_slice  | 1      | 5,331  | 1,424  | 787       | 0        | 0.1%  |
+-------------+--------+--------+--------+-----------+----------+-------+
| In all      |        | 99,932 | 17,645 | 13,568    |          |       |
+-------------+--------+--------+--------+-----------+----------+-------+

The slice holds 21 macros: 9 in the window former and 3 in each group. Of
the 99,932 cells, 44 are buffers and 12 are tie cells. Each level stays far
below its planned size (1.5 times the limit's ``cells``) and below the 32%
SLVT limit. The plan's estimates were 22,000 cells for a group, 19,000 for
the window former and 9,000 for the top.

3 Worst paths
=============

Synthesis meets the clock with little to spare on every level, since it
trades spare time for area. The worst path of each level is listed below.

+-------------+----------------------------------------------------------+-------+
| Level       | Path                                                     | Slack |
+=============+==========================================================+=======+
| mlse_group  | ``u_trellis.acs_first`` to ``u_trellis.pm_q[0][4]`` in   | +1 ps |
|             | slot 0, lane 1: the add-compare-select loop              |       |
+-------------+----------------------------------------------------------+-------+
| mlse_window | ``u_lms.lacc_q[0]`` to ``u_lms.lnew_q[12]``: the LMS     | +30 ps|
|             | accumulator update                                       |       |
+-------------+----------------------------------------------------------+-------+
| mlse_slice  | ``u_stats.g_lane[2].g_value[3].u_hist.pend`` to          | 0 ps  |
|             | ``u_hist.hi[23]``: the upper half of a histogram counter |       |
+-------------+----------------------------------------------------------+-------+

No path is out of reach (the synthesis reports no missed clock). The group's
add-compare-select loop is the path to watch after placement, since it has
the least room: the flag ``acs_first``, which clears the path metrics before
symbol 0, drives 21 loads and its inverse 29 more, ahead of a ripple of full
adders.
