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
the gates' trees count as delay behind their pins. Each partition's
register mean (pin arrival plus the middle of the view's clock tree paths
at the pin's own transition) and each branch's register mean is then
brought to the latest at SS by BUFx12 stages in front of its pin or root,
and axi_clk by BUFx12 stages strung 8 um apart along the north channel
until its registers meet the north branch at SS.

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

4 Results
=========

The clock stage's report (reports/clock_structure.rpt of each build)
gives the register means after the stage's hold repair, in ps:

============================  ==============  ==============
Partition or branch           A: SS / FF      B: SS / FF
============================  ==============  ==============
u_group0                      495.7 / 273.7   486.3 / 268.4
u_group1                      493.5 / 271.6   484.4 / 266.6
u_group2                      488.3 / 266.2   480.6 / 262.4
u_group3                      490.3 / 268.4   481.8 / 264.0
u_window                      486.9 / 263.8   485.0 / 264.3
branch of u_group0            509.7 / 282.1   474.4 / 259.7
branch of u_group1            501.7 / 274.0   472.9 / 257.3
branch of u_group2            484.9 / 262.0   487.9 / 262.8
branch of u_group3            489.6 / 266.7   495.4 / 268.9
north branch                  505.9 / 285.8   498.3 / 280.2
axi_clk                       501.5 / 267.2   506.7 / 270.8
============================  ==============  ==============

These are the placement estimates of trial 5, before the groups'
branches were given their lead. The groups' pins are reached at 232 to
239 ps at SS in A (2.1: 363 to 373 ps), and the top's registers sit at
about 500 ps against 638.8 to 648.3 ps.

On extracted wires of the final tops of trial 6 (the build that the census
below counts), the register means are, in ps:

============================  ==============  ==============
Partition or branch           A: SS / FF      B: SS / FF
============================  ==============  ==============
u_group0                      497.5 / 282.9   482.5 / 273.2
u_group1                      494.6 / 279.8   478.7 / 269.5
u_group2                      484.1 / 269.4   472.0 / 262.3
u_group3                      488.6 / 273.9   473.3 / 264.5
u_window                      487.0 / 265.2   483.1 / 264.4
branch of u_group0            488.2 / 280.4   442.9 / 250.4
branch of u_group1            475.0 / 268.1   469.5 / 261.7
branch of u_group2            481.4 / 265.7   452.1 / 248.6
branch of u_group3            490.5 / 274.3   460.4 / 255.9
north branch                  480.7 / 271.4   473.2 / 265.9
axi_clk                       469.4 / 249.9   472.5 / 252.2
============================  ==============  ==============

In B the window former's registers come after two of the groups' at SS,
the lag that costs its channels to the groups (design review, row I3),
and axi_clk is about 20 ps before the north branch at FF in both outlines
(row C4).

The hold buffer census (make census) before and after, by the census
script of release 2.1, on the clock stage's netlist of trial 5 and on the
final tops of trial 6:

===================  ==========  ==========  ==========  ==========  ==========
Cause                2.1 A       2.2 A cts   2.2 A final 2.2 B cts   2.2 B final
===================  ==========  ==========  ==========  ==========  ==========
scan                 339         174         439         103         210
partition outputs    1,433       16          258         2           190
ports                285         87          167         109         135
AXI crossing         471         90          181         72          240
top registers        18          47          159         22          301
all                  2,546       414         1,204       308         1,076
===================  ==========  ==========  ==========  ==========  ==========

Release 2.1's B census was 2,440 in all. The final tops of trial 6 hold
7,957 cells in A (2.1: 9,161) and 7,701 in B (2.1: 8,997), with setup
+102.6 and +101.7 ps at SS by the flow's own timing at 900 MHz, hold +8.6
and +8.3 ps at FF, no DRC marker and no antenna fault.

Most of the rise from the clock stage to the final top comes in the global
route stage's repair (trial 5, A: 7,164 to 8,075 cells), whose timing
before repair read hold at -8.7 ps at FF. The global route prices the
trunk's and the branches' wires on their own layers, which the clock
stage's balance did not see (design review, row C3).

5 Against the targets
=====================

==================================  ==============  ==============  ==============
Target                              Limit A / B     Trial 6 A       Trial 6 B
==================================  ==============  ==============  ==============
partition outputs                   358 / 342       258, met        190, met
scan                                170 / 164       439, missed     210, missed
all hold buffers                    1,528 / 1,464   1,204, met      1,076, met
top cells lower than 2.1            9,161 / 8,997   7,957           7,701
spread of all means at SS          (20 ps)         22.5 ps         40.2 ps
(table above)
deepest register at SS              aim 550         not measured    not measured
==================================  ==============  ==============  ==============

The spread is between any two partition or branch means, a harder reading
than the target's, which make clock-skew takes as each partition against
the mean of all the top's registers. make clock-skew was not run on these
layouts.

6 Sign-off runs of the trial build
==================================

The whole runs of revision A at 900 MHz were made on the trial build of
commit 1b487c0 without ``--record``. mlse_window_900mhz-A and
mlse_group_900mhz-A ended SIGNOFF PASS (29 checks each) on the partitions,
which are release 2.0's. mlse_slice_900mhz-A passed 30 checks and failed
two:

::

    FAIL  goals        7 of 8 items passed
            fail power_mw: 118.97 (at most 118.82)
    FAIL  record       17 of 19 items passed
            fail cell_area_um2: 1118.4, recorded as 1213.6 (within 24.3)
            fail setup_slack_ns: 0.12475, recorded as 0.045191 (within 0.0222)

Setup reads +124.8 ps at SS (release 2.1's top: +59.4 ps) and hold +8.2 ps
at FF. The record check compares with runs/signoff.csv, which holds release
2.1's runs until a clean make signoff records release 2.2's. The power goal
misses by 0.15 mW. The final top of A holds 13 BUFx12 of the trunk and
branch roots, 25 BUFx12 balance stages on clk and 11 on axi_clk, which
switch every cycle, against about 1,340 fewer hold buffers, which switch
with data. The top's clock power was not split out with make power-units,
so how the two compare was not measured.

7 Not run or not finished
=========================

* No clean make signoff of release 2.2 and no make release. Revision B and
  the 800 MHz grade had no whole run.
* Flat timing, make clock-skew, scan shift, the reset check on the routed
  netlists and the power runs were not run on these layouts.
* Revision B's part of the loop measurement was not made; the hold need
  before repair is given on placement estimates only.
* The balance is made at the clock stage on placement estimates and is not
  measured again on extracted wires, and the window former's lead is a
  fixed 15 ps that the coarse stages deliver as 8.7 ps in A and 1.2 ps in B
  (rows C1 to C3).
