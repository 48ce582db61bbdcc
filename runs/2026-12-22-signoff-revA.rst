==============================================================================
 2026-12-22-signoff-revA.rst  Whole sign-off runs of revision A
==============================================================================

What was run
============

Every level of revision A was rebuilt from synthesis to GDS and views at
commit 2951260 (``make gds-* views-* picture-*``, four router threads a
session), and the sign-off command ran whole on each level, one at a time,
with ``--record`` (figures in runs/signoff.csv): mlse_group-A, then
mlse_window-A, then mlse_slice-A. The group's run was repeated without
``--record`` once the stale record row was off the pending list
(SIGNOFF OPEN, 26 passed; open: power, ir), so that the top's levels item
reads the partitions' real state.

Revision B was laid out again to GDS on every level, and ``make
check-revision`` passes on it. Its group ran whole with ``--record``
(mlse_group-B: SIGNOFF OPEN, 25 passed; open: power, ir; setup +63.4 ps,
hold +13.1 ps; bench latency 290 cycles, as in revision A). Its window
former followed (mlse_window-B: SIGNOFF OPEN, 25 passed; open: power, ir;
setup +260.6 ps). The top's whole run of revision B was not made in this
rebuild; a partial run of its placement, grid, routing, parasitics, slack,
corners, electrical and clock checks (``--only``, no sign-off) passed all
eight, with setup +78.0 ps and hold +8.7 ps. Its drc, lvs, equivalence,
crossings, bench, mutants and the rest were not run on revision B.

Results
=======

+-------------+---------+-----------------------------------------------+-------------+
| Run         | Passed  | Open or failed                                | Setup/hold  |
|             |         |                                               | slack (ps)  |
+=============+=========+===============================================+=============+
| mlse_group  | 25      | power, ir (limit row); record (the pending row | +82.5/+11.2 |
| -A          |         | that listed it was stale, and is removed)     |             |
+-------------+---------+-----------------------------------------------+-------------+
| mlse_window | 25      | power, ir (limit row)                         | +198.5/     |
| -A          |         |                                               | +14.1       |
+-------------+---------+-----------------------------------------------+-------------+
| mlse_slice  | 26      | power, ir (limit row); drc (M4.S.2, 34        | +69.4/+12.0 |
| -A          |         | markers); levels (partitions open)            |             |
+-------------+---------+-----------------------------------------------+-------------+

Excerpts
========

From mlse_slice-A::

    OPEN  drc          3 of 4 items passed, 2526 s
            fail rule/M4.S.2: 34 of 'Min. horizontal spacing between M4 : 40nm'
            at (41.52, 174.58) in mlse_slice, (41.55, 174.58) in mlse_slice,
            (41.52, 176.89) in mlse_slice and 31 more; stock blocks have none
            note: the deck ran on 125 of the die's 625 windows
    PASS  slack        36 of 36 items passed, 109 s
            note: timed by the project's Liberty views as given, not flat:
            mlse_window, mlse_group
    PASS  mutants      3 of 3 items passed, 1165 s
    PASS  faults       3 of 3 items passed, 92 s
    SIGNOFF OPEN mlse_slice-A (not signed off): 26 passed; open: power, ir,
    drc, levels

From mlse_group-A and mlse_window-A::

    OPEN  power        0 of 1 items passed
            error run: power.macro_mw: fakeram7_256x32 must be a macro of
            the layout, with a power above zero
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 110 windows (window)
    SIGNOFF OPEN mlse_window-A (not signed off): 25 passed; open: power, ir

Diagnosis and next step
=======================

The power and drop checks stop on the locked limits' macro power entries
at every level. These runs listed that as a fault of the command, which it
was not: the limits gave every level a power for every memory kind of the
slice, and the check rightly refuses a power for a macro that the level's
layout does not hold. The corrected limits give each partition its own
memories only and the top none (run record 2026-12-22-closure-revA). The
project's own drop check stood in meanwhile and passed (run record
2026-12-22-ir-drop). The M4 spacing markers lie in the window former's SRAM
pin column at the top; the window's own run drew only 36 of its 110
windows and none of the markers. The fix belongs in the window former's
routing near the SRAM pins and the supply grid's M4-M5 vias; it was not
made in this rebuild. The bench survivors of the top stand open (run record
2026-12-22-mutants).
