==============================================================================
 2026-12-24-grade-1000mhz.rst  Release 3.0, the 1 GHz speed grade
==============================================================================

1 Release 2.2 timed at 1 GHz
============================

Release 2.2's layouts of both outlines (build of a13f087) were timed at the
1000 MHz grade before any change: the sign-off command's timing checks
alone on each level (``signoff run signoff/NAME_1000mhz.toml --only
timing``, each with its own output folder) and make flat-timing
CHECK_GRADE=1000mhz on the hand-off of the same build. The endpoint slacks
were grouped by make timing-classes' path classes, and the worst path of
each class was reported again from the sign-off run's own database,
parasitics and constraints.

1.1 Setup by class
------------------

The table below gives the worst setup slack of each class at SS in
functional mode, with the number of endpoints that miss.

==========  ========================================  ================  ================
Level       Class                                     A (ps, missing)   B (ps, missing)
==========  ========================================  ================  ================
group       add-compare-select loop                   -78.8 (320)       -69.2 (317)
group       branch metrics and neighbour decisions    -64.4 (76)        -22.8 (9)
group       table fan-out to trellises                -27.2 (8)         -32.1 (8)
group       survivor store and traceback              +98.1             +66.9
group       reorder buffer                            +115.3            +132.4
group       ports (0.575 ns outside)                  +116.0            +93.8
window      input stage and window buffer (in_*)      +26.6             +42.4
window      LMS update and table memory               +37.8             +64.0
window      readers and sample channels               +131.4            +159.2
top         partition boundaries                      -23.8 (1)         +4.7
top         register file reads                       -1.1 (1)          +108.1
top         statistics counters                       +15.2             +69.5
top         merge and east outputs                    +151.9            +135.0
top         AXI slave and crossing                    +193.0            +154.6
==========  ========================================  ================  ================

The tops also fail the minimum period of each group's clock pin (-38.4 ps
in A, -23.9 ps in B), which the groups' views carry from their own worst
loop. Hold at FF is met at every level: +10.5 ps (group A), +12.2 ps
(group B), +8.6 and +14.9 ps (window former), +7.7 and +7.0 ps (top, on
the AXI crossing).

Flat timing at SS reads -90.2 ps in A (1,661 endpoints) and -79.7 ps in
B (1,438), inside the groups. Across the boundaries its worst paths are
the scan pins in functional mode: ``scan_in[3]`` into group 0 at -33.2 ps
and group 0's ``scan_out[4]`` at -27.9 ps in A. A scan input of a group
in functional mode has the channel budget of 0.575 ns outside, while the
slice's own scan pin has 0.56 ns, so the top keeps 15 ps for the port
buffer and the wire to the group; the scan output keeps 75 ps against
0.5 ns. Hold is met flat (+9.4 ps in A, +7.4 ps in B at FF).

1.2 Worst paths
---------------

The worst path of each failing class, stage by stage (A, SS):

* Add-compare-select loop, ``pm_q[1][0]`` to ``pm_q[1][3]``: clock to
  output 100 ps, an OR2 and NOR2, one FAx1 whose sum output takes 153 ps
  at a 172 ps slew, an AO221 and OAI21, a ripple comparison of six MAJx2
  (45 ps each, 272 ps), XNOR2, NOR2, AND3 and the AO222 and AO221 of the
  select. 19 stages, 17 RVT and 2 LVT, none SLVT; data path 998 ps.
* Branch metrics, ``z2[1]`` to ``bm3[10][5]``: clock to output 103 ps,
  two buffers of a fan-out of ten, a ripple of eight FAx1 carry outputs
  (45 to 67 ps each, 454 ps), the last in LVT driving ten loads at 117 ps
  of slew, then one OA33x2 (96 ps), three AO21, XNOR2 and AO221. 18
  stages, 15 RVT, 3 LVT.
* Table fan-out, ``level_q[32]`` to ``bm3[4][6]``: the same subtraction
  from the level table's register, eight FAx1 carries (441 ps), then the
  same tail. 18 stages, all RVT.
* Window former input stage, ``in_data[64]`` to ``in_data_q[64]``: seven
  hold buffers (about 200 ps) between the pin and the register, put there
  by the 30 ps hold margin of the in_* ports.
* Top register file read, ``rd_pend_q`` to ``core_rdata[31]``: the read
  multiplexer (-1.1 ps in A).

1.3 Hold buffers
----------------

The table below counts the hold buffers of each final level by the cause
of the paths they delay (make census, extended to the partitions).

==========================  =========  =========  =========  =========  =========  =========
Cause                       group A    window A   top A      group B    window B   top B
==========================  =========  =========  =========  =========  =========  =========
scan                        78         150        10         154        301        6
ports                       333        1,667      149        307        2,008      132
memory inputs               351        826                   301        783
partition outputs                                 279                              235
AXI crossing                                      131                              197
registers                   54         35         93         59         30         346
all                         816        2,678      662        821        3,122      916
==========================  =========  =========  =========  =========  =========  =========

The window former's port class is the margin of its in_* ports (30 ps
below the mean clock arrival in the repairs), 1,667 and 2,008 buffers on
337 chains, 11% and 13% of the window former's 15,268 and 15,711 cells.

2 Flat timing against the group's own run
=========================================

Release 2.2's group of revision A was timed at 900 MHz (func, SS) on its
final database with each timer and each extraction, on the two paths of
design review row J1. The table below gives the setup slack in ps.

==============================================  ================  =====================
Timer and parasitics                            branch metrics    add-compare-select
==============================================  ================  =====================
sign-off timer, sign-off extraction (its run)   +46.64            +32.24
layout timer, sign-off extraction               +28.20            +32.24
layout timer, hand-off extraction (flat)        +20.79            +24.15
sign-off timer, hand-off extraction             +39.34            +24.12
==============================================  ================  =====================

Two causes add up, and the timers agree to 0.04 ps once both are removed.

* Extraction, 7.3 ps on the branch metrics and the whole 8.1 ps on the
  loop. The layout flow's extraction, which wrote the hand-off's SPEF,
  reads 10.3% more net capacitance than the sign-off's (per net 5% to 23%
  more, p10 to p90; M2 +17%, M3 +7%, M4 +6%, M5 +8%, M6 -7%), while the
  resistance agrees to 1%. With no layer above or below counted the two
  agree to 4%; the first neighbouring layer adds 17% in one and 7.5% in
  the other. None of its settings (effort, corner, coupling threshold and
  reach, context depth, widenings) brought it within 2% per net. The
  hand-off's SPEF is now written by the extraction that the sign-off
  times, with the kit's rules and via resistances, from the final DEF; on
  release 2.2's group, window former and top it equals the sign-off's
  SPEF net for net, in capacitance and resistance.
* Joined inputs, 18.2 ps at one stage. The netlist drives A1, A2 and A3
  of the OA33x2 ``_39311_`` from one net. The layout's timer adds 17.38 ps
  to the A3 arc for three series transistors that switch together
  ((91.33 + 17.38) x 1.05 = 114.15 ps); the sign-off's timer takes the
  library arc, characterized with A1 and A2 held low, which this cell can
  never see (95.91 ps). Library, arc, input slew (117.1 ps), effective
  load (1.758 fF) and derate are the same in both. Synthesis left about
  2,000 such cells in the group. They are now mapped after synthesis to
  the smaller cell of the same function and threshold voltage where the
  kit has one (OA33x2 with its A inputs joined is OA31x2, AO32x1 with two
  inputs joined AO22x1): 1,358 of 1,426 in the group and 2,300 of 2,355
  in the window former at 1.0 ns, the rest kept. The netlist as rewritten
  is proved equal to the RTL.

Which extraction is nearer the silicon was not determined (no field
solver was run), nor was the size of the joined-input term checked
against a circuit simulation. The flow's own extraction stays in the
layout's repairs, where it reads setup about 7 ps worse than the sign-off.
With both mends the group's own run and flat timing read the same
paths alike, so the group is closed to +20 ps in its own run.

3 Closure plan
==============

The plan fixes each class at its cause, in this order: the budgets
between the levels, synthesis at 1.0 ns, the flow's repair with SLVT
within the 32% share, placement, and the RTL only where a report shows
that the others cannot close the class. Constraints keep their
uncertainty, derates, OCV and port budgets, and no timing exception is
added. Each idea is judged at placement and global route on both
outlines before detailed routing.

1. The gap of flat timing. The group's own run and flat timing disagree
   on the same paths (+46.6 and +20.8 ps on the branch metrics at
   900 MHz in A). The hand-off's extraction and the flat session's
   reading of the OA33x2 stage are compared with the sign-off's own,
   cause by cause, and mended where they lie in the project's flow. The
   group is then closed in its own run to +20 ps plus whatever gap
   remains on each class.
2. Group, add-compare-select loop, branch metrics and table fan-out
   (-78.8, -64.4 and -27.2 ps in A). Synthesis at 1.0 ns alone gives
   21,339 cells (+1.6%), 5.8% SLVT and an estimate met by 4 ps under its
   10% late derate, so the first trial is that netlist through the
   unchanged flow to global route on both outlines. If a class stays
   short, the next step is the SLVT share of its cells: the ripple
   carries and the comparison chain in SLVT cost little area, since the
   group has 5.8% against 32%. Placement of each trellis's loop comes
   after that, and an RTL change to the comparison or the subtraction
   only with the report that shows the class short after both.
   Utilization stays at most 50.0% in A, where 2.2's group stands at
   49.3% with 100.3 um2 to spare, and 56% in B (122.8 um2). Synthesis at
   1.0 ns takes 23.5 um2 of it, so SLVT comes before sizing, and sizing
   stays within about 77 um2 in A (review row L3).
3. Top, partition boundaries (-23.8 ps, A). A group's scan pins in
   functional mode have the channel budget (0.575 ns), which leaves the
   top 15 ps between its scan pin (0.56 ns outside) and the group, while
   its route takes 193.1 ps (A) and 195.0 ps (B). Each chain now starts
   and ends at the flops nearest its scan pins, which shortens the
   partition's side, and the partitions' scan pins take the slice's
   budgets plus the top's measured share in functional mode: 0.56 + 0.2 =
   0.76 ns on ``scan_in*`` and 0.5 + 0.2 = 0.70 ns on ``scan_out*``
   (review row L1). In shift mode they keep 4 ns.
4. Window former, input stage (+26.6 ps, A) and the hold buffers of its
   in_* ports (1,078 in A and 1,177 in B; the rest of the port class is on
   the cfg_* inputs). The 30 ps margin was set for release 2.1's deep top
   tree. On 2.2's top, the top's run reads the in_* hold at FF 0 to
   13.0 ps better than the window former alone in A and 0 to 23.2 ps
   better in B, on all 193 ports, and flat timing 1.2 and 6.8 ps better on
   the worst. The difference is floored at zero and the 5 ps tolerance of
   the top's trim added: the in_* ports keep 5 ps beyond the 10 ps of
   every path, and their hold is timed flat at FF again on the rebuilt
   top (review row L2).
5. Top, register file reads and statistics counters (-1.1 and +15.2 ps,
   A). Synthesis of the top at 1.0 ns on the new partitions' views.
6. Top clock structure. Release 2.2's clock stage is run again on the new
   views. Three of its open rows are closed: the trunk's slew at every
   trunk buffer and tap input at most 60 ps at SS, with the crossing
   driver sized for it (section 8, row K7); the hold need reported per
   pair of branches, and a register fed from several branches put on the
   branch that shortens its unshared clock (row K5); axi_clk against the
   north branch reported at SS and FF (row K4). The balance's reading of
   the partitions' means is compared with flat means of their registers
   and corrected or stated.
7. Power. The slice's goals are 139, 125 and 154 mW at the three
   grades, and 2.2's slice read 118.78 mW at 900 MHz, about 132 mW scaled
   to 1 GHz. The levels' own goals bind first: a group has 21.8 mW at
   1 GHz and 19.6 mW at 900 MHz against 2.2's 18.69 mW (A) and 18.76 mW
   (B) at 900 MHz, so each trial is judged against about 0.84 mW more a
   group and 2.4 mW more for the window former (review row L4).
8. Clock slew. The 60 ps bound at SS covers every clock net of the top up
   to the partitions' pins, balance stages included, and the last stage
   before each pin is sized for it (review row L5).

One reader who had no part in the plan worked it through before any
layout was run; its five faults and the fixes above are rows L1 to L5 of
the design review, section 9.

4 Partitions at 1 GHz
=====================

Each trial below ran both partitions of both outlines through the layout
flow at 1000 MHz, and the sign-off command's timing and placement checks
alone on the result (``--only timing,placement``). Slacks are the
sign-off's, at SS for setup and FF for hold, in ps; utilization is the
sign-off figure.

1. Synthesis at 1.0 ns with the joined-input cells mapped, the scan pins'
   new budgets and chain ends, and the window former's 5 ps in_* margin,
   through the unchanged flow. Group A: ports +11.9, add-compare-select
   loop +18.0, branch metrics +31.1; group B: ports +9.9, loop +23.2;
   window former A: LMS +6.7; B: readers +7.0. The group of A stood at
   50.23% against 50.0% and drew 20.85 mW at 1 GHz. Group B failed the
   electrical check: its last scan flop drove ``scan_out[7]`` and logic
   with no buffer between.
2. The repairs aimed for 20 ps of setup (they had aimed for none). The
   flow read +20 to +27 ps at global route, but group A still stood at
   50.1%: its scan class held 287 hold cells against 78 in release 2.2,
   on links between leaves of its tree whose clocks differ.
3. The chains were stitched again after the clock stage, in the order of
   the tree's leaves, the latest first, keeping the ends at the pins (287
   scan hold cells to 21), and the kit's delay cells (HB1xp67 to HB4xp67),
   which the bar on the smallest cells had kept out, were freed for hold
   repair: group A's hold cells fell from 836 to 393 and its utilization
   to 49.3% at global route. Group B stopped at global route with -10.1 ps
   of hold from ``scan_in[1]`` to the chain's first flop: that path has
   0.76 ns outside for setup and 0 for hold, and an HB4xp67 that gives its
   hold takes 110 ps at SS.
4. The scan pins' hold budget counts 25 ps of the top's route from the
   slice's scan pins, which takes at least 28.8 ps at FF on release 2.2's
   tops. All four layouts then routed, at +34.8 ps setup and +12.6 ps hold
   or better, but the window former of A kept three router violations at
   an SRAM pin, and the parasitics check failed on the scan outputs: the
   buffer's net took the name of its cell, which the SPEF reader confuses,
   and the stitch after the tree had reconnected a buffer that placement's
   repair had given loads of the logic.
5. A new output buffer at the end of each chain after the stitch, nets
   and cells named apart, and the nets that the router leaves in violation
   routed again ahead of the others: every check passed except one slew
   in the window former of B, an HB1xp67 driving two SRAM write-data pins
   at 320.6 ps against 320 ps.
6. The repairs keep their transitions within 288 ps, a tenth under the
   kit's limit. Every timing and placement item passed.

The table below compares release 2.2's partitions timed at 1 GHz with
trial 6.

================================  =================  =================  =================  =================
Figure                            group A            group B            window A           window B
================================  =================  =================  =================  =================
setup at SS, 2.2 at 1 GHz         -78.8              -69.2              +26.6              +42.4
setup at SS, trial 6              +42.8              +43.9              +47.8              +43.7
hold at FF, 2.2 / trial 6         +10.5 / +10.3      +12.2 / +9.9       +8.6 / +13.6       +14.9 / +16.9
utilization, 2.2 / trial 6 (%)    49.3 / 49.66       54.8 / 55.11       49.3 / 48.77       54.1 / 53.36
placed cells, 2.2 / trial 6       22,771 / 22,982    22,787 / 22,879    15,268 / 14,718    15,711 / 14,899
================================  =================  =================  =================  =================

5 Top at 1 GHz
==============

The top was synthesized at 1.0 ns on the views of trial 6's partitions
(5,420 cells, 0.4% SLVT, met by the estimate with no time to spare) and
laid out in both outlines. Its clock stage now sizes every clock cell of
the top up to the partitions' pins and branch roots until their loads see
at most 60 ps at SS (design review, section 9, row L5), and reports the
worst hold at FF between each pair of branches before and after repair
(row K5 of section 8). The trials below changed the clock stage alone;
slews are those of the route stage on extracted wires.

1. Trunk cells sized up to BUFx24 and balance stages to BUFx4 at the
   clock stage's estimate. The crossing driver reached BUFx24 and its load
   read 63.6 ps (A) and 63.7 ps (B), the east trunk net 65.0 ps in A, the
   window former's last stage in B 63.6 ps and the north branch root in B
   81.0 ps, whose first load the builder put about 210 um away.
2. The trunk rule's width raised from twice to three times the layer's,
   sizing to 52 ps at the clock stage, stages up to BUFx6f, and a branch
   root that stays over the bound at BUFx24 repeated half way to its
   farthest load. The crossing read 63.4 and 63.7 ps: the router had kept
   the crossing at the layer's own width, marked TAPER from end to end,
   as it had in release 2.2 (its final DEF shows the same), so no rule
   width reaches the wire. The north branch of B met the bound behind two
   repeaters.
3. The crossing alone on M7: 75.1 ps, since the router left its ends on
   M6 and below.
4. Back to M6 and M7 and sizing to 48 ps: the east trunk net met the bound
   at BUFx16f (55.8 and 50.8 ps), whose larger input took the crossing to
   68.9 and 69.1 ps. In B the sizing after the balance sped the trunk up
   and left the window former 18.0 ps and axi_clk 29.3 ps early after
   routing.
5. The trunk sized before the balance and only the stages after it. A:
   unchanged from trial 4; B: crossing 68.6 ps, the window former 15.9 ps
   and the north branch 17.0 ps early at SS after the route stage's trim.

The crossing of 179 um between u_group1 and u_group2 cannot take a
repeater, since the partitions' keep-outs fill the 4 um gap, and its
driver is the kit's largest buffer. Three attempts, a larger driver, a
wider rule and a single upper layer, left it at 63.4 ps or more, so the
bound of 60 ps on the crossing's load is listed as missed with its best
figure of 63.4 ps (A) and 63.7 ps (B) in trial 2, where the east net read
62.1 and 58.6 ps; with the east net sized to meet the bound the crossing
reads 68.9 and 69.1 ps.

The checks on trial 5's layouts, hand-off and all (make flat-timing and
clock-skew at 1000 MHz), read as follows.

==========================================  ==================  ==================
Check at 1000 MHz                           A                   B
==========================================  ==================  ==================
flat setup at SS / hold at FF (ps)          +44.1 / +10.3       +47.4 / +3.5
partition means against the top at SS       -13.5 to +5.2       -15.1 to +13.6
partition means against the top at FF       -3.7 to +17.9       -17.8 to +17.5
axi_clk registers against the top at SS/FF  +11.4 / -12.0       +0.6 / -18.2
top hold buffers (make census)              826                 981
==========================================  ==================  ==================

The top of A held 826 hold buffers against the target of 728 (release
2.2's 662 plus 10%): 308 on partition outputs, 202 on ports, 130 on the
AXI crossing and 181 between top registers. The top's hold repair now
takes the kit's delay cells as the partitions' does.

6 Whole runs of the trial layouts
=================================

The sign-off command ran whole at 1000 MHz, one run at a time and without
``--record``, on trial 6's partitions and on the tops of section 5. Each
partition run passed 28 of 29 checks and failed only ``record``, since
runs/signoff.csv holds no row of the new grade yet. The table below gives
their figures.

==============  ============  ============  ============  ============
Run             setup (ps)    hold (ps)     power (mW)    time (s)
==============  ============  ============  ============  ============
group A         +42.8         +10.3         20.74         397
window A        +47.8         +13.6         45.93         302
group B         +43.9         +9.9          20.79         362
window B        +43.7         +16.9         45.95         234
top A           +92.5         +10.8         131.45        1,263
top B           +99.4         +7.2          131.73        1,071
==============  ============  ============  ============  ============

The tops failed ``levels`` and ``record`` for the partitions' missing rows,
and each one check of its own: in A the core reset pin drove its
synchronizer with no buffer, since the repairs had removed the port
buffer, and in B one top register on a scan port path was clocked 55.1 ps
from the mean against 5% of the period (50 ps), being the first flop of a
chain in leaf order. The reset buffers are now held, and each top chain
starts and ends at the members whose leaves come nearest to the mean.
A second top of A then passed every check but ``levels`` and ``record``
(+34.4 ps setup, +12.0 ps hold), while flat timing read +17.8 ps on the
scan input of group 0: placement's repair had taken an HB1xp67 as that
input's port buffer (139 ps at a 253 ps slew), since the delay cells were
freed for every repair. They now serve hold repair alone: every repair
runs setup first with them barred and hold after with them freed.

Rebuilt so, the window former of A keeps three router violations at one
output pin of an SRAM (``rdata_out[58]`` of lane 3, bank 1), where the
router's via enclosure reaches the macro's supply shape; three more
routes of the net alone, with other random choices and with the via kept
in the pin, left them. Release 2.2's layout and trials 5 and 6 routed the
same pin clean. That layout is not signed off.

The tops were laid out again on those partitions (views renewed), and the
project's checks ran on them at 1000 MHz; no whole run was made of this
round. The table below gives the figures.

==========================================  ==================  ==================
Check at 1000 MHz, last round               A                   B
==========================================  ==================  ==================
flat setup at SS / hold at FF (ps)          +49.1 / +6.8        +43.4 / +8.3
partition means against the top at SS       +3.2 to +18.8       -4.4 to +10.1
partition means against the top at FF       +4.2 to +22.4       -7.2 to +16.3
axi_clk registers against the top at SS/FF  +4.7 / -15.5        -1.7 / -17.9
top hold buffers (make census)              585                 712
crossing's load at SS, extracted (ps)       69.2                69.1
==========================================  ==================  ==================

The hold buffers are within the targets (728 and 1,008) and the skew
within the bound of 42.0 ps, but group 0 of A comes 22.4 ps after the
top's registers at FF against the aim of 20 ps. Not run in this round:
the whole runs of any level, the 900 and 800 MHz grades, power at those
grades, the scan shift and reset checks on the netlists, and the hand-off
read-back.
