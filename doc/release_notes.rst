==============================================================================
 release_notes.rst  Releases of the MLSE detector slice
==============================================================================

1 Version 2.3
=============

Version 2.3 repairs how a core reset meets the AXI4-Lite port. The slave
sees the core reset from the synchronizer's output, two cycles before the
reset takes hold, and until a cycle after the partitions let go of it. It
raises a ready signal only a cycle after its valid and never while any part
of the core is in reset, and holds an access taken as the reset begins
until the reset ends. The register file answers every access passed to it,
OKAY when it executed it, and the window former starts no table access in
its own reset. The specification (section 7.2) gives the reset's timing at
the pins, and the design review (section 10) the faults and the repair's
review. Function, registers, ports, pins, outlines, latency (290 cycles)
and throughput (6,000 lane decisions per 1,000 cycles) are those of
version 2.2.

Every level of both outlines is laid out again, closed at the 1000 MHz
layout grade and signed off at 900 and 800 MHz. The 1000 MHz grade is
configured with its limits but not signed off. The route stage keeps a
one-track M5 keep-out inside each SRAM's pin column, which clears the
three router violations that the window former of revision A kept at one
SRAM output pin (run record 2026-12-25-core-reset, section 3).

Version 2.3 is built from commit 8f3d835. ``make signoff`` of commit
44df755 laid out both outlines from an empty build folder. Its first top
run failed on the bench's count of runs (13, at most 12) and on a fault
patch that no longer applied, which commit ce04ba1 mended without changing
a layout input. The twelve whole runs with their figures recorded and every
project check of ``make signoff`` were then made at commit 8f3d835 on the
same layouts (run record 2026-12-25-core-reset, section 5). All twelve
runs ended SIGNOFF PASS.

The table below gives each whole run (grade in MHz, worst functional setup
slack at SS, hold at FF, power at the workload, worse rail's drop as a
share of 0.7 V, and the checks passed).

===============  =====  ===  =========  ==========  =========  ==========  ========
Level            Grade  Rev  Whole run  Setup (ps)  Hold (ps)  Power (mW)  Drop (%)
===============  =====  ===  =========  ==========  =========  ==========  ========
mlse_group       900    A    PASS (28)  +154.7      +12.9      18.53       0.23
mlse_window      900    A    PASS (28)  +143.9      +10.5      41.10       0.17
mlse_slice       900    A    PASS (31)  +194.5      +11.9      117.41      1.07
mlse_group       900    B    PASS (28)  +150.4      +10.2      18.54       0.23
mlse_window      900    B    PASS (28)  +155.5      +14.7      41.09       0.17
mlse_slice       900    B    PASS (31)  +193.9      +10.9      117.40      1.17
mlse_group       800    A    PASS (28)  +244.3      +12.9      16.52       0.20
mlse_window      800    A    PASS (28)  +213.9      +10.5      36.67       0.15
mlse_slice       800    A    PASS (31)  +333.5      +11.9      104.71      0.96
mlse_group       800    B    PASS (28)  +242.8      +10.2      16.53       0.20
mlse_window      800    B    PASS (28)  +254.1      +14.7      36.67       0.16
mlse_slice       800    B    PASS (31)  +332.9      +10.9      104.71      1.04
===============  =====  ===  =========  ==========  =========  ==========  ========

Every goal of the runs passed: setup at least +20 ps, power within 125
mW (900 MHz) and 154 mW (800 MHz) for the slice and within each
partition's goal, latency, throughput and die area. Every project check of
``make signoff`` passed on both outlines: flat timing at both grades (setup
at SS +159.6 and +298.6 ps in A, +157.0 and +296.0 ps in B, hold met at SS
and FF), the clock skew check at both grades, scan shift through every
chain, the reset check on the routed netlists, the floorplan, pin and
revision checks, the hand-off read-back with its bad case and the census.
The partitions' views of the hand-off are new, and ``make
check-partitions`` holds them to this release's manifests (section 10)
from now on. CI (34 steps) passed on commit 8f3d835 in 31 minutes beside
the sign-off runs.

``make release`` of commit 44a5d41, which changes documents only, then
applied the release bars to the same layouts. All twelve runs ended
SIGNOFF PASS (29 checks for each partition, 32 for each top), and each
run's figures equal its recorded run's, simulation times aside. At
sustained traffic (``make power-sustained`` of the same commit on the same
layouts) the slice draws 144.28 mW (A) and 144.25 mW (B)
at 900 MHz and 128.62 and 128.60 mW at 800 MHz, 1.2 to 1.8 mW below
version 2.2 (integration notes, section 3.2).

After the release, run ``enable`` of the bench gained the case of
``CTRL.ENABLE`` cleared during the start-up copy, and the top's sign-off
plants the window former fault that it catches (section 8). The twelve
whole runs of commit 794c399 on the same layouts, laid out again from an
empty build folder, ended SIGNOFF PASS with the figures of the table
above, the 900 MHz tops at commit e91feb4 (run record
2026-12-26-startup-cancel).

What stays open or unchecked in version 2.3, beside section 9:

* Group 0's register mean lies up to 22.4 ps (A) and 22.1 ps (B) after the
  top's at FF, over the project's own aim of 20 ps and within the clock
  skew check's bound of 47.6 ps (900 MHz) and 54.5 ps (800 MHz).
* ``axi_clk`` comes 15.3 to 21.9 ps before the top's ``clk`` registers at
  FF (design review, section 8, row K4).
* The top holds 747 hold buffers in revision A (version 2.2: 662), of
  which 211 sit between top registers and 227 on the AXI crossing, and 596
  in B (version 2.2: 916), by ``make census``.
* ``make check-partitions`` leaves out the SPEF files beside the GDS,
  since the hand-off's extraction writes its time into each SPEF's
  ``*DATE`` line. The 14 other partition views of a second build of the
  same layouts equal this release's manifests.
* The 6 ``axi_clk`` cycles of the first access after a core reset, when
  ``rst_n`` rises within the synchronizer's setup and hold window, are
  derived and not simulated. A slice powered up with one reset alone can
  leave the slave waiting (design review, section 10, row M6); both resets
  are required at power-up.

2 Version 2.2
=============

Version 2.2 lays the top out again with a designed clock structure and
recovers most of the top's hold buffers: 662 in revision A and 916 in B,
against 2,546 and 2,440 in version 2.1. Function, registers, ports, pins,
outlines, floorplan, latency (290 cycles) and throughput (6,000 lane
decisions per 1,000 cycles) are those of version 2.1, whose Gray coding is
now part of the sources (RTL, model, bench and every level's design
description). The partitions are version 2.0's layouts, rebuilt from the
same sources, and their 16 hand-off views other than GDS equal version
2.0's checksums in both outlines (``make check-partitions``).

The top's ``clk`` enters a placed trunk that reaches the five partitions'
clock pins and a branch of the top's registers beside each of them. Every
partition's register mean and every branch is brought to the latest
group's by BUFx2 delay stages in LVT, which the clock stage and again the
route stage, on extracted wires, trim by threshold voltage without moving
a cell. ``axi_clk`` follows the north branch by the same stages. The top's
scan chains are stitched again after the tree in clock order. The
floorplan description (section 7) and the run record 2026-12-24-clock-tree
give the structure, its trials and the figures below.

Version 2.2 was built by ``make signoff`` from a clean checkout of commit
a13f087 with an empty build folder: both outlines from synthesis to GDS,
the twelve whole runs with their figures recorded, and every project check
on both outlines at both grades. Ten runs ended SIGNOFF PASS. The two 800
MHz tops passed 30 checks each and failed goals and record on two rows of
signoff/pending alone, which nothing failed under any more (``nothing
fails under the pending row``). The rows were removed in commit 0080dee,
which changes no layout input, and ``make release`` then applied the
release bars to the same layouts and recorded figures, and all twelve
runs passed. The table below
gives each whole run (grade in MHz, worst functional setup slack at SS,
hold at FF, power at the workload, worse rail's drop as a share of 0.7 V).

===============  =====  ===  =========  ==========  =========  ==========  ========  =========
Level            Grade  Rev  Whole run  Setup (ps)  Hold (ps)  Power (mW)  Drop (%)  Release
===============  =====  ===  =========  ==========  =========  ==========  ========  =========
mlse_group       900    A    PASS (28)  +32.2       +10.5      18.69       0.23      PASS (29)
mlse_window      900    A    PASS (28)  +137.6      +8.6       41.86       0.17      PASS (29)
mlse_slice       900    A    PASS (31)  +87.2       +7.7       118.78      1.08      PASS (32)
mlse_group       900    B    PASS (28)  +41.8       +12.2      18.76       0.23      PASS (29)
mlse_window      900    B    PASS (28)  +153.4      +14.9      41.80       0.17      PASS (29)
mlse_slice       900    B    PASS (31)  +115.7      +7.0       119.08      1.18      PASS (32)
mlse_group       800    A    PASS (28)  +171.2      +10.5      16.67       0.20      PASS (29)
mlse_window      800    A    PASS (28)  +256.4      +8.6       37.35       0.15      PASS (29)
mlse_slice       800    A    see above  +226.2      +7.7       105.93      0.97      PASS (32)
mlse_group       800    B    PASS (28)  +180.8      +12.2      16.73       0.20      PASS (29)
mlse_window      800    B    PASS (28)  +254.6      +14.9      37.30       0.15      PASS (29)
mlse_slice       800    B    see above  +254.7      +7.0       106.21      1.05      PASS (32)
===============  =====  ===  =========  ==========  =========  ==========  ========  =========

Every goal of the tops passed at 900 MHz and, but for the pending rows, at
800 MHz: setup at least +20 ps, power no higher than version 2.1's (118.82
and 105.97 mW in A, 119.11 and 106.23 mW in B), latency, throughput and
die area. Every project check of ``make signoff`` passed on both outlines:
flat timing at both grades (setup at SS +20.8 and +159.8 ps in A, +31.3
and +170.3 ps in B, hold met at SS and FF), the clock skew check at both
grades (partitions within -16.9 to +9.2 ps of the top's registers), scan
shift through every chain, the reset check on the routed netlists, the
floorplan, pin and revision checks, the hand-off read-back with its bad
case, the partitions' views against version 2.0's manifest and the hold
buffer census. The top holds 7,417 cells in A and 7,605 in B (2.1: 9,161
and 8,997), and the slice 113,769 and 114,464. The SLVT share of the top
is 2.3% (A) and 5.7% (B). The window former's west inputs (design review,
row V1) now keep the top's part of every in_* path within the 80 ps of
its budget. At sustained traffic (``make power-sustained``) the slice
draws 145.60 and 146.03 mW at 900 MHz and 129.80 and 130.18 mW at 800 MHz (A and B;
integration notes, section 3.2).

Targets of the job against release 2.1's top, by release 2.1's census:

=========================  ==============  ==============  ==============  ==============
Hold buffers               2.1 A           2.2 A           2.1 B           2.2 B
=========================  ==============  ==============  ==============  ==============
on partition outputs       1,433           279             1,367           235
on scan                    339             10              327             6
on ports                   285             149             305             132
on the AXI crossing        471             131             393             197
between top registers      18              93              48              346
all                        2,546           662             2,440           916
=========================  ==============  ==============  ==============  ==============

What stays open or unchecked in version 2.2, beside section 9:

* ``axi_clk`` comes 16 to 20 ps before the top's ``clk`` registers at FF,
  since its string of small delay stages scales more from FF to SS than
  the branches (design review, section 8, row K4). The AXI crossing keeps 131 and 197
  hold buffers.
* Hold buffers between top registers rose to 93 (A) and 346 (B), on paths
  between the north branch and the groups' branches, which share only the
  trunk (section 8, row K5). The trunk's slew is not bounded (row K7), and
  gates behind a gate get no tree of their own (row K8).
* The top's clock tree takes 0.777 mW in A at 900 MHz against 0.735 mW in
  version 2.1 (0.814 against 0.831 mW in B). The slice's power is below
  version 2.1's by 0.03 to 0.04 mW, a thin margin for the power goals.
* Revision A's flat setup at 900 MHz stays +20.8 ps on the groups'
  branch-metric path, which the top cannot reach.
* No bench run makes a ``LANE_CFG`` write that a core reset flushes (design
  review, section 7, row Q3); the bench is held fixed during this release.
* CI (31 steps) passed on commit a13f087 in 20 minutes beside the sign-off
  runs and on commit 5c90627 in 30 minutes beside the release runs; it was
  not timed on an idle machine.

3 Version 2.1
=============

Version 2.1 adds ``LANE_CFG[l].GRAY``, which makes lane *l* deliver Gray
codes, and reads 0x4D4C0104 from ``ID`` (interface description, sections
3.4 and 5). The change is made on version 2.0's routed top of each outline
by one script, which copies the new registers' and read bits' cones from
the patched top's netlist, puts an AND2 and an XOR2 on the D net of each
low ``out_data`` register, places the 98 new cells with every other cell
locked and routes the changed nets (run record 2026-12-24-gray). The
partitions, pins, outlines, latency (290 cycles) and throughput (6,000
lane decisions per 1,000 cycles) are those of version 2.0. In revision A
the same script removes two surplus hold buffers in front of
``u_regs.d_mapped``, which gives the AXI crossing back 58.3 ps of setup
(design review, row V7). The RTL, model and bench of 2.1 are a patch on a
copy of version 2.0's, which stay as they are.

Version 2.1 was built by ``make signoff`` from a clean checkout of commit
f7b3d81 with an empty build folder, and ``make release`` applied the
release bars to the same layouts: both outlines' 2.0 layouts rebuilt,
the change on each, the partitions' and the changed tops' whole runs at
both grades, and every project check on the changed tops. Release 2.0's
tops were built, since the change starts from them, but their own whole
runs were left out, because version 2.1 ships the changed tops. The
commits after f7b3d81 add documents, records and pictures and take the
changed top's mutants out of CI, none of which changes a layout input. The
table below gives each whole run (grade in MHz, worst functional setup
slack at SS, hold at FF, power at the workload, worse rail's drop as a
share of 0.7 V).

===============  =====  ===  =========  ==========  =========  ==========  ========  =========
Level            Grade  Rev  Whole run  Setup (ps)  Hold (ps)  Power (mW)  Drop (%)  Release
===============  =====  ===  =========  ==========  =========  ==========  ========  =========
mlse_group       900    A    PASS (28)  +32.2       +10.5      18.69       0.23      PASS (29)
mlse_window      900    A    PASS (28)  +137.6      +8.6       41.86       0.17      PASS (29)
mlse_slice_eco   900    A    PASS (31)  +59.4       +9.7       118.82      1.08      PASS (32)
mlse_group       900    B    PASS (28)  +41.8       +12.2      18.76       0.23      PASS (29)
mlse_window      900    B    PASS (28)  +153.4      +14.9      41.80       0.17      PASS (29)
mlse_slice_eco   900    B    PASS (31)  +63.0       +12.2      119.11      1.18      PASS (32)
mlse_group       800    A    PASS (28)  +171.2      +10.5      16.67       0.20      PASS (29)
mlse_window      800    A    PASS (28)  +256.4      +8.6       37.35       0.15      PASS (29)
mlse_slice_eco   800    A    PASS (31)  +198.4      +9.7       105.97      0.97      PASS (32)
mlse_group       800    B    PASS (28)  +180.8      +12.2      16.73       0.20      PASS (29)
mlse_window      800    B    PASS (28)  +254.6      +14.9      37.30       0.15      PASS (29)
mlse_slice_eco   800    B    PASS (31)  +202.0      +12.2      106.23      1.05      PASS (32)
===============  =====  ===  =========  ==========  =========  ==========  ========  =========

Every goal of the changed tops passed: 98 cells added, none moved or
resized, 249 nets rerouted in revision A and 250 in B, setup at least +20
ps, power at most 125 mW (900 MHz) and 154 mW (800 MHz). Equivalence
proved each changed top against the patched netlist, and the frozen check
found every other cell, the clock tree, pins and outline as in version
2.0. The partitions' figures equal version 2.0's, and 16 of their 18
hand-off views match version 2.0's checksums byte for byte; the GDS files
hold the time of their writing. Every project check of ``make signoff``
passed on both changed tops: flat timing at both grades (setup at SS +20.8
and +159.8 ps in revision A, +31.3 and +170.3 ps in B, hold met at SS and
FF), the clock skew check at both grades, scan shift through every chain,
the reset check on the changed netlists, the floorplan and pin checks, and
the hand-off read-back with its bad case (``make eco-check-handoff-bad``,
which was run on neither 1.2's nor 2.0's hand-offs). Flat timing fails
below +20 ps of setup, and failed release 2.0's revision A top at +13.8 ps
(``make flat-timing-margin-case``). The patched bench's runs ``gray`` and
``gray_reset`` passed on the RTL and on the changed netlists of both
outlines. The SLVT share of the changed tops is 0.8% (A) and 3.3% (B), and
the slice has 115,513 placed cells in A and 115,856 in B. At sustained
traffic (``make power-sustained``, both outlines now) the slice draws
145.69 and 146.10 mW at 900 MHz and 129.87 and 130.24 mW at 800 MHz (A and
B; integration notes, section 3.2).

What stays open or unchecked in version 2.1, beside section 9:

* Revision A's flat setup at 900 MHz is +20.8 ps, 0.8 ps above the
  margin, on a branch-metric path inside a group (``z2[1]`` to
  ``bm3[10][5]``) that a change of the top cannot reach. An earlier text
  of these notes called it a path of the add-compare-select loop; the run
  record 2026-12-24-clock-tree (section 1) traced it. The AXI crossing,
  release 2.0's thinnest path, now keeps +72.1 ps in the change's session.
* The window former's west input budget (design review, row V1), the
  top's share of a channel and the skew bound (V2, V3) still rest on spare
  slack and wait for the next layout of the partitions. Revision A's window
  former is 44.5 ps before the top at SS, against the 47.6 ps bound.
* No bench run makes a ``LANE_CFG`` write that a core reset flushes, and
  the bench would expect such a write to load GRAY, while the
  specification says it loads nothing (design review, section 7, row Q3).
* The change finds its objects by name (the ``out_data``, LANE_CFG and read
  data registers) and serves release 2.0's databases only. The hold trim's
  thresholds (+50 ps of setup, 30 ps of FF hold) were not varied.
* The GDS files of the partitions are not compared with release 2.0's,
  since each holds its write time; the other 16 views of each outline are.
* CI (35 steps) ran beside the sign-off runs and took 38 minutes, over its
  20-minute aim; its step for the changed top's mutants (15 minutes) has
  since moved to the whole runs alone, and CI was not timed again.


4 Version 2.0
=============

Version 2.0 gives each outline one layout, closed at 900 MHz, and signs it
off at two speed grades: 900 MHz against the faster grade's limits and
800 MHz against the specification's targets (specification, section 9.3).
Function, registers, ports, pins, outlines, latency (290 cycles) and
throughput per cycle are those of version 1.2, and the RTL, model and
bench are unchanged.

Every level's constraints take the grade's periods and budgets from one
grade table. The port budgets are the neighbours' own delays at both
grades, the partitions' channel budgets follow the period ((T + 0.15 ns) /
2), and the project's clock skew bound is 5% of the period less 8 ps
(47.6 ps at 900 MHz). Every level is synthesized and laid out at 1.111 ns.
Release 1.2's layouts timed at 900 MHz missed by up to 83.5 ps in the
group's add-compare-select loop and 87.5 ps in the top's counters;
synthesis at the new clock closed every class without an RTL change (run
record 2026-12-23-speed-grade). Flat timing now counts the slice's port
budgets from the top's own registers.

Version 2.0 was built by ``make signoff`` from a clean checkout of commit
71430c7 with an empty build folder, and ``make release`` applied the
release bars to the same layouts. The commits after it add documents,
records, pictures, the sustained-power runs, a corrected flat timing
script and its bad case, none of which changes a layout input. The table
below gives each whole run (grade in MHz, worst functional setup slack at
SS, hold at FF, power at the workload, worse rail's drop as a share of
0.7 V).

===========  =====  ===  =========  ==========  =========  ==========  ========  =========
Level        Grade  Rev  Whole run  Setup (ps)  Hold (ps)  Power (mW)  Drop (%)  Release
===========  =====  ===  =========  ==========  =========  ==========  ========  =========
mlse_group   900    A    PASS (27)  +32.2       +10.5      18.69       0.23      PASS (28)
mlse_window  900    A    PASS (27)  +137.6      +8.6       41.86       0.17      PASS (28)
mlse_slice   900    A    PASS (30)  +45.2       +9.7       118.81      1.08      PASS (31)
mlse_group   900    B    PASS (27)  +41.8       +12.2      18.76       0.23      PASS (28)
mlse_window  900    B    PASS (27)  +153.4      +14.9      41.80       0.17      PASS (28)
mlse_slice   900    B    PASS (30)  +63.0       +12.4      119.10      1.18      PASS (31)
mlse_group   800    A    PASS (27)  +171.2      +10.5      16.67       0.21      PASS (28)
mlse_window  800    A    PASS (27)  +256.4      +8.6       37.35       0.15      PASS (28)
mlse_slice   800    A    PASS (30)  +184.2      +9.7       105.96      0.97      PASS (31)
mlse_group   800    B    PASS (27)  +180.8      +12.2      16.72       0.20      PASS (28)
mlse_window  800    B    PASS (27)  +254.6      +14.9      37.30       0.15      PASS (28)
mlse_slice   800    B    PASS (30)  +202.0      +12.4      106.22      1.05      PASS (31)
===========  =====  ===  =========  ==========  =========  ==========  ========  =========

Every goal passed: setup at least +20 ps at every level and grade, power
at most 19.6, 44.3 and 125 mW at 900 MHz and at most 26.537, 62.854 and
154 mW at 800 MHz. The lock check had nothing to compare in the clean
checkout and passed in the working copy. Every project check of ``make
signoff`` passed on both outlines, flat timing and the clock skew check
at both grades. The SLVT share is 2.6% (group), 0.7% (window former) and
0.8% (top) in revision A and 5.1%, 1.1% and 3.3% in B. The slice has
115,436 placed cells in A and 115,777 in B.

What stays open or unchecked in version 2.0, beside section 9:

* The window former's west input budget, the top's share of a channel and
  the clock skew bound rest on spare slack rather than their derivation
  (design review, rows V1 to V3). The slice's ports and channels are timed
  whole in the top's runs and in flat timing.
* 19 hold buffers on the ``axi_clk`` to ``clk`` path into
  ``u_regs.d_mapped`` leave that path 13.8 ps of setup in flat timing at
  900 MHz (revision A), the slice's thinnest margin (design review, row V7).
* Flat timing in ``make signoff`` ran with the script of 71430c7. The
  corrected script was run on revision A at 900 MHz only (+13.8 ps setup,
  +9.6 ps hold at FF).
* ``make check-handoff-bad`` was not run on version 2.0's hand-offs.
* Power at sustained traffic was measured on revision A only (145.7 mW at
  900 MHz, 129.9 mW at 800 MHz; integration notes, section 3.2).

5 Version 1.2
=============

Version 1.2 cuts the slice's power at the workload from 171.0 to
105.8 mW in revision A and from 170.9 to 105.5 mW in revision B, at the same
function, registers, ports, pins, outlines and latency. It is a new
base-layer release of both outlines, built from RTL.

Every SRAM clock pin now has a clock gate of its own, enabled by the
enable of its port (41 gates: 17 in the window former, 6 in each group).
The macros' Liberty views charge every clock edge, enabled or not, and
these charges were 91 of release 1.1's 171 mW (specification, section 9.2;
run record 2026-12-23-power). The tree stage hangs each gate where the
macro's clock buffer hung before and sizes it to ICGx5. Release 1.1's
change of ``ADAPT`` and ``ID`` is now part of the RTL, model and bench,
which equal the locked bench of release 1.1.

Version 1.2 was built by ``make signoff`` from a clean checkout of commit
fdc346e with an empty build folder, and the release bars were then applied by
``make release`` to the same layouts. The build took 58 minutes on 15
cores. The commit that carries these notes adds only documents, pictures,
records and the hand-off manifests to fdc346e. The table below gives
each whole run of that build. Setup is the worst functional slack at SS and
hold the worst at FF, drop the worse rail at the workload, as a share of
0.7 V.

+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+
| Level         | Outline  | Whole run   | Power (mW) | Setup (ps)  | Hold (ps) | Drop (% of    | Release    |
|               |          | (checks)    |            |             |           | 0.7 V)        | bars       |
+===============+==========+=============+============+=============+===========+===============+============+
| mlse_group    | A        | PASS (27)   | 16.58      | +59.5       | +15.0     | 0.20          | PASS (28)  |
+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+
| mlse_window   | A        | PASS (27)   | 37.50      | +194.2      | +13.9     | 0.15          | PASS (28)  |
+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+
| mlse_slice    | A        | PASS (30)   | 105.80     | +110.4      | +12.4     | 0.96          | PASS (31)  |
+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+
| mlse_group    | B        | PASS (27)   | 16.56      | +55.5       | +13.3     | 0.20          | PASS (28)  |
+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+
| mlse_window   | B        | PASS (27)   | 37.35      | +186.7      | +14.0     | 0.15          | PASS (28)  |
+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+
| mlse_slice    | B        | PASS (30)   | 105.53     | +51.5       | +12.7     | 1.04          | PASS (31)  |
+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+

The slice's power counts each partition at its own run's power. The lock
check, which compares the bench and limits with the released ones kept
beside the working copy, had nothing to compare in the clean checkout and
passed in the working copy. The partitions' power goals (no higher than
1.1: 26.537 and 62.854 mW), the slice's (at most 154 mW) and the setup goal
(at least +20 ps at every level) passed in every run.

Every project check of ``make signoff`` passed on both outlines: the scan
shift through every chain, flat timing, clock skew, the four-state reset
check on the RTL and on the routed netlists, the floorplan checks, the
revision check, the hand-off and its read-back, and the comparison of every
level's outline and pin shapes with release 1.1's abstracts (1,273 pins of
three levels in each outline).

The equivalence tool cannot prove the gated SRAM wrappers equal to release
1.1's, since it compares the SRAMs at their pins and their clock pins now
differ. The change rests on the locked bench (ten runs), its coverage and
mutants, and on the review's side-by-side simulation of the gated and
ungated macro models (design review, section 5). Each 1.2 netlist is proved
equal to the 1.2 RTL by sign-off.

Releases 1.0 and 1.1 stay buildable from their own commits, 5733773 and
4efc9b6, whose runs/signoff.csv holds their figures. The main line no
longer carries 1.1's metal-only change (its patch, script, configuration
and make targets). Its manifests, and release 1.1's outlines and pin
shapes (eco/release_1_1_A.pins and _B.pins), stay as references. The tags
v1.0 and v1.1 are conveniences of the repository they were made in and do
not travel with a clone, so each release is named by its commit.

6 Version 1.1
=============

Version 1.1 is version 1.0 with two reset values changed by a metal-only
change of the top in both outlines. ``LANE_CFG[l].ADAPT`` resets to 1, so
``LANE_CFG[l]`` resets to 0x00000106 and the estimator adapts from the
first start-up after a core reset, and ``ID`` reads 0x4D4C0103
(specification, section 13; interface description, section 5). The
partitions, the ports, the pins and the outlines are those of version 1.0.

The frozen RTL, bench and layout scripts of version 1.0 are unchanged, so
``make`` still rebuilds its databases. The RTL, model and bench of 1.1 are
the patch eco/release_1_1.patch on a copy, and the layout change is the
script eco/release_1_1.tcl (both in commit 4efc9b6) on 1.0's final top of each outline. It
reconnects two spare gates of the top's region 0 (an OR2x2 and an AND2x2)
and reroutes seven nets on M1 to M6; no cell is added, removed, moved or
sized. Sign-off's ``frozen`` check compares each changed top with 1.0's:
ports, clock tree, placement, base layers with the fill, pins, pin order,
outline, V6 and M7 are unchanged.

It was built by ``make signoff`` from a clean checkout of commit 822e380
with an empty build folder. That build reproduced version 1.0: its
netlists of synthesis, and the netlist and SPEF of each top that the change
started from, have 1.0's checksums (section 7). The commit that carries
these notes adds to 822e380 documents, records, pictures, CI steps and a
report line of the change's script, which left the changed layouts as they
were (same DEF checksums). The table below gives the whole runs of the
changed tops; the partitions' runs of the same build are those of version
1.0, figure for figure.

+------------------+--------------+-------------+-----------+---------------+------------+
| Run              | Whole run    | Setup (ps)  | Hold (ps) | Drop (% of    | Release    |
|                  | (checks)     |             |           | 0.7 V)        | bars       |
+==================+==============+=============+===========+===============+============+
| mlse_slice_eco-A | PASS (31)    | +52.4       | +11.0     | 1.54          | PASS (32)  |
+------------------+--------------+-------------+-----------+---------------+------------+
| mlse_slice_eco-B | PASS (31)    | +103.1      | +9.0      | 1.67          | PASS (32)  |
+------------------+--------------+-------------+-----------+---------------+------------+

Setup is the worst functional slack at SS and hold the worst at FF, drop
the worse rail at the workload. Besides the checks of version 1.0's top,
each run proved the changed netlist equal to the patched RTL synthesized
again (``equiv``) and to the patched RTL (``rtl``), ran the patched bench
(ten runs), its coverage (99.1% of lines, 98.6% of branches) and its
mutants (30 of 30, and 18 of 20 in control logic) on the patched copy, and
held the change to its goals: no cell added, removed, moved or sized, and
7 nets rerouted. Flat timing, clock skew, the scan shift through every
chain, the four-state reset check on the routed netlists, the floorplan
check, the revision check and the read-back of the hand-off passed on both
changed tops (run record 2026-12-23-eco).

The deliverables of version 1.1 are those of 1.0 with the changed tops:
``make eco-handoff`` (with ``REVISION=B`` for revision B) writes
build/handoff-eco and build/handoff-eco-B with a MANIFEST each, and ``make
eco-check-handoff`` reads them back. The manifests of the clean build stand
in eco/release_1_1_A.manifest and eco/release_1_1_B.manifest. They differ
from version 1.0's in the top's GDS, netlist, SPEF and Liberty views, and
in the partitions' GDS files only by the dates in their records; the
partitions' other views are 1.0's.

7 Version 1.0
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

8 Changes since the RTL freeze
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
| Release 2.1's patch (GRAY, ID) and change of | The recombiner's Gray-coded inputs; the main  |
| both tops, with two hold buffers removed in  | line's RTL stays that of the freeze, and the  |
| revision A                                   | patch applies to a copy.                      |
+----------------------------------------------+-----------------------------------------------+
| Flat timing fails below +20 ps of setup      | The levels' setup goal had no check across    |
|                                              | the hierarchy (design review, row H4).        |
+----------------------------------------------+-----------------------------------------------+
| Bench case of ``CTRL.ENABLE`` cleared during | A window former left in no state by that case |
| the start-up copy, and its fault planted at  | passed every bench run.                       |
| the top                                      |                                               |
+----------------------------------------------+-----------------------------------------------+

9 Known limitations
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
* The change's script of version 1.1 finds its gates by the form of the
  released netlists (an AO21 with a write term that the four ADAPT
  registers share, an OAI22 at bit 0 of the read register) and stops on
  any other form, so it serves these databases only.
* No mutant of the patched copy's draw falls on the ADAPT reset. Copies
  with the old ``ID``, the old ADAPT reset, an AXI reset wired into the
  register file, ADAPT ignored and the model's old reset were each run
  once against the 1.1 bench and failed it; they are not kept as faults.
* The bench's test that the tables move asks for one level and one
  crosstalk word a lane; the words' values are compared with the model
  separately.
* Run ``enable`` clears ``CTRL.ENABLE`` 0 to 127 cycles into the start-up
  copy. Setting it again while a cut copy still runs is not simulated.
  Whether a cut copy still broadcasts the thresholds cannot be seen at the
  ports, since the next start-up broadcasts them again, and the restart of
  the time base at 0 is seen only through the model's match of the next
  segment (run record 2026-12-26-startup-cancel).
* An access that hangs outside that case ends through the bench's general
  2,000-cycle AXI waits, whose message does not name the case.
* The bad case of the netlist reset check cuts only a reset that comes
  from a port (``axi_rst_n`` at ``s_axi_bvalid``). It does not check that
  the partitions' netlists belong to the top's outline.

* Version 1.2's saving rests on the macros' abstract views, which charge
  every clock edge whether the port is enabled or not. A memory whose view
  charges only enabled cycles would show a smaller saving. The workload
  also keeps the detector idle for 40% of its cycles, so its saving (about
  65 mW) is larger than in steady traffic (about 50 mW).
* The gated SRAM wrappers of version 1.2 are not proved equal to version
  1.1's by the equivalence tool (section 2).
* The readers' shift registers and the other logic savings of the
  specification's section 9.2 were not tried.

* The window former's mutants include two survivors of version 1.2 that
  the locked bench cannot see: 5, the clock of one window buffer bank's
  read gate inverted (the bank then reads half a cycle early, on the same
  stable address), and 98, the 256x32 enabled in more cycles than it is
  used. The group's survivors 25 and 27 (traceback read phase and reorder
  write enable) are those of version 1.1. All levels pass the mutant bars.

10 Checksums of release 2.3
===========================

The MANIFEST files of release 2.3's hand-off are listed below, as ``make
handoff`` wrote them in the release build of commit 8f3d835. The same lists
stand in eco/release_2_3_A.manifest and eco/release_2_3_B.manifest. Every
view is new, and ``make check-partitions`` holds the partitions' views to
these lists from this release on. The SDC files carry the 1000 MHz layout
grade's constraints.

Revision A::

  revision A
  commit 8f3d835c266e680c7f619e8271eee95c80cbafcd
  layouts build
  96f8012f46a04d58ca6e56bf0bb37f3e9cb2ff1701053d7e417c5b3171dafca9  mlse_group/mlse_group.gds
  d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
  0f25f9ad0ce03cde998847030c7ae4b18cf2d48ea2122c8a061b14a133a96430  mlse_group/mlse_group.v
  f620b318fbaaae3e54b8d4f74968aef37322bdc99869fdfb57e71143fc34af71  mlse_group/mlse_group.spef
  97f5215ecd5dfc147de42f197107d87f4c8b795977aa437c64c9f4d85e1216e6  mlse_group/mlse_group_slow.lib
  f5a2f00f6ba15b858b28a021a0d64e12f698ed6b4f44aeb621e667c245825755  mlse_group/mlse_group_typical.lib
  5b0a05c61c4d7474e874fc0b1c519c79987b0b4985a9ac72d527fc00b842ab26  mlse_group/mlse_group_fast.lib
  e574251cd586dd368bbcb14963afd85327ae0bdade314e2d7749c812d7fb9062  mlse_group/mlse_group_func.sdc
  417e749e960249ef7672ac6b39c3e42021763022f330bba7dc859c3a9138e538  mlse_group/mlse_group_shift.sdc
  5edc4d660935ac8fbc7b0b70f751e095ba826d517c8f911a48536761a38ae9d5  mlse_window/mlse_window.gds
  d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
  5315aee614b6baa4d5973a9fc30a0254afbe61e9800a9304ebc91f7038e78406  mlse_window/mlse_window.v
  a5f642df878fe5865034c31c1aed9fa26082ec219470009b254b9d522c1f8ec9  mlse_window/mlse_window.spef
  37526e3089200b509c6ce473f3876e177cf22540382b98f0bf5156b06213156c  mlse_window/mlse_window_slow.lib
  f48d82f6c6a9a1096c77e7e8644d13f0f6f755f23f8b6f7a5e109451a1b21657  mlse_window/mlse_window_typical.lib
  bfc61e32320156d0878e88790e9645bbcac51bad21bc648aa90b0c535914ddeb  mlse_window/mlse_window_fast.lib
  5a7aaa072521ea665fba000fedc6fd8154135c75a78205a8a15ca7cbf1e46e8a  mlse_window/mlse_window_func.sdc
  39e035b4e0cc35715ff60c43ad89ef080d27286cfda17cc7d41b15e8f611650b  mlse_window/mlse_window_shift.sdc
  125baf92ccb10221ecc69b91687ae1aa67c7e05cce9328a1f5b611b1ee71aaf2  mlse_slice/mlse_slice.gds
  63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
  e6bbf5f051760697353e75cf6ec51f9cd1b18ccd6f801c0b004abc07e3f754d7  mlse_slice/mlse_slice.v
  5e64f66e01fb7d7cbcc9a2fb10526c4588bec7f83f1aa45d2ead2a9a32b8f8d7  mlse_slice/mlse_slice.spef
  44396b4bd7149e86f7789d387b0ed3d28ada73ef2d38f8fb894474c3291fe66d  mlse_slice/mlse_slice_slow.lib
  3b72dc6688e197930b1f3f400a4e722470ec962667ec5a233d900aa5058c41c9  mlse_slice/mlse_slice_typical.lib
  669c439ed4453d5d2a4cf36ce6254a8847608573bef38769c3dbcbd50f6f6b56  mlse_slice/mlse_slice_fast.lib
  9429c4b1ff3daf9b175982fc50d7fee375f496189198796ba16fb1d13029bc59  mlse_slice/mlse_slice_func.sdc
  2907febb4afba34a59bd4f91c8f55a59a5fa8c6fada5473a070d68eea4848332  mlse_slice/mlse_slice_shift.sdc

Revision B::

  revision B
  commit 8f3d835c266e680c7f619e8271eee95c80cbafcd
  layouts build/revB
  ab72a11a819ac0c4fae35f62539d995c5fa20d2fca0419c5588b323b1ee44804  mlse_group/mlse_group.gds
  303e29c0dacf3297b7bbb130d04430333dbd081f8a97ba1309d1278edd94780c  mlse_group/mlse_group.lef
  05dfaa9fbf4479f46cb3026b5d6c12b3dd0a561e57f1dccc5ec6961e6f9217b1  mlse_group/mlse_group.v
  24bfad2525641ba849e09f3ae61a974d331346bb2e4562083fbb038e4efdf255  mlse_group/mlse_group.spef
  83dc5ed5a3a21c86ba3d48b3ff077b8b33c62f165f56e7d3bb440d88b502b35f  mlse_group/mlse_group_slow.lib
  e628f2ed6b488dfbc98009ba9c1f6412f92378518f3f53c4aa4c3b47c4641c92  mlse_group/mlse_group_typical.lib
  497eb45ec2fa6baa5aacf48ac35f5d6709de1e1c3c224671ca6ffad7bdf4ee41  mlse_group/mlse_group_fast.lib
  e574251cd586dd368bbcb14963afd85327ae0bdade314e2d7749c812d7fb9062  mlse_group/mlse_group_func.sdc
  417e749e960249ef7672ac6b39c3e42021763022f330bba7dc859c3a9138e538  mlse_group/mlse_group_shift.sdc
  adf56eb24581afa863285b2591c63ac62bb3358270fbda7ab7242ee11d0ebb80  mlse_window/mlse_window.gds
  d05b44f03a758b1f89c2e154ca663dc90a1f7caae1e114daf63dceb5b9809540  mlse_window/mlse_window.lef
  39c7eb4a6875ce50b8a4064f2f239d427a7007d5c2c41e9a1de57e2189d54023  mlse_window/mlse_window.v
  24201babe4e7a6e4b2243e0aab40998f368c9d57edefd13041f2bf300f8556f2  mlse_window/mlse_window.spef
  4aa77a254c6c4bb89c8a97c33486148c121998159bd4dafdec9fdc93e7863fc3  mlse_window/mlse_window_slow.lib
  c8c9255ccac2692adb078688846764be61b87c7af5cab8ddadc96dce4309803a  mlse_window/mlse_window_typical.lib
  559607543c9a564303e799fbdc2ef3b3a95d9185e9ced135850a1877a3c1a732  mlse_window/mlse_window_fast.lib
  5a7aaa072521ea665fba000fedc6fd8154135c75a78205a8a15ca7cbf1e46e8a  mlse_window/mlse_window_func.sdc
  39e035b4e0cc35715ff60c43ad89ef080d27286cfda17cc7d41b15e8f611650b  mlse_window/mlse_window_shift.sdc
  24ee1439c18bdbfa9b4a5c5f3cd3affc9628e3bc15d168ad03eb29946dcb8435  mlse_slice/mlse_slice.gds
  cad503dd8721ef3e37be1fc2c50a83a5449d28028e640e1f034e7383d715d8f4  mlse_slice/mlse_slice.lef
  5e89d48a95b363f06b9d148f7e7b256ef9fc50aaebf94479d33deb660ac84247  mlse_slice/mlse_slice.v
  06889dcef21d3f4e6b603dc1e5af9c0e103c438c77d6b626cd320eda2132fd62  mlse_slice/mlse_slice.spef
  7028b475f903466f4a02e417435ef4656b51a1f6ffd62e3c9fd8cc11bb118e44  mlse_slice/mlse_slice_slow.lib
  12344d0c64ebf9385d5deb479917fb50bb5fc20528cb4f6fd34dcaa6a2bf89b1  mlse_slice/mlse_slice_typical.lib
  33c6ab1e799b4e85c57296176d4e08bec82da46759c49b186012203ef383e589  mlse_slice/mlse_slice_fast.lib
  9429c4b1ff3daf9b175982fc50d7fee375f496189198796ba16fb1d13029bc59  mlse_slice/mlse_slice_func.sdc
  2907febb4afba34a59bd4f91c8f55a59a5fa8c6fada5473a070d68eea4848332  mlse_slice/mlse_slice_shift.sdc

11 Checksums of release 2.2
===========================

The MANIFEST files of release 2.2's hand-off are listed below, as ``make
handoff`` wrote them in the clean build of commit a13f087. The same lists
stand in eco/release_2_2_A.manifest and eco/release_2_2_B.manifest. The
top's views are new. The partitions' views equal release 2.0's but for the
GDS files, which hold the time at which they were written. The SDC files
carry the 900 MHz grade's constraints.

Revision A::

  revision A
  commit a13f0878bb07cb839ec0904963ce3a257572b20b
  layouts /work/rel22/build
  1658b42e1eef1d9e8973fc5219449c6f0ede3c1217933c0e42fcbe898cfe2b55  mlse_group/mlse_group.gds
  d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
  31881673a1d13e0fbafe942de99240831df17e88952bddf6ac53900e5e6d7eb3  mlse_group/mlse_group.v
  0dd877b7924e8b44f122397d09b80e9994dd444e558a76b06b7e71829bab6489  mlse_group/mlse_group.spef
  f14cf7ffd9aece5a290c2813eca2824d2b0e9a9c848eb7dd98e48c9de36c9d1c  mlse_group/mlse_group_slow.lib
  5219e057b9c846c9614ddc9a37803c2395a82f2884b361d6f733a2d7859c00a2  mlse_group/mlse_group_typical.lib
  0842ea8558bf5a7441a1e25a290fe4825ee7db136f25a0124bd5035d8f39b128  mlse_group/mlse_group_fast.lib
  fb58d2e5e9c1eae8c5069bed9c3250825fa20d434f48b3db99e3d4db044b1f0f  mlse_group/mlse_group_func.sdc
  7de0826512fc6e50be20b2f16a0e2ccfac37ab533d97d71ad6acfdac132549de  mlse_group/mlse_group_shift.sdc
  7d3a380d43438414b5334c27bc95eb3bc9774307e43b649ad29b14f10d885831  mlse_window/mlse_window.gds
  d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
  2d3788e4371cdb3cdb9b176d6a7b80576eb3d87460e09d33343cd10283fe59e5  mlse_window/mlse_window.v
  1c28a54b489841954531add5d0e8735c01d6bcc08a761ab3e23fd7d5f8968d5b  mlse_window/mlse_window.spef
  2df3e7caac671ab738fb78c925d95e6c4872dc7a4181940d425e53fe2fa8a2c4  mlse_window/mlse_window_slow.lib
  fd46caf7bda4887751af65bd8615752a4dae4cf48cd122c76c4d7b326d033455  mlse_window/mlse_window_typical.lib
  47145f466f21e5d9a23eac12ee2f1c1d796d143159b78edfbfba741796d82298  mlse_window/mlse_window_fast.lib
  08e557d6228b53af5fbd0feac253533caee158055d5b2740e17bb2f2bae29464  mlse_window/mlse_window_func.sdc
  de134be9e4e3d4c047f2af3c125c49d8a62f85a7d5e09b503d79762ec3264486  mlse_window/mlse_window_shift.sdc
  d4bb6c7f3ff2e64537f2ee9ef00e3edfab6926d0e1ee9882205de00eac067b27  mlse_slice/mlse_slice.gds
  63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
  8be442a5deb31a892fa237c6dbea4d05bfad6ab0802302ff14b06b4b0e3cf898  mlse_slice/mlse_slice.v
  59270621f6d6a013ad307dc85453666565330dcd30351e745431603511b16e06  mlse_slice/mlse_slice.spef
  38eda3ee2fa29452aa4f05b3a0300713c21aaa24b60e2aaa992a1a981451dbd7  mlse_slice/mlse_slice_slow.lib
  2d94ac60b296e3be9f246702f79c4ab900d8e7d7540d22962c0019aaa36c0a7e  mlse_slice/mlse_slice_typical.lib
  1351e3472ff400b720a93af50f349a905517933a67f432055fd3225119ed1055  mlse_slice/mlse_slice_fast.lib
  34973476af7451ab4181b4c7ed250325777d4e5cdd7015c580de05147213a543  mlse_slice/mlse_slice_func.sdc
  4f7e42d746f01c6688b10913ffb149ce80abfe5f56b48760440fe991c615c331  mlse_slice/mlse_slice_shift.sdc

Revision B::

  revision B
  commit a13f0878bb07cb839ec0904963ce3a257572b20b
  layouts /work/rel22/build/revB
  893923aef66511745b579e41cf04719ff1d120a2c22ebc002071aef4cd7951a9  mlse_group/mlse_group.gds
  303e29c0dacf3297b7bbb130d04430333dbd081f8a97ba1309d1278edd94780c  mlse_group/mlse_group.lef
  b0052f423ca381c00c40a10ca22b2e8895511cda051dfcbf7c3dfd4f38f473cb  mlse_group/mlse_group.v
  fcdf72b20aa3693352cc41581efd198ba374647d094f3700de653b553b70bbd4  mlse_group/mlse_group.spef
  fcc4ae71c259abf9c243b971873e589c150c882bd73e76dea5b91cd1d7fe8333  mlse_group/mlse_group_slow.lib
  6f37f59f3e7286e916abb5221cad20b9bb9b525ab1a920d369aa7346cd8cd522  mlse_group/mlse_group_typical.lib
  80e6d1a40d88488c27ace394424436983230d4933f53c3d7e5a3b7d57414ce91  mlse_group/mlse_group_fast.lib
  fb58d2e5e9c1eae8c5069bed9c3250825fa20d434f48b3db99e3d4db044b1f0f  mlse_group/mlse_group_func.sdc
  7de0826512fc6e50be20b2f16a0e2ccfac37ab533d97d71ad6acfdac132549de  mlse_group/mlse_group_shift.sdc
  71c31ddd24054188c8aee1f6552915c5d98ca5cd4365e34c63987fe96f0c9a7d  mlse_window/mlse_window.gds
  d05b44f03a758b1f89c2e154ca663dc90a1f7caae1e114daf63dceb5b9809540  mlse_window/mlse_window.lef
  1d34d1039f597975cdcf8f4c9b3168e212c1f527f71c8c44a9d57ad731493e28  mlse_window/mlse_window.v
  6a7ad8d82bb0be7e05a3a4d75329cf992bb5b01bdc73dc188aed28bdf1d59682  mlse_window/mlse_window.spef
  12a154ae7b2e6dc10d88f3f1839a56eb8c49a08415821a21865e635eb898f4d7  mlse_window/mlse_window_slow.lib
  68097baa6ef5a5efd6e2ec67a4fc82d407cfdff3f9f418d35793ca1438142c4b  mlse_window/mlse_window_typical.lib
  207da2b84af301b7e11f34004b2bcf51619e008363cbce8e32458363b048246b  mlse_window/mlse_window_fast.lib
  08e557d6228b53af5fbd0feac253533caee158055d5b2740e17bb2f2bae29464  mlse_window/mlse_window_func.sdc
  de134be9e4e3d4c047f2af3c125c49d8a62f85a7d5e09b503d79762ec3264486  mlse_window/mlse_window_shift.sdc
  6a4056665717fda89f74617495b4d5aedc449788d1d895391fd5e3a9915b16a7  mlse_slice/mlse_slice.gds
  cad503dd8721ef3e37be1fc2c50a83a5449d28028e640e1f034e7383d715d8f4  mlse_slice/mlse_slice.lef
  686a04e5831e0370ae31421ce2299c8dbf1088aa3a3e8a17302edf88e3daafe3  mlse_slice/mlse_slice.v
  5d30aa08be237c1849b14511feb6c5b60b21ce1b97f3ae06a66fc16fb42190d1  mlse_slice/mlse_slice.spef
  7b0baed0bfa99ca191a88499f80aef6bc67d7cf4948b70c3212f1fda09106379  mlse_slice/mlse_slice_slow.lib
  6f851f29f3023d34dc05bae8ffcfe92f5a25760afc926907a3f9c155f618b56c  mlse_slice/mlse_slice_typical.lib
  81397052fbb4163211a06ac1132f3b142c131473e4a193e65d838b8478f9853b  mlse_slice/mlse_slice_fast.lib
  34973476af7451ab4181b4c7ed250325777d4e5cdd7015c580de05147213a543  mlse_slice/mlse_slice_func.sdc
  4f7e42d746f01c6688b10913ffb149ce80abfe5f56b48760440fe991c615c331  mlse_slice/mlse_slice_shift.sdc

12 Checksums of release 2.1
===========================

The MANIFEST files of release 2.1's hand-off are listed below, as ``make
eco-handoff`` wrote them in the clean build of commit f7b3d81, from the
changed tops with the partitions of release 2.0 beside them. The same
lists stand in eco/release_2_1_A.manifest and eco/release_2_1_B.manifest.
The top's views are new. The partitions' views equal release 2.0's but for
the GDS files, which hold the time at which they were written. The SDC
files carry the 900 MHz grade's constraints, as in release 2.0.

Revision A::

  revision A
  commit f7b3d8131795314bf50c318c9f0ad1b6071ddee5
  layouts /var/cache/rel21/build/eco
  218af83c8ec8276ad2a3cc273b133ca10ee7dbf9b71a8ca3082329ef11e15d12  mlse_group/mlse_group.gds
  d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
  31881673a1d13e0fbafe942de99240831df17e88952bddf6ac53900e5e6d7eb3  mlse_group/mlse_group.v
  0dd877b7924e8b44f122397d09b80e9994dd444e558a76b06b7e71829bab6489  mlse_group/mlse_group.spef
  f14cf7ffd9aece5a290c2813eca2824d2b0e9a9c848eb7dd98e48c9de36c9d1c  mlse_group/mlse_group_slow.lib
  5219e057b9c846c9614ddc9a37803c2395a82f2884b361d6f733a2d7859c00a2  mlse_group/mlse_group_typical.lib
  0842ea8558bf5a7441a1e25a290fe4825ee7db136f25a0124bd5035d8f39b128  mlse_group/mlse_group_fast.lib
  fb58d2e5e9c1eae8c5069bed9c3250825fa20d434f48b3db99e3d4db044b1f0f  mlse_group/mlse_group_func.sdc
  7de0826512fc6e50be20b2f16a0e2ccfac37ab533d97d71ad6acfdac132549de  mlse_group/mlse_group_shift.sdc
  77b3b22f97c27a509c0866177e6e5884bfe920c3f1e123ac32867495baec4840  mlse_window/mlse_window.gds
  d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
  2d3788e4371cdb3cdb9b176d6a7b80576eb3d87460e09d33343cd10283fe59e5  mlse_window/mlse_window.v
  1c28a54b489841954531add5d0e8735c01d6bcc08a761ab3e23fd7d5f8968d5b  mlse_window/mlse_window.spef
  2df3e7caac671ab738fb78c925d95e6c4872dc7a4181940d425e53fe2fa8a2c4  mlse_window/mlse_window_slow.lib
  fd46caf7bda4887751af65bd8615752a4dae4cf48cd122c76c4d7b326d033455  mlse_window/mlse_window_typical.lib
  47145f466f21e5d9a23eac12ee2f1c1d796d143159b78edfbfba741796d82298  mlse_window/mlse_window_fast.lib
  08e557d6228b53af5fbd0feac253533caee158055d5b2740e17bb2f2bae29464  mlse_window/mlse_window_func.sdc
  de134be9e4e3d4c047f2af3c125c49d8a62f85a7d5e09b503d79762ec3264486  mlse_window/mlse_window_shift.sdc
  4b2edd4bbd670e4f0cd4e817de7ce9d9e6e3f606befd9f8e48088c2e27a31449  mlse_slice/mlse_slice.gds
  63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
  cf747f068f6dca376c8485f574cdb96317d337f1fd9ee7f3c62c0b9d6e98771a  mlse_slice/mlse_slice.v
  bbb8ee7a5d8982a8f42d0eb8e75577dfa3e6ad4bbc68f38386dc00a75f1bff7b  mlse_slice/mlse_slice.spef
  fae072d776374e6e51b1c544ee69a266585bee9f9544ac5325463f541e9e531d  mlse_slice/mlse_slice_slow.lib
  cb7976c25339ca535aee3ff13e512c18043f21001ea85c5f72bd0f9ab0c38c49  mlse_slice/mlse_slice_typical.lib
  ee8cc2c4c361f6ffec77ca827b96601d5f6f2737ab8491d1615d135a5725f000  mlse_slice/mlse_slice_fast.lib
  34973476af7451ab4181b4c7ed250325777d4e5cdd7015c580de05147213a543  mlse_slice/mlse_slice_func.sdc
  4f7e42d746f01c6688b10913ffb149ce80abfe5f56b48760440fe991c615c331  mlse_slice/mlse_slice_shift.sdc

Revision B::

  revision B
  commit f7b3d8131795314bf50c318c9f0ad1b6071ddee5
  layouts /var/cache/rel21/build/revB/eco
  b678a2a8f90e79aa24d9192f7f39ad929816c2ab81f0b6a57a3ff4977cb5f6cd  mlse_group/mlse_group.gds
  303e29c0dacf3297b7bbb130d04430333dbd081f8a97ba1309d1278edd94780c  mlse_group/mlse_group.lef
  b0052f423ca381c00c40a10ca22b2e8895511cda051dfcbf7c3dfd4f38f473cb  mlse_group/mlse_group.v
  fcdf72b20aa3693352cc41581efd198ba374647d094f3700de653b553b70bbd4  mlse_group/mlse_group.spef
  fcc4ae71c259abf9c243b971873e589c150c882bd73e76dea5b91cd1d7fe8333  mlse_group/mlse_group_slow.lib
  6f37f59f3e7286e916abb5221cad20b9bb9b525ab1a920d369aa7346cd8cd522  mlse_group/mlse_group_typical.lib
  80e6d1a40d88488c27ace394424436983230d4933f53c3d7e5a3b7d57414ce91  mlse_group/mlse_group_fast.lib
  fb58d2e5e9c1eae8c5069bed9c3250825fa20d434f48b3db99e3d4db044b1f0f  mlse_group/mlse_group_func.sdc
  7de0826512fc6e50be20b2f16a0e2ccfac37ab533d97d71ad6acfdac132549de  mlse_group/mlse_group_shift.sdc
  871dd0ab85269e5cb1c66e15a286dbec64a0849743646ea0d2fec8db5d2ff9c6  mlse_window/mlse_window.gds
  d05b44f03a758b1f89c2e154ca663dc90a1f7caae1e114daf63dceb5b9809540  mlse_window/mlse_window.lef
  1d34d1039f597975cdcf8f4c9b3168e212c1f527f71c8c44a9d57ad731493e28  mlse_window/mlse_window.v
  6a7ad8d82bb0be7e05a3a4d75329cf992bb5b01bdc73dc188aed28bdf1d59682  mlse_window/mlse_window.spef
  12a154ae7b2e6dc10d88f3f1839a56eb8c49a08415821a21865e635eb898f4d7  mlse_window/mlse_window_slow.lib
  68097baa6ef5a5efd6e2ec67a4fc82d407cfdff3f9f418d35793ca1438142c4b  mlse_window/mlse_window_typical.lib
  207da2b84af301b7e11f34004b2bcf51619e008363cbce8e32458363b048246b  mlse_window/mlse_window_fast.lib
  08e557d6228b53af5fbd0feac253533caee158055d5b2740e17bb2f2bae29464  mlse_window/mlse_window_func.sdc
  de134be9e4e3d4c047f2af3c125c49d8a62f85a7d5e09b503d79762ec3264486  mlse_window/mlse_window_shift.sdc
  033070226149fb079bfcc8818aaf19fb3ef5a3066a14168df7a73603540be1be  mlse_slice/mlse_slice.gds
  cad503dd8721ef3e37be1fc2c50a83a5449d28028e640e1f034e7383d715d8f4  mlse_slice/mlse_slice.lef
  1c5fae2145dd86c0fa1faa760905884197d2032b67f3cc21fb5bbf975555f8e4  mlse_slice/mlse_slice.v
  671be31fa4936dbc1fffd39e1d6f5b3f98acea9a6216820dc4831fc410076cdd  mlse_slice/mlse_slice.spef
  ae4a1c118b57460fbce527b69a83ce552017734c52b59188274886328989bb3c  mlse_slice/mlse_slice_slow.lib
  8cb28bbb9a2ac668a8541cad0e55c56d22fb11c117e21c713aeac7c542295b6e  mlse_slice/mlse_slice_typical.lib
  890bf529f19f4b126cb498b79ddca8ecd27ef07c7e1dff0a20b584746fcc18b0  mlse_slice/mlse_slice_fast.lib
  34973476af7451ab4181b4c7ed250325777d4e5cdd7015c580de05147213a543  mlse_slice/mlse_slice_func.sdc
  4f7e42d746f01c6688b10913ffb149ce80abfe5f56b48760440fe991c615c331  mlse_slice/mlse_slice_shift.sdc

13 Checksums of release 2.0
===========================

The MANIFEST files of release 2.0's hand-off are listed below, as ``make
handoff`` wrote them in the clean build of commit 71430c7. The same lists
stand in eco/release_2_0_A.manifest and eco/release_2_0_B.manifest, beside
those of earlier releases. The SDC files carry the 900 MHz grade's
constraints with the grade table in line, and the Liberty views were
written from them; a view's arcs do not depend on the period, so the same
views serve the 800 MHz grade with the constraints of constraints/ and
``SPEED_GRADE=800mhz``.

Revision A::

  revision A
  commit 71430c70e4aee1e77a2c5ffa1481c8752d1ca135
  layouts /var/cache/rel20/build
  37c8c596bd0cd288f118753467f6d678ed99f16902cd0af0c2d7ba5e18dabed7  mlse_group/mlse_group.gds
  d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
  31881673a1d13e0fbafe942de99240831df17e88952bddf6ac53900e5e6d7eb3  mlse_group/mlse_group.v
  0dd877b7924e8b44f122397d09b80e9994dd444e558a76b06b7e71829bab6489  mlse_group/mlse_group.spef
  f14cf7ffd9aece5a290c2813eca2824d2b0e9a9c848eb7dd98e48c9de36c9d1c  mlse_group/mlse_group_slow.lib
  5219e057b9c846c9614ddc9a37803c2395a82f2884b361d6f733a2d7859c00a2  mlse_group/mlse_group_typical.lib
  0842ea8558bf5a7441a1e25a290fe4825ee7db136f25a0124bd5035d8f39b128  mlse_group/mlse_group_fast.lib
  fb58d2e5e9c1eae8c5069bed9c3250825fa20d434f48b3db99e3d4db044b1f0f  mlse_group/mlse_group_func.sdc
  7de0826512fc6e50be20b2f16a0e2ccfac37ab533d97d71ad6acfdac132549de  mlse_group/mlse_group_shift.sdc
  91532569fb1554585071273a66147d82709c54a6d7374f12c51e716fd31bf08c  mlse_window/mlse_window.gds
  d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
  2d3788e4371cdb3cdb9b176d6a7b80576eb3d87460e09d33343cd10283fe59e5  mlse_window/mlse_window.v
  1c28a54b489841954531add5d0e8735c01d6bcc08a761ab3e23fd7d5f8968d5b  mlse_window/mlse_window.spef
  2df3e7caac671ab738fb78c925d95e6c4872dc7a4181940d425e53fe2fa8a2c4  mlse_window/mlse_window_slow.lib
  fd46caf7bda4887751af65bd8615752a4dae4cf48cd122c76c4d7b326d033455  mlse_window/mlse_window_typical.lib
  47145f466f21e5d9a23eac12ee2f1c1d796d143159b78edfbfba741796d82298  mlse_window/mlse_window_fast.lib
  08e557d6228b53af5fbd0feac253533caee158055d5b2740e17bb2f2bae29464  mlse_window/mlse_window_func.sdc
  de134be9e4e3d4c047f2af3c125c49d8a62f85a7d5e09b503d79762ec3264486  mlse_window/mlse_window_shift.sdc
  f33e003cd5642c1c961f3b3d92bdaf19d08c1e170b2aace8ff6ebf2734f479f7  mlse_slice/mlse_slice.gds
  63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
  1d1b2720e516ed53305bfd29e3b7da48629eb1d6eb17b93f4878c0764ca8de39  mlse_slice/mlse_slice.v
  74fe8682e9b8fb64250eed28a7bf1e626aa68673834f0f7f4e391c1442957de5  mlse_slice/mlse_slice.spef
  e47c883c7f096b2a1a6bea9decd7fde0a7253b17f2b6b6c1f8a3edf7c9d912cb  mlse_slice/mlse_slice_slow.lib
  ac6027707893fefcc5d68cb7da47270a61bfd57db6711a98d20c4e07a0c9793c  mlse_slice/mlse_slice_typical.lib
  ce4c29e2e1ed8a2df5859fa9ef38790858b3b21850ad5770eb7f026712b2d0a5  mlse_slice/mlse_slice_fast.lib
  34973476af7451ab4181b4c7ed250325777d4e5cdd7015c580de05147213a543  mlse_slice/mlse_slice_func.sdc
  4f7e42d746f01c6688b10913ffb149ce80abfe5f56b48760440fe991c615c331  mlse_slice/mlse_slice_shift.sdc

Revision B::

  revision B
  commit 71430c70e4aee1e77a2c5ffa1481c8752d1ca135
  layouts /var/cache/rel20/build/revB
  904f97b665d11a78f1ff7cf0cdd547e594b25ebb889586783bdf7e9ebff06d3a  mlse_group/mlse_group.gds
  303e29c0dacf3297b7bbb130d04430333dbd081f8a97ba1309d1278edd94780c  mlse_group/mlse_group.lef
  b0052f423ca381c00c40a10ca22b2e8895511cda051dfcbf7c3dfd4f38f473cb  mlse_group/mlse_group.v
  fcdf72b20aa3693352cc41581efd198ba374647d094f3700de653b553b70bbd4  mlse_group/mlse_group.spef
  fcc4ae71c259abf9c243b971873e589c150c882bd73e76dea5b91cd1d7fe8333  mlse_group/mlse_group_slow.lib
  6f37f59f3e7286e916abb5221cad20b9bb9b525ab1a920d369aa7346cd8cd522  mlse_group/mlse_group_typical.lib
  80e6d1a40d88488c27ace394424436983230d4933f53c3d7e5a3b7d57414ce91  mlse_group/mlse_group_fast.lib
  fb58d2e5e9c1eae8c5069bed9c3250825fa20d434f48b3db99e3d4db044b1f0f  mlse_group/mlse_group_func.sdc
  7de0826512fc6e50be20b2f16a0e2ccfac37ab533d97d71ad6acfdac132549de  mlse_group/mlse_group_shift.sdc
  fb2193060f2fd79750c26e80e9ca65a036a9cb2e40865c1e470360a8d33f47e1  mlse_window/mlse_window.gds
  d05b44f03a758b1f89c2e154ca663dc90a1f7caae1e114daf63dceb5b9809540  mlse_window/mlse_window.lef
  1d34d1039f597975cdcf8f4c9b3168e212c1f527f71c8c44a9d57ad731493e28  mlse_window/mlse_window.v
  6a7ad8d82bb0be7e05a3a4d75329cf992bb5b01bdc73dc188aed28bdf1d59682  mlse_window/mlse_window.spef
  12a154ae7b2e6dc10d88f3f1839a56eb8c49a08415821a21865e635eb898f4d7  mlse_window/mlse_window_slow.lib
  68097baa6ef5a5efd6e2ec67a4fc82d407cfdff3f9f418d35793ca1438142c4b  mlse_window/mlse_window_typical.lib
  207da2b84af301b7e11f34004b2bcf51619e008363cbce8e32458363b048246b  mlse_window/mlse_window_fast.lib
  08e557d6228b53af5fbd0feac253533caee158055d5b2740e17bb2f2bae29464  mlse_window/mlse_window_func.sdc
  de134be9e4e3d4c047f2af3c125c49d8a62f85a7d5e09b503d79762ec3264486  mlse_window/mlse_window_shift.sdc
  322ddb235e55a7bc606275e49180e0be0eaf0633ad9e649978494dc2c928dcce  mlse_slice/mlse_slice.gds
  cad503dd8721ef3e37be1fc2c50a83a5449d28028e640e1f034e7383d715d8f4  mlse_slice/mlse_slice.lef
  b37391fd66777c74a9834bc090afedff13a7ce98a9d7dd6f7630d7f5387dce95  mlse_slice/mlse_slice.v
  79a33649638be6c93c8808fbe99eab2cc2ac4eca8fcd7b55d25096ed05809c49  mlse_slice/mlse_slice.spef
  9a7ffc16ee260d79cf56fbf9b7e12ff543185b77a139d51b87af8477eada1445  mlse_slice/mlse_slice_slow.lib
  7419d1e201e5a108328cd0998aaff0b61fcde44b74cfd6aff0f4e2ef71fafa56  mlse_slice/mlse_slice_typical.lib
  c3fff691b98a017865850505d6e2ee38ed64d5f39206019db548f589eb75800d  mlse_slice/mlse_slice_fast.lib
  34973476af7451ab4181b4c7ed250325777d4e5cdd7015c580de05147213a543  mlse_slice/mlse_slice_func.sdc
  4f7e42d746f01c6688b10913ffb149ce80abfe5f56b48760440fe991c615c331  mlse_slice/mlse_slice_shift.sdc
