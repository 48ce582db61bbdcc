==============================================================================
 2026-12-23-speed-grade.rst  Closure at 900 MHz for release 2.0
==============================================================================

1 Release 1.2 at 900 MHz
========================

Release 1.2's layouts of both outlines, closed at 800 MHz, were timed at
900 MHz before any change, by the sign-off timing checks alone
(``signoff run signoff/NAME_900mhz.toml --only timing``, each with its
own ``--out``) and by ``make flat-timing CHECK_GRADE=900mhz`` on revision
A. ``scripts/timing_classes.py`` grouped each run's endpoint slacks at SS
by path class. Worst setup slack in ps, with the endpoints that miss:

==================================  ==================  ==================
Level and class                     Revision A          Revision B
==================================  ==================  ==================
group, add-compare-select loop      -79.5 (319 of 598)  -83.5 (320 of 585)
group, table fan-out to trellises   -70.7 (124 of 541)  -80.4 (239 of 610)
group, branch metrics, neighbours   -65.0 (264)         -69.2 (270)
group, survivor store, traceback    +134.5              +110.9
group, channel ports (0.631 ns)     +180.3              +148.9
window, LMS update and table RAM    +63.9               +47.7
window, west input stage (0.64 ns)  +93.7               +84.8
window, readers, sample channels    +199.4              +156.0 (control)
top, register file reads            -28.6 (2 of 589)    -79.8 (4)
top, histogram counters             -23.2 (11 of 1586)  -87.5 (41)
top, partition boundaries           +42.1               +21.0
top, AXI slave, east outputs        +163.8              +318.2
flat slice, func SS setup           -97.0 (3,463)       not run
==================================  ==================  ==================

Hold at FF stood at +15.0, +13.9 and +12.4 ps (group, window former, top)
in revision A. The group's loop and the top's counters are limited by
logic depth. Their cells were almost all RVT (SLVT 0.1% in the group,
none at the top): synthesis had met 1.25 ns with 10% of late derate and
spent the rest on area, so the loop's adders were ripple chains of MAJ
cells. No class was limited by wire or clock insertion.

2 Change
========

Every level was synthesized again at 1.111 ns, with the same derate
margin and the same libraries (LVT, RVT and SLVT mixed freely). The grade
table (``constraints/speed_grades.tcl``) gives each level's constraints
the period and budgets of the grade that ``SPEED_GRADE`` selects. The
layout flow, its settings and the RTL are unchanged. The partitions'
views that the top's synthesis reads were copied from the new revision A
layouts (commit 4890982) before the top was synthesized.

==================  ===========  ===========  ==========  ==========
Level               Synthesis    Placed       SLVT share  Hold
                    cells        cells (A/B)  (A/B)       buffers
                    1.2 / 2.0                             1.2 / 2.0
==================  ===========  ===========  ==========  ==========
mlse_group          20,757 /     22,771 /     2.6% /      1,159 / 816
                    20,995       22,787       5.1%        (A)
mlse_window         11,091 /     15,268 /     0.7% /      3,277 /
                    11,159       15,711       1.1%        2,678 (A)
mlse_slice          5,311 /      9,084 /      0.8% /      2,014 /
                    5,319        8,918        3.3%        2,549 (A)
==================  ===========  ===========  ==========  ==========

The group grew by 1.1% at synthesis and the SLVT share stays far below the
32% limit at every level. The partitions took fewer hold buffers than in
1.2; the top took more, most of them on paths from the partitions' views
and on the ``axi_clk`` crossing (design review, row V7).

3 Results
=========

``make signoff`` was run from a clean checkout of commit 71430c7 with an
empty build folder (``make -j3 signoff PNR_THREADS=5 SYNTH_THREADS=4``).
Both outlines' layouts took about 20 minutes, and the twelve whole runs
and the project's checks followed, partly beside the release runs. The
group's and the window former's revision A layouts came out byte for
byte as in the trial that their committed views were copied from, so the
top's check of those views passed. Figures of the whole runs (grade in
MHz, worst functional setup slack at SS, hold at FF, power at the
workload at TT, worse rail's static drop). ``make release`` then applied
the release bars to the same layouts, and all twelve passed them (28, 28
and 31 checks).

===========  =====  ===  =========  ==========  =========  ==========  ========
Level        Grade  Rev  Verdict    Setup (ps)  Hold (ps)  Power (mW)  Drop (%)
===========  =====  ===  =========  ==========  =========  ==========  ========
mlse_group   900    A    PASS (27)  +32.2       +10.5      18.69       0.23
mlse_window  900    A    PASS (27)  +137.6      +8.6       41.86       0.17
mlse_slice   900    A    PASS (30)  +45.2       +9.7       118.81      1.08
mlse_group   900    B    PASS (27)  +41.8       +12.2      18.76       0.23
mlse_window  900    B    PASS (27)  +153.4      +14.9      41.80       0.17
mlse_slice   900    B    PASS (30)  +63.0       +12.4      119.10      1.18
mlse_group   800    A    PASS (27)  +171.2      +10.5      16.67       0.21
mlse_window  800    A    PASS (27)  +256.4      +8.6       37.35       0.15
mlse_slice   800    A    PASS (30)  +184.2      +9.7       105.96      0.97
mlse_group   800    B    PASS (27)  +180.8      +12.2      16.72       0.20
mlse_window  800    B    PASS (27)  +254.6      +14.9      37.30       0.15
mlse_slice   800    B    PASS (30)  +202.0      +12.4      106.22      1.05
===========  =====  ===  =========  ==========  =========  ==========  ========

Every goal passed: setup at least +20 ps, power at most 19.6, 44.3 and
125 mW at 900 MHz and at most 26.537, 62.854 and 154 mW at 800 MHz. The
lock check had nothing to compare in the clean checkout (the released
bench is not beside it) and passed in the working copy.

By class at 900 MHz, revision A (``make timing-classes``), worst setup
slack in ps before and after:

==================================  ==========  ==========
Level and class                     1.2         2.0
==================================  ==========  ==========
group, add-compare-select loop      -79.5       +32.2
group, branch metrics, neighbours   -65.0       +46.6
group, table fan-out                -70.7       +83.8
window, input stage                 +93.7       +137.6
window, LMS update                  +63.9       +148.8
top, register file reads            -28.6       +45.2
top, histogram counters             -23.2       +59.4
top, partition boundaries           +42.1       +114.7
==================================  ==========  ==========

The project's checks of ``make signoff`` passed on both outlines: scan
shift through every chain, the reset check on the RTL and on the routed
netlists, the floorplan and revision checks, the hand-off and its
read-back, and the outlines and pins against release 1.1's (1,273 pins of
three levels). Flat timing and the clock skew check ran at both grades,
with the script of commit 71430c7 (worst functional slack in ps):

=====  ===  ===========  =========  =========
Grade  Rev  Setup, SS    Hold, SS   Hold, FF
=====  ===  ===========  =========  =========
900    A    +13.8        +14.8      +3.9
900    B    +31.3        +27.1      +12.3
800    A    +152.8       +14.8      +3.9
800    B    +170.3       +27.1      +12.3
=====  ===  ===========  =========  =========

The hold at FF of revision A lies on a top port (``scan_in[41]``), which
that script timed from the mean over every level's registers (design
review, row V5). The corrected script of commit 5b67da5, run on the same
layout of revision A at 900 MHz, reads +13.8 ps of setup and +9.6 ps of
hold at FF; it was not run again on the other three. The clock skew check
put every partition's mean within -43.7 to -10.5 ps of the top's in
revision A and -32.3 to +5.5 ps in B, against bounds of 47.6 ps (900 MHz)
and 54.5 ps (800 MHz). The closest is revision A's window former at SS.

4 Power at sustained traffic
============================

``make power-sustained`` ran the sign-off power check over the workload's
steady stretch alone (rising edges 2791 to 11331 of ``clk``) on the
revision A layouts of the working build, whose whole-workload figures
equal the release build's (118.81 and 105.96 mW). Revision B was not run.

===========  ===================  ===================
Level        800 MHz, mW          900 MHz, mW
             (whole workload)     (whole workload)
===========  ===================  ===================
mlse_group   20.30 (16.67)        22.78 (18.69)
mlse_window  46.16 (37.35)        51.76 (41.86)
mlse_slice   129.86 (105.96)      145.68 (118.81)
===========  ===================  ===================

The goals stay on the whole workload, whose detector is idle in about 38%
of its cycles.

5 What failed or was not checked
================================

* The first whole run of the group at 900 MHz, started on the trial
  layouts, was stopped, because the trial folder held no GDS and its
  configuration's synthesized netlist was release 1.2's. It decided
  nothing.
* Flat timing of ``make signoff`` ran with the script of commit 71430c7
  (design review, row V5). The corrected script was run on revision A at
  900 MHz only.
* ``make check-handoff-bad`` was not run on release 2.0's hand-offs.
* CI (``.ci/run``, empty HOME, clean clone of commit 2542209) passed 31 of
  31 steps, run beside the release runs.
* Release 1.2's top of revision B was timed at 900 MHz by its own
  sign-off run; its flat timing at 900 MHz was not run.
* The window former's budget for the west inputs, the top's share of a
  channel and the skew bound rest on spare slack (design review, rows V1
  to V3). No layout was changed for them in release 2.0.
* The 19 hold buffers on the ``axi_clk`` to ``clk`` path into
  ``u_regs.d_mapped`` stay (design review, row V7).
