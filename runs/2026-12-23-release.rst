==============================================================================
 2026-12-23-release.rst  Clean rebuild, hand-off read-back, release 1.0
==============================================================================

1 Hand-off read-back
====================

The first read-back of the hand-off views (``make check-handoff``) ran on
the layouts of commit b962f07. The partitions passed. The top failed twice:

::

    handoff-readback: mlse_slice: GDS outline (0,-0.023;249,226.4) differs from the LEF's (0,0;249,226.4)
    handoff-readback: mlse_slice: pin VDD: M7 shape (0.576, -0.009, 1.12, 213.712) reaches past the macro's SIZE
    handoff-readback: mlse_slice: 137 more pin shapes past the macro's SIZE

The top's core fills its die, because the partitions stand on its south
and west edges. Its south row therefore had its M1 and M2 rails centred on
the die edge, 9 nm past it, and the supply vias on them reached 23 nm
(M5 enclosure). The grid also ran every M7 strap, and with it the strap's
pin, half a rail past the core at both ends. The fix of commit 67c4e33
removes the south row before the grid is built and cuts any supply shape
that still reaches past the die back to its edge (280 shapes in each
outline, all M7 straps and their pins). Layouts of the fix in scratch
copies of both outlines had GDS outlines of (0,0;249,226.4) and
(0,0;249,208.2).

The model check of the top also listed 20 ports without a timed path in
its Liberty view. They are the 19 AXI inputs that the RTL never reads
(address bits 1 and 0, the protection bits, the write data's top byte and
its strobe) and ``test_mode``. The check now takes the unread ports from
the level's own netlist and fails on any other.

2 Clean build
=============

``make -j3 signoff`` ran from a clean checkout of commit 384ffc3 with an
empty build folder and ended with exit 0. A first clean run of commit
bad1356 had built the same layouts, but its sign-off runs stopped at once:
the command refuses ``--record`` together with ``--release``. The release
bars therefore run in ``make release`` after the recording runs.

The partitions' layouts equal those of commit 56b57ba figure for figure.
The top's netlist differs from the one signed off before (5,288 cells at
synthesis against 5,383), because in a clean build the top is synthesized
after the partitions' views exist and is timed with them. The top's clock
tree came out longer, with a mean insertion of 609.0 ps at SS against 439.1
ps (clock skew check), and the partitions follow it within 43.9 ps.

The table below gives the whole sign-off runs of that build, one at a time
and with ``--record``. Setup is the worst functional slack at SS, hold at
FF, and drop the static drop of each rail at the workload.

+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| Run          | Verdict      | Checks | Setup (ps)  | Hold (ps)   | Drop VDD / VSS | Power     |
|              |              | passed |             |             | (% of 0.7 V)   | (mW)      |
+==============+==============+========+=============+=============+================+===========+
| mlse_group-A | SIGNOFF PASS | 27     | +55.0       | +13.6       | 0.50 / 0.50    | 26.54     |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| mlse_window-A| SIGNOFF PASS | 27     | +150.1      | +14.3       | 0.28 / 0.29    | 62.85     |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| mlse_slice-A | SIGNOFF PASS | 30     | +52.4       | +10.9       | 1.36 / 1.54    | 171.01    |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| mlse_group-B | SIGNOFF PASS | 27     | +60.4       | +11.9       | 0.49 / 0.50    | 26.55     |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| mlse_window-B| SIGNOFF PASS | 27     | +202.8      | +14.9       | 0.29 / 0.28    | 62.77     |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| mlse_slice-B | SIGNOFF PASS | 30     | +103.1      | +9.0        | 1.49 / 1.67    | 170.91    |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+

Excerpts of mlse_slice-A::

    PASS  slack        36 of 36 items passed, 75 s
            note: timed by the project's Liberty views as given, not flat: mlse_window, mlse_group
    PASS  ir           2 of 2 items passed, 875 s
            note: static, with ideal supplies: VDD at the 769 points of power.sources; VSS at the 700 points of power.sources
    PASS  drc          3 of 3 items passed, 2107 s
            note: the deck ran on 115 of the die's 575 windows; --seed draws others
    SIGNOFF PASS mlse_slice-A: 30 passed; not applicable: frozen, antenna, rebuilt, record

The project's checks of the same build all passed on both outlines:
``check-revision`` (334 pins kept, 114 north pins in order, 91.96% of
revision A's height), the reset check, the hand-off and its read-back,
``check-final-*``, ``scan-shift-all``, ``flat-timing`` and ``clock-skew``.
``check-handoff-bad``, run afterwards on both hand-offs, failed every
damaged copy with its fault named.

+---------------------------+------------------------------+------------------------------+
| Check                     | Revision A                   | Revision B                   |
+===========================+==============================+==============================+
| Flat timing, func         | setup +39.9 ps at SS, hold   | setup +45.4 ps, hold +9.3 ps |
|                           | +10.9 ps at FF               |                              |
+---------------------------+------------------------------+------------------------------+
| Flat timing, shift        | setup +5.40 ns, hold +10.9 ps| setup +5.38 ns, hold +9.3 ps |
+---------------------------+------------------------------+------------------------------+
| Clock skew, partition     | -43.9 to +6.3 ps             | -33.4 to +1.4 ps             |
| means against the top's   |                              |                              |
| (bound 54.5 ps)           |                              |                              |
+---------------------------+------------------------------+------------------------------+
| Top on its partitions'    | setup +39.9 ps, hold +10.9 ps| setup +83.3 ps, hold +9.3 ps |
| views (read-back)         |                              |                              |
+---------------------------+------------------------------+------------------------------+

The feed points written from the new tops (``make power-sources``, both
outlines) equal the committed ones file for file. The layout pictures of
the tops in doc/layout and the README come from this build. Its flat
timing, clock skew and read-back summaries equal those of the clean build
of commit bad1356 line for line, and its hand-off views differ from that
build's only in the GDS files' time stamps.

3 Release runs
==============

``make release`` then ran the sign-off command with ``--release`` on every
level and outline of the same build, one at a time, each into a folder of
its own. Every run ended SIGNOFF PASS: 28 checks for each partition and 31
for each top, the record check among them (the main figures within 2% of
the ones just recorded). No pending row stands.

::

    SIGNOFF PASS mlse_group-A: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mlse_window-A: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mlse_slice-A: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS mlse_group-B: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mlse_window-B: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS mlse_slice-B: 31 passed; not applicable: frozen, antenna, rebuilt

4 Not run
=========

The kit's whole DRC deck on a whole partition GDS did not finish in 50
minutes in an earlier session, so sign-off's sampled deck (115 of 575
windows at the top) and the whole-GDS run of the M4.S.2 rule remain the
DRC evidence. The congestion maps of doc/layout were not redrawn, since
the partitions did not change.
