==============================================================================
 2026-12-24-clock-tree.rst  Designed clock structure of the top, release 2.2
==============================================================================

1 Before the change
===================

Release 2.1's final top of each outline (build of f7b3d81) was read at SS
and FF with the 900 MHz constraints and extracted parasitics. Arrivals are
the middle of early and late, in ps, as the clock stage and make
clock-skew take them.

==========================  ===============  ===============
Sink (revision A)           SS               FF
==========================  ===============  ===============
u_group0 to 3 clock pins    363.4 to 373.4   215.8 to 226.8
u_window clock pin          349.5            212.4
top clk registers, north    619.1 to 653.7   357.9 to 380.4
(1,003), mean               638.8            368.4
top clk registers, east     637.5 to 652.8   364.1 to 387.8
(343), mean                 648.3            379.6
axi_clk registers (86)      683.8 to 686.2   354.6 to 356.9
==========================  ===============  ===============

The stock tree reached the partitions through six BUFx12 levels that wander
over the die (the clk pin at (51.5, 0) um, the first branch point at
(53.8, 139.7) um, the next in the north strip), and then held the top's
registers back by the partitions' own depth. The views give a group
237.0 to 290.1 ps of internal latency at SS at a 40 ps pin transition
(132.3 to 159.6 ps at FF), the window former 237.0 to 294.1 ps (132.6 to
168.6 ps). The merge's capture registers of ``dec_data`` share the clock
path with their group up to ``clkbuf_4_1__f_clk`` (311.5 ps at SS), so the
unshared parts are the group's tree and the last 334 ps of the top's, and
they lie 15 to 20 ps after the group's register mean at FF. The hold
buffer census of release 2.1 is in the table of section 4.

The clock stage of release 2.1's top (the same as 2.0's) was run again on
copies of its placed databases with the timing repair left out, and hold
was timed at FF with the sign-off's uncertainties on placement estimates.
Endpoints short of hold, and the worst and total shortfall, in ps:

===================  =========================  =========================
Class                A: count, worst, total     B: count, worst, total
===================  =========================  =========================
scan                 5, -7.6, -19.7             22, -16.7, -114.8
partition outputs    114, -24.7, -1,731.6       100, -21.9, -823.3
ports                34, -23.0, -282.6          18, -11.9, -66.8
AXI crossing         54, -65.6, -2,331.9        52, -53.1, -1,687.1
top registers        0                          0
===================  =========================  =========================

On the worst partition-output path of A (``u_group2/dec_data[22]`` into
``u_merge.data_q[2][22]``) the clock paths part at ``clkbuf_4_1__f_clk``,
29.6 ps before the group's pin and 209.7 ps before the merge register, at
FF. On the worst AXI crossing path they share nothing, 340.9 ps of axi_clk
against 436.5 ps of clk, with 28 ps of uncertainty. Most of 2.1's 2,546
buffers came later, in the repairs on global-route and extracted wires.

Each partition's clock pin had a transition of 14.8 to 19.6 ps at SS and
7.9 to 11.2 ps at FF in A's final top, while release 2.1's balance read the
views at their 40 ps index. At the measured transition the views' mean
internal latency is 8.0 to 9.5 ps shorter at SS and 8.1 to 9.0 ps shorter
at FF. Release 2.2's clock stage reads the views at each pin's own
transition.

The gap on a group's loop (row I4) lies in the parasitics and in the
choice of path, not in the top. The worst group path in flat timing at
900 MHz (A, func, SS) is a branch-metric path (``z2[1]`` to ``bm3[10][5]``,
+20.79 ps in all four groups), not the add-compare-select loop, which the
release notes of 2.1 (section 1) named wrongly; the loop itself reads
+24.15 ps flat. The group timed alone with the hand-off's SPEF under its
own constraints reads the same +20.79 and +24.15 ps, with the same common
point and a clock pin transition of 15.3 ps. Setting that transition to the view's
40 ps moved the clock arrivals by about 10 ps but not the slack. With the
SPEF that the group's own sign-off run extracts, the same path reads
+28.20 ps, and the add-compare-select loop +32.24 ps against +24.15 ps with
the hand-off's SPEF. Flat timing reads the hand-off's SPEF, which carries
10.3% more net capacitance than the sign-off's own extraction and makes
the loop's data path 7.8 ps slower. Of the 11.4 ps, 8.1 ps is that
extraction and 3.4 ps the change of path. On the branch-metric path the
group's own run reads +46.64 ps, 18.4 ps more than its own SPEF gives in
an OpenROAD session, 18.2 ps of it at one OA33x2 stage; the cause of that
difference between the two timers was not found.

In revision B the groups' pins see 20 to 26 ps at SS and the window
former's 38 ps, so the views' insertion there is 5.3 to 7.5 ps (groups)
and 0.6 ps (window former) shorter than at 40 ps.

2 Structure
===========

The clock stage of the top is flow/mlse_slice/clock_tree.tcl. It takes
the sinks of ``clk`` by query and puts each on a branch.

* A register that captures a group's outputs through logic but no
  register is on that group's branch wherever it is placed (49 per group,
  the merge's ``dec_*`` registers, which the placer puts at y = 87 to
  137 um).
* Other registers in the east strip are on the branch of the group beside
  them.
* The north strip's registers (register file, statistics, AXI side of the
  crossing) are on the north branch, which leaves the trunk beside the
  window former's pin, since most of their partition traffic is with the
  window former (144 registers drive its inputs and 33 capture its
  outputs, against one per group).

The trunk is placed by the script. A root buffer stands beside the clk
pin, a west tap beside the window former's pin feeds that pin and the
north branch, a crossing buffer at mid height in the west channel drives
a wire through the gap between ``u_group1`` and ``u_group2`` to a buffer in
the east channel, and a tap beside each group's pin feeds the pin and the
group's branch. The trunk's nets are routed on M6 and M7 at twice the
width and spacing. The tree builder then makes the trees below the clock
gates, and after them those below each branch root and of axi_clk, so that
the gates' trees count as delay behind their pins, and the leaves behind
the gates are set back to BUFx12 in RVT (trial 8). Each partition's
register mean (pin arrival plus the middle of the view's clock tree paths
at the pin's own transition) and each branch's register mean is then
brought to the latest group's at SS, less its lead, by BUFx2 stages in LVT
in front of its pin or root, one a round, and axi_clk by the same stages
strung 8 um apart along the north channel until its registers meet the
north branch at SS. The stages are then trimmed by swapping them to SLVT
or RVT, on the placement estimate and again in the route stage on the
extracted wires, ahead of the repair there. The top's scan chains are
stitched again after the tree, by branch and by leaf with the latest leaf
first (trial 9), and each chain's links to a later leaf are reported.

3 Trials
========

Every trial ran the clock stage on revision A's placed top of the folded
RTL (synthesis of commit 50e8bf1), which takes about 10 s.

1. The builder built the trunk, with a branch root placed beside each
   group's pin as a sink. It clustered the four group branch roots on one
   leaf at (233, 151) um and reached ``u_group3`` through the south, so a
   group and its branch shared the clock only up to the second level. The
   trunk was placed by hand from then on.
2. The first balance rounded every gap to whole stages against a target
   that each round raised. The stages were 29 ps, not the assumed 12 ps,
   and the means ran away to 864 to 896 ps at SS. The balance now keeps
   the first target and adds the stages that the measured delay fits.
3. With the gated nets built in the same call as the branches, the
   registers behind the clock gates of the north branch came about 140 ps
   after the others. Before repair, hold at FF inside the north branch
   missed on 78 scan endpoints by up to 85.2 ps and on 62 data endpoints
   by up to 21.8 ps, at a mean skew of 42.7 and 89.3 ps. Building the gated
   trees first left 2 scan endpoints there, short by 2.5 ps.
4. The trunk's long wires on M6 and M7 at double width changed the
   placement estimate little (the east buffer at 186 ps against 212 ps on
   single-width M5), since the estimate prices every clock wire on M5.
5. Gate-level simulation of the first netlist failed, because a branch
   root and its net were both named ``clk_branch_north``. Cells are now
   named apart from their nets.
6. On extracted wires of the final top (A), the groups' branches came
   2 to 21 ps after their groups at FF, since routing adds to their trees
   over the clock stage's estimate, and the partition-output class rose
   from 16 buffers at the clock stage to 401. The groups' branches now
   lead by 15 ps at the clock stage (``capture_lead``), which took the
   class to 258 in A and 190 in B; those paths run from a group register
   through a wire alone and keep over 100 ps of setup.
7. Within the north branch 1,015 scan links carried 265 of A's scan hold
   buffers, against the builder's skew of 49.7 ps on that tree. A skew
   bound of 20 ps in place of 40 ps left the tree at 38.0 ps (A) and
   41.1 ps (B), took A's scan class from 439 to 420 and B's from 210 to
   329, and was not kept.

The whole run of revision A at 900 MHz on trial 7's build (commit 1b487c0,
without ``--record``) passed 30 checks, with setup at +124.8 ps, and
missed the power goal: 118.97 mW against release 2.1's 118.82 mW. The
trials below ran the clock stage to the final top of both outlines, about
three minutes a pass, and the power check alone (``signoff run --only
power``) on the result.

8. make power-units on that whole run split the top's part. The clock
   tree took 0.922 mW against 0.735 mW in release 2.1, and the hold buffers
   0.064 mW against 0.090 mW, so the 1,340 buffers saved gave back far
   less than the new clock cells cost. The 48 leaves behind the clock
   gates were BUFx12f in SLVT, which the builder picks from the whole
   library for a tree of one buffer (0.287 mW, against 0.212 mW for 47
   BUFx12 in RVT in 2.1), and the 36 BUFx12 balance stages on clk and
   axi_clk took 0.160 mW. The leaves are now set back to BUFx12 in RVT
   and the stages are BUFx4, which took the slice to 118.77 mW in A.
9. The chains were stitched again after the tree, by branch and by leaf
   with the latest leaf first (section 2). The scan class fell from 439
   to 5 in A and from 210 to 4 in B, and 20 (A) and 16 (B) repair buffers
   that had driven only the old scan links were removed.
10. With BUFx4 stages (32 ps at SS) the balance's first round, which added
    a stage only where the gap exceeded 30 ps, left B's branch of
    ``u_group0`` 25.7 ps early, and the whole stages took the north branch
    21.4 ps past the target. The balance now adds one stage a round
    wherever the gap exceeds half the measured stage.
11. On extracted wires the north branch came 26 ps and axi_clk 37 ps
    earlier at SS than the clock stage's estimate in A (23 and 40 ps in
    B), while the partitions moved by under 7 ps. set_wire_rc -clock with
    M2, M5, M6, M7 or a near-zero resistance and capacitance gave the same
    estimate to 0.1 ps, so the estimate cannot be corrected that way. A
    fixed lag of 25 ps on the north branch took A's skew within 20 ps but
    left B's window former 34.8 ps before the top's registers at SS, and
    raised the hold buffers from 683 to 841 (A) and from 847 to 1,011 (B).
    It was dropped.
12. The stages were placed in LVT and trimmed by threshold voltage, at the
    clock stage on the estimate and again in the route stage on the
    extracted wires (section 2). In the first version axi_clk was trimmed
    together with the north branch that it follows, so every step on it
    was judged against a moving target and it ended 33.5 ps early. It is
    now trimmed after the clk names.
13. With BUFx2 stages in place of BUFx4 (17.9 ps a stage at SS, half the
    internal energy for about 70% of the delay) the slice took 118.77 mW
    in A and 119.07 mW in B at 900 MHz, against 118.81 and 119.08 mW with
    BUFx4 in LVT, and the hold buffers fell from 778 to 618 (A) and from
    911 to 871 (B).

4 Release build
===============

``make signoff`` ran on a clean checkout of commit a13f087 with an empty
build folder, which laid out both outlines from synthesis, ran the twelve
whole runs with ``--record`` and every project check. The figures below
come from that build. The trial builds of section 3 gave the same top
(662 and 916 hold buffers, the same trim), and the partitions' figures
equal release 2.0's.

The route stage's trim (reports/clock_trim.rpt) left these register means
on the extracted wires, in ps. The groups take no stages and are the
target; the others lie within 5 ps of it less their lead (15 ps for the
groups' branches), but the north branch of A, whose four stages reached
RVT at 4.1 ps before it.

============================  ==============  ==============
Partition or branch           A: SS / FF      B: SS / FF
============================  ==============  ==============
u_group0                      495.0 / 281.3   483.4 / 274.2
u_group1                      490.8 / 277.3   479.0 / 270.2
u_group2                      481.3 / 267.6   471.0 / 262.0
u_group3                      484.8 / 271.3   473.3 / 264.8
u_window                      497.0 / 272.6   488.0 / 265.2
branch of u_group0            480.9 / 279.0   470.4 / 265.1
branch of u_group1            480.2 / 273.9   467.5 / 262.8
branch of u_group2            479.1 / 268.4   468.4 / 259.3
branch of u_group3            482.8 / 274.7   467.0 / 263.6
north branch                  490.9 / 268.3   485.7 / 265.5
axi_clk                       488.7 / 249.5   485.6 / 249.0
============================  ==============  ==============

The stages track the partitions' trees from SS to FF to within about 10
ps, but the string of 13 stages on axi_clk, which has little wire, scales
more and comes about 19 ps before the north branch at FF (design review,
section 8, row K4). Each chain of the top has at most two links into a later leaf
(15.5 ps in A, 6.5 ps in B at FF), against hundreds before.

The table below compares release 2.1 with release 2.2 on each outline.
Hold buffers are counted by release 2.1's census script on the final
tops, latencies and skews come from make clock-skew, flat timing from
make flat-timing, and slack and power from the whole runs, all at 900
MHz.

=======================================  ==============  ==============  ==============  ==============
Figure                                   2.1 A           2.2 A           2.1 B           2.2 B
=======================================  ==============  ==============  ==============  ==============
hold buffers, all                        2,546           662             2,440           916
on partition outputs                     1,433           279             1,367           235
on scan                                  339             10              327             6
on ports                                 285             149             305             132
on the AXI crossing                      471             131             393             197
between top registers                    18              93              48              346
top cells (placed)                       9,161           7,417           8,997           7,605
top clk registers at SS, min to max      618.2 to 652.8  452.1 to 522.2  558.5 to 594.4  448.2 to 515.0
top clk registers at FF, min to max      357.0 to 386.8  247.0 to 291.1  315.5 to 342.5  246.7 to 284.5
partitions against the top (ps)          -44.5 to -10.9  -16.9 to +8.4   -32.5 to +5.4   -13.5 to +9.2
flat setup at SS / hold at FF (ps)       +20.8 / +9.6    +20.8 / +9.4    +31.3 / +12.3   +31.3 / +7.4
top's whole run, setup / hold (ps)       +59.4 / +9.7    +87.2 / +7.7    +63.0 / +12.2   +115.7 / +7.0
slice power at the workload (mW)         118.82          118.78          119.11          119.08
top's clock tree power (mW)              0.735           0.777           0.831           0.814
=======================================  ==============  ==============  ==============  ==============

At 800 MHz the top's clock tree takes 0.692 mW (A) and 0.724 mW (B),
against 0.654 and 0.739 mW in release 2.1, and the slice 105.93 and
106.21 mW against 105.97 and 106.23 mW. The clock tree of A costs about
0.04 mW more than release 2.1's (trunk, taps and 54 delay stages against
a deeper stock tree), which the saved hold buffers and repair cells give
back. The deepest top register sits at 522.2 ps at SS in A and 515.0 ps in
B (release 2.1: 652.8 and 594.4 ps).

The window former's west inputs (design review, row V1) keep the top's
part of every in_* path within the 80 ps that the window former's budget
leaves it. Taken as 80 ps plus the window former's own slack on the port
less the top's whole-run slack on it, at 900 MHz, the worst is
``in_valid`` at 59.3 ps in A and 69.2 ps in B (release 2.1: 123.6 and
86.2 ps on the same reading).

5 Against the targets
=====================

The table below holds release 2.2's figures against the job's targets.

===========================================  ===================  ==================  ==================
Target                                       Limit (A / B)        Release 2.2 A       Release 2.2 B
===========================================  ===================  ==================  ==================
hold buffers on partition outputs            358 / 342            279, met            235, met
hold buffers on scan                         170 / 164            10, met             6, met
hold buffers in all                          1,528 / 1,464        662, met            916, met
partitions' means against the top's, SS, FF  within 20 ps         -16.9 to +8.4, met  -13.5 to +9.2, met
flat setup at SS, both grades                at least +20 ps      +20.8, +159.8       +31.3, +170.3
flat hold at SS and FF                       met                  +28.2, +9.4         +5.7, +7.4
whole runs' setup, every level and grade     at least +20 ps      lowest +32.2        lowest +41.8
slice power at 900 and 800 MHz (mW)          2.1's figures        118.78, 105.93      119.08, 106.21
top cells                                    below 9,161 / 8,997  7,417               7,605
deepest top register at SS                   aim below 550 ps     522.2 ps            515.0 ps
SLVT share of the top                        at most 32%          2.3%                5.7%
===========================================  ===================  ==================  ==================

The slice holds 113,769 placed cells in A (4 x 22,771 + 15,268 + 7,417)
and 114,464 in B (4 x 22,787 + 15,711 + 7,605), against the plan's
116,000. The AXI crossing keeps 131 (A) and 197 (B) hold buffers, since
axi_clk and clk share no clock cell in the slice and OCV acts on both
trees (row I1), and axi_clk comes 16 to 20 ps before the top's clk
registers at FF (row K4). The ports keep 149 and 132, on inputs whose
minimum delay is 0 ps against a reference register of the top. The top
registers' class rose from 18 and 48 to 93 and 346, on paths between the
north branch and the groups' branches, which share only the trunk (row
K5).

6 Sign-off runs
===============

``make signoff`` gave SIGNOFF PASS in ten of its twelve whole runs, and
every project check passed on both outlines at both grades. The 800 MHz
tops, mlse_slice-A and mlse_slice-B, passed 30 checks each and failed
goals and record on two rows of signoff/pending alone, which the trial
builds had needed and which nothing failed under any more:

::

    FAIL  goals        8 of 9 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row mlse_slice:goals:power_mw: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row mlse_slice:record: remove the row

The 900 MHz configurations carry their own names, so the rows did not
reach them. The rows were removed (commit 0080dee), which changes no
layout input, and ``make release`` then ran on the same layouts and
figures. All twelve release runs passed (29 checks for each partition, 32
for each top), among them the two 800 MHz tops. ``make power-sustained``
ran on both outlines at both grades (integration notes, section 3.2).

7 Not run or open
=================

* axi_clk's string of delay stages scales more from FF to SS than the
  branches, so it comes 16 to 20 ps before the top's clk registers at FF
  while it meets the north branch at SS (row K4).
* Paths between the north branch and the groups' branches share only the
  trunk root, and the hold buffers between top registers rose (row K5).
  The hold need per pair of branches was not reported.
* The trunk's slew at the crossing wire is not bounded (row K7), and gates
  behind a gate get no tree of their own (row K8).
* The balance takes each partition's register mean as the middle of its
  view's shortest and longest clock path at the pin's transition. At SS
  that reads the partitions 9 to 13 ps later than the flat means of their
  registers, so the top's registers come that much after the groups in
  make clock-skew (-1.0 to -16.9 ps at SS).
* Revision A's flat setup at 900 MHz is +20.8 ps, on the groups'
  branch-metric path (section 1), which the top cannot reach.
* The route stage's trim swaps threshold voltage only. Where a name's
  stages all reach RVT, as the north branch of A did, the rest stays.
