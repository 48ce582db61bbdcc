==============================================================================
 integration.rst  Notes for the chip integration of the slice
==============================================================================

The slice is one of the chip's twelve detector slices (specification,
section 1). It abuts the equalizer on the west and the slice recombiner on
the east. Revision A is the full outline, and revision B leaves the north of
it to the equalizer slice while every west, east and south pin stays in
place. Both are built from the same netlists and signed off at every level.
Each outline has one layout of every level, closed at the 1000 MHz layout
grade and signed off at the two released speed grades, 800 and 900 MHz
(specification, section 9.3). The 1000 MHz grade is configured but not
signed off, and the slice is not released for it. Figures read from the
layouts, the hand-off views and the project's checks are those of release
2.3 (build of commit 44df755). Figures of whole sign-off runs, in sections
2.3, 3 and 5.1 and at the end of section 4.3, are those of earlier
releases' runs. The release notes give the commit and figures of each
earlier release. The tools of each step are listed in the description of
the tools (Tools of the slice and the steps that they run).

1 Outline and pins
==================

1.1 Die and partitions
----------------------

Places are in um from the die's south-west corner. The die's width is the
west strip, window former, west channel, group column, east channel and
east strip (3 + 48 + 9 + 170 + 12 + 7 = 249 um, with 10 and 9 for the last
two in revision B). Its height is the group column, north channel and north
strip (4 x 48.6 + 3 x 4 + 12 + 8 = 226.4 um in A, 4 x 43.8 + 3 x 4 + 10 +
11 = 208.2 um in B), for 56,373.6 and 51,841.8 um2. The strip from revision
B's north edge to revision A's, 18.2 um tall (8.04% of A's height), is left
to the equalizer slice, with revision B's AXI4-Lite pins on its south edge.
The slice's north strip, which holds the register file, moves down with the
edge (y 197.2 to 208.2 um, against 218.4 to 226.4 um).

Sizes and places below are read from the final DEFs of the top
(build/mlse_slice/final.def and build/revB/mlse_slice/final.def). The
partitions are FIXED hard macros in R0 (N in the DEF).

==========  ===========  ============  ============  ==============  ==============
Instance    Master       Size A (um)   Size B (um)   Origin A (um)   Origin B (um)
==========  ===========  ============  ============  ==============  ==============
(die)       mlse_slice   249 x 226.4   249 x 208.2   (0, 0)          (0, 0)
u_window    mlse_window  48 x 210      48 x 192      (3.024, 0)      (3.024, 0)
u_group0    mlse_group   170 x 48.6    170 x 43.8    (60, 157.824)   (60, 143.424)
u_group1    mlse_group   170 x 48.6    170 x 43.8    (60, 105.216)   (60, 95.616)
u_group2    mlse_group   170 x 48.6    170 x 43.8    (60, 52.608)    (60, 47.808)
u_group3    mlse_group   170 x 48.6    170 x 43.8    (60, 0)         (60, 0)
==========  ===========  ============  ============  ==============  ==============

1.2 Pins
--------

Pin places are read from the PINS sections of the same two DEFs. A signal
pin is 0.024 um wide along its edge and 0.084 um deep, centred on a track
(0.012 um plus a multiple of 0.048 um on M4 and M5). Buses run from bit 0,
northward on the west and east edges and eastward on the others.

=====  =========================================  =====  ====================================
Edge   Signals, in order                          Layer  Span along the edge (um)
=====  =========================================  =====  ====================================
West   in_valid, in_data[0:191] (193 pins)        M4     y 3.996 to 160.668, 0.816 apart
East   out_valid, out_data[0:47] (49 pins)        M4     y 73.98 to 97.02, 0.48 apart
North  axi_clk, axi_rst_n, then the s_axi_*       M5     x 61.02 to 196.62, 1.2 apart,
       ports in the order of the interface               at y 226.4 (A) or 208.2 (B)
       description, section 1 (114 pins)
South  clk, rst_n, scan_en, test_mode, then       M5     x 51.516 to 58.812, 0.384 apart
       scan_in[k], scan_out[k], k = 32 to 39
South  scan_in[k], scan_out[k], k = 0 to 31,      M5     x 230.988 to 248.028, 0.24 apart
       then k = 40 to 43
Face   VDD, VSS supply straps over the die        M7     section 3.1
=====  =========================================  =====  ====================================

Every west and east pin lies below 170 um, inside the span of the partitions
in both outlines. A pin-by-pin comparison of the two DEFs finds the 334
west, east and south pins identical, and the 114 north pins at the same x,
layer and size on the lower north edge of revision B.

1.3 Layers and keep-outs
------------------------

The top routes on M1 to M7 (clocks on M4 to M7) and the partitions on M1
to M6, with their supply pins on M6 under the top's M7 straps. The final
DEFs of the tops hold no shape above M7, so M8 and M9 over the slice are
the chip's, for its supply mesh (section 3) and its own wires. Each level's
abstract blocks every layer it uses over the whole die, so the chip cannot
route on M1 to M7 inside the slice.

The slice keeps no margin inside its die, and no shape reaches past it.
The top's rows start at the west edge and one row (0.27 um) above the south
edge, and end 0.006 um short of the east edge and 0.41 um (A) or 0.3 um (B)
below the north edge. Supply shapes are cut back to the die, so the M7
straps start at y = 0. Every cell, pin, wire and via of each level lies
inside its die, and each GDS outline equals its LEF size (section 6.3).
The chip must keep the kit's spacing rules across the boundary to an
abutting block. No pin keep-out is defined, so each pin must be met on its
layer and track from outside.

2 Clocks
========

2.1 Clock pins
--------------

``clk`` enters on the south edge at x = 51.516 um and ``axi_clk`` on the
north edge at x = 61.02 um. ``clk`` runs at 800 or 900 MHz, by the grade
of the chip. ``axi_clk`` must be ``clk`` divided by two, with
its rising edges on rising edges of ``clk`` (specification, section 7.1).
The slice assumes at most 20 ps of skew between the two pins, either way,
which the constraints add to the uncertainty of every path between the
clocks (55 ps for setup and 28 ps for hold, against 35 and 8 ps).

2.2 Insertion delay
-------------------

The clock skew check (``make clock-skew``) times the flat slice on the
hand-off netlists and SPEF with propagated clocks, from the clock pin to
the registers' clock pins. It runs at each grade, and its runs at 900 and
800 MHz (clock_skew_900mhz and clock_skew_800mhz under build/checks, and
under build/checks-B for revision B) report the same insertion delays,
since both grades time the one layout. The table below gives those of
release 2.3's 900 MHz runs (ps). The groups row takes all four instances.

======  =======  =============  ======  =====================  =====================
Corner  Clock    Registers      Count   A: min / mean / max    B: min / mean / max
======  =======  =============  ======  =====================  =====================
SS      clk      top            1,348   390.2 / 443.4 / 491.3  393.6 / 443.9 / 489.4
SS      clk      groups         12,852  434.1 / 455.4 / 489.3  437.6 / 454.2 / 483.3
SS      clk      window former  3,434   432.8 / 451.5 / 488.2  446.0 / 457.3 / 485.9
SS      axi_clk  top            85      440.9 / 443.4 / 445.9  443.8 / 446.2 / 447.4
TT      clk      top            1,348   282.6 / 320.9 / 357.2  282.8 / 319.5 / 352.6
TT      clk      groups         12,852  315.4 / 333.9 / 359.4  318.7 / 332.8 / 355.5
TT      clk      window former  3,434   307.9 / 323.6 / 352.1  315.5 / 325.8 / 345.2
TT      axi_clk  top            85      304.3 / 306.6 / 308.9  308.3 / 310.4 / 312.4
FF      clk      top            1,348   220.1 / 249.8 / 279.6  216.7 / 247.6 / 274.1
FF      clk      groups         12,852  247.4 / 263.7 / 286.8  248.2 / 262.7 / 281.5
FF      clk      window former  3,434   236.3 / 250.1 / 273.3  241.3 / 251.1 / 265.5
FF      axi_clk  top            85      225.6 / 227.9 / 230.1  229.7 / 232.3 / 234.6
======  =======  =============  ======  =====================  =====================

The chip's tree should balance the slices on these figures at the
``clk`` and ``axi_clk`` pins, by the revision that it carries. The two
revisions' means differ by at most 5.8 ps (the window former at SS, later
in B). Inside the slice one trunk carries ``clk`` to the five partitions
and to branches of the top's registers beside them, balanced by delay
stages that the route stage trims on extracted wires (floorplan
description, section 7).

The check holds each partition's mean within a bound that it derives from
the ``clk`` period, 47.6 ps at 900 MHz and 54.5 ps at 800 MHz. It passes at
both grades in both outlines. Over the three corners the partitions' means
lie from +0.2 to +22.4 ps (A) and from +3.1 to +22.1 ps (B) after the
top's, the same at both grades. The project's own aim for these differences
is 20 ps, tighter than the check's bound. Group 0 misses that aim in
revision A at every corner (+21.1, +22.0 and +22.4 ps at SS, TT and FF) and
in revision B at TT and FF (+20.6 and +22.1 ps). Every other partition
meets it. The top's ``axi_clk`` mean lies 0.1, -14.3 and -21.9 ps after its
``clk`` mean at SS, TT and FF in revision A, and 2.3, -9.1 and -15.3 ps
after it in revision B, since the string of small delay stages on
``axi_clk`` scales more from FF to SS than the ``clk`` branches (design
review, section 8, row K4).

2.3 Port budgets
----------------

The port budgets count from the mean clock arrival at the slice's own
registers, not from its clock pins. Once the tree is built, the constraints
name, with ``-reference_pin``, the clock pin of the top's register nearest
the mean at every corner, and the sign-off reads them again on its own
extraction. All ports are timed to the rising edge of their clock, and
every input is driven by a BUFx4_ASAP7_75t_R.

The budgets are the neighbours' own delays and are the same at both
grades, except the bound on ``rst_n``, which is one ``clk`` period.

=============================  =======  ==========================================  ========  =========
Ports                          Clock    Max (ps)                                    Min (ps)  Load (fF)
=============================  =======  ==========================================  ========  =========
in_valid, in_data (west)       clk      input 560                                   0
out_valid, out_data (east)     clk      output 500                                  0         5
s_axi_* inputs, axi_rst_n      axi_clk  input 1250                                  0
s_axi_* outputs                axi_clk  output 1250                                 0         10
scan_in[0:42], scan_out[0:42]  clk      560 in, 500 out (func), 4000 (shift)        0         10
scan_in[43], scan_out[43]      axi_clk  560 in, 500 out (func), 4000 (shift)        0         10
rst_n                          none     1250 (800 MHz) or 1111 (900 MHz) to the     no hold
                                        synchronizer
=============================  =======  ==========================================  ========  =========

When the chip's tree brings the clock to the equalizer's registers at the
slice's mean arrival, the equalizer has 560 ps from that edge to the west
pins, clock-to-output and wire included. The decisions reach the east pins
at least 500 ps before the next ``clk`` edge at the slice's registers,
which leaves those 500 ps to the recombiner. Inputs must hold until the
edge (a -min of 0).

The sign-off runs mlse_slice_900mhz-A, mlse_slice-A, mlse_slice_900mhz-B
and mlse_slice-B of release 2.3 (commit 8f3d835) report the mean arrival at
the port registers, which the budgets count from (ps). The two runs of each
outline report the same arrivals, since both grades time the one layout.

=================================  =======  =================  =================  =================
Runs                               Clock    SS                 TT                 FF
=================================  =======  =================  =================  =================
mlse_slice_900mhz-A, mlse_slice-A  clk      443.4              320.8              249.8
mlse_slice_900mhz-A, mlse_slice-A  axi_clk  443.4              306.5              227.9
mlse_slice_900mhz-B, mlse_slice-B  clk      444.0              319.4              247.5
mlse_slice_900mhz-B, mlse_slice-B  axi_clk  446.2              310.4              232.3
=================================  =======  =================  =================  =================

The port skew (port_skew_ns) is 12.0 ps (A) and 16.7 ps (B) at both
grades. The runs allow at most 55.55 ps on ``clk`` at 900 MHz and 62.5 ps
at 800 MHz.

3 Power
=======

3.1 Supply feed
---------------

The top's supply pins are its vertical M7 straps, 0.544 um wide, a VSS and
a VDD strap 0.256 um apart every 3.6 um (centres at x = 3.0 + 3.6k um and
3.8 + 3.6k um), and one pair over the west strip (x = 1.68 and 0.848 um),
70 of each rail. They run from y = 0 to the top of the core (225.999 um
in A, 207.909 um in B), the west pair to 213.712 um (A) or 196.432 um (B).
The LEF adds the west ends of the M1 and M2 rails and M6 stripes to the
supply pins. Each partition is fed where the M7 straps cross its M6 pins.

The chip must cross every M7 strap with an M8 strap of the same rail at
most every 21.6 um (specification, section 11). A mesh of that pitch with
0.544 um straps takes about 5% of M8. The drop figures take horizontal M8
straps at exactly that pitch, VDD at y = 5.4 + 21.6k um and VSS at y = 16.2
+ 21.6k um, and treat the crossings as ideal supplies (769 VDD and 700 VSS
points in A, 699 and 630 in B). The chip's own drop down to them comes on
top.

3.2 Drop and power
------------------

The table gives the figures of release 2.3's sign-off runs (commit
8f3d835) at both grades, those named _900mhz at 900 MHz and the others at
800 MHz. Power is that of the run test=workload in functional mode at TT,
with ``clk`` at the grade's period (power_mw rows of runs/signoff.csv),
against the goal of the level at that grade. Drop is static, as a share of
the 0.7 V supply.

====================  =================  =================  =================  =================  =====
Run                   Power (mW)         Goal (mW)          VDD drop           VSS drop           Limit
====================  =================  =================  =================  =================  =====
mlse_group_900mhz-A   18.53              19.6               0.23%              0.23%              1%
mlse_group_900mhz-B   18.54              19.6               0.22%              0.23%              1%
mlse_window_900mhz-A  41.10              44.3               0.17%              0.16%              1%
mlse_window_900mhz-B  41.09              44.3               0.17%              0.17%              1%
mlse_slice_900mhz-A   117.41             125                0.95%              1.07%              2%
mlse_slice_900mhz-B   117.40             125                1.04%              1.17%              2%
mlse_group-A          16.52              26.537             0.20%              0.20%              1%
mlse_group-B          16.53              26.537             0.20%              0.20%              1%
mlse_window-A         36.67              62.854             0.15%              0.14%              1%
mlse_window-B         36.67              62.854             0.16%              0.15%              1%
mlse_slice-A          104.71             154                0.85%              0.96%              2%
mlse_slice-B          104.71             154                0.93%              1.04%              2%
====================  =================  =================  =================  =================  =====

Every run meets its power goal and its drop limit. The top's power is the
whole slice's and counts each partition at its own run's power of the same
grade and outline (115.20 of 117.41 mW in A and 115.24 of 117.40 mW in B
at 900 MHz, 102.75 of 104.71 mW in A and 102.79 of 104.71 mW in B at
800 MHz). The top's worst drop lies over u_group2 on VDD and over u_group3
on VSS, at (144.996, 76.366) and (144.996, 23.374) um in A and at
(144.996, 69.406) and (144.996, 21.214) um in B, at both grades. On VSS it
is 7.52 mV (A) and 8.18 mV (B) at 900 MHz, and 6.71 mV (A) and 7.29 mV (B)
at 800 MHz. A group and the top add up to at most 1.40% (VSS, revision B,
900 MHz), against the specification's 3% per rail (section 9). The
memories are stand-in models whose power is only what their Liberty views
state, and activity comes from a run without cell delays, so these figures
are estimates without glitch power.

The workload idles the detector in about 38% of its cycles. At sustained
traffic, over the workload's steady stretch alone (``make
power-sustained``, configurations signoff/NAME_sustained.toml and
NAME_900mhz_sustained.toml), release 2.3's slice draws the figures below
(mW, with the slice's power over the whole workload for comparison), from
the release build of commit 8f3d835. Release 2.2's slice drew 145.60 and
129.80 mW in revision A and 146.03 and 130.18 mW in B. These runs are
records beside the sign-off, and the power goals stay on the whole
workload.

=====  ========  ==============  ========  =============  ========
Grade  Revision  Slice           Group     Window former  Workload
=====  ========  ==============  ========  =============  ========
900    A         144.28          22.59     51.16          117.41
900    B         144.25          22.60     51.15          117.40
800    A         128.62          20.13     45.62          104.71
800    B         128.60          20.14     45.61          104.71
=====  ========  ==============  ========  =============  ========

4 Resets and test
=================

4.1 Resets
----------

At power-up both resets must be applied, and they may overlap in any way.
After that either reset may be applied alone (specification, sections 7.2
and 7.3). Each reset clears only its own side of the request handshake
between the AXI slave and the register file, so a slice powered up with
one of them alone can leave the slave waiting.

=========  =====  =====================================================================
Port       Edge   Kind and effect
=========  =====  =====================================================================
rst_n      south  Asynchronous, active low. Must be low across at least one rising
                  ``clk`` edge with the synchronizer's setup and hold met, which a
                  low time of two ``clk`` cycles always ensures, and a shorter pulse
                  may be ignored. Synchronized by two flops on ``clk`` and stretched
                  to at least 4 cycles. Flushes the datapath, clears the
                  configuration, ``CTRL.ENABLE`` and the statistics, restarts the
                  table initialization and returns the group tables to the
                  default. Samples are dropped. The AXI slave holds its ready
                  signals low while the core is in reset, holds an access taken as
                  the reset begins until it has ended, and leaves no access
                  without a response. The specification, section 7.2, gives the
                  timing at the pins.
axi_rst_n  north  Synchronous to ``axi_clk``, active low, by the AXI rule for ARESETn.
                  Returns the AXI slave to idle at the first edge and leaves
                  configuration and traffic untouched. Ready stays low until the
                  core holds no pending access, and an access presented in the
                  first ``axi_clk`` cycle after the reset is taken within the bound
                  of the specification, section 7.3. A pending read's reply is
                  discarded, and a write already passed to the core completes.
=========  =====  =====================================================================

4.2 Scan chains
---------------

Scan flops are stitched by place within each partition, and no chain mixes
the clocks (specification, section 8). The top's chains are stitched after
its clock tree, by branch and by leaf with the latest leaf first, so that a
link's capture clock is not later than its launch clock (floorplan
description, section 7). In release 2.3's layouts each of the top's chains
keeps one to three links to a later leaf, as the top's clock structure
reports give (clock_structure.rpt under build/mlse_slice/reports and
build/revB/mlse_slice/reports). SDFH flops have only an inverted output, so
the data inverts at every stage and a chain of odd length returns its
pattern inverted at ``scan_out``. Lengths are those that release 2.3's runs
of the scan shift check traced in the final netlists
(build/checks/scan_shift for A and build/checks-B/scan_shift for B) and are
the same in both revisions.

=========  =======  ========================  ======  ===================================
Level      Clock    Slice ports               Chains  Flops per chain
=========  =======  ========================  ======  ===================================
u_group g  clk      scan_in/out[8g to 8g+7]   8 each  400 (chains 0, 4), 401 others
u_window   clk      scan_in/out[32 to 39]     8       427 (chains 0, 2, 5), 428 others
top        clk      scan_in/out[40 to 42]     3       448 each
top        axi_clk  scan_in/out[43]           1       85
=========  =======  ========================  ======  ===================================

Chain c of group g is on ``scan_in[8g + c]`` and ``scan_out[8g + c]``. The
44 chains hold 17,674 flops, and the longest holds 448, against the
specification's 600.

4.3 Shift mode
--------------

In test mode the chip's clock unit bypasses its divider, so ``clk`` and
``axi_clk`` both carry the 100 MHz shift clock and chain 43 sees every
pulse. The shift constraints time both clocks at 10 ns with the same 20 ps
of pin skew, hold ``scan_en``, ``test_mode``, ``rst_n`` and ``axi_rst_n`` at
1 (so both resets must stay inactive while shifting), and give the scan
pins 4 ns of input and output delay against their own clock. ``test_mode``
is 0 in functional mode and no logic reads it, since the clock gates open
on ``scan_en``. Capture is not timed as a mode of its own.

The scan shift check (``make scan-shift-all``), which traces the chains of
each level's final netlist and shifts a pattern through them in a bench,
passes at every level of both revisions with the lengths and polarities of
section 4.2 in release 2.3's runs. Release 2.3's runs of the flat timing
check (``make flat-timing``, flat_timing_900mhz and flat_timing_800mhz
under build/checks and build/checks-B) meet shift setup by 5.39 ns (A) and
5.49 ns (B) at SS and shift hold by 11.9 ps (A) and 10.2 ps (B) at FF, the
same at both grades. The sign-off runs mlse_slice-A and mlse_slice-B
of the release build report a shift setup slack of 5.53 ns (A) and 5.55
ns (B) at SS and a hold slack of 7.7 ps (A) and 7.0 ps (B) at FF.

5 Operation and spare cells
===========================

5.1 Traffic, latency and registers
----------------------------------

The slice accepts a beat in every ``clk`` cycle while it runs, returns no
ready signal and drops beats in reset, idle, start-up and drain. For n of
2 or more (beats 0 and 1 are warm-up, specification, section 2.3),
``out_valid`` in cycle n + 290 equals the ``in_valid`` of accepted beat n
on every lane in both outlines (specification, section 3.2). The testbench
of the sign-off runs mlse_slice_eco_900mhz-A, mlse_slice_eco_900mhz-B,
mlse_slice_eco-A and mlse_slice_eco-B of commit f7b3d81 measured 290 cycles
as both the smallest and the largest latency at both grades, with GRAY
set and clear.

After a core reset, software writes the start-up tables (``TABLE`` words
128 to 255), the thresholds and the step sizes and sets ``CTRL.ENABLE``.
From release 1.1 ``ADAPT`` is set on every lane by the core reset, so the
estimator adapts from the first start-up unless software clears it.
``ID`` reads 0x4D4C0104 from release 2.1 on (0x4D4C0103 from 1.1 to 2.0
and 0x4D4C0102 in 1.0).
The start-up copy takes under 300 cycles. The register map, responses and
ordering rules are those of the interface description (Ports, registers and
ordering rules of the slice), sections 3 and 4, and ``LATENCY`` reads 290.

5.2 Spare cells
---------------

Every level holds four regions of spare cells, placed after global
placement. A region is a TIELOx1 cell and, beside it, twelve gates (two
INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, a NAND3x1, an
AOI21x1 and an OAI21x1) and one SDFHx1 flop, all _ASAP7_75t_R cells. Every
gate input is on the region's tie net (spare_N_low) and the outputs are
open. The flop's D, SI and SE are tied low, its QN is open and its clock is
on a leaf of the level's ``clk`` tree, at the top too. The spare flops join
no scan chain. Their tie cell places (the west end of each region) are read
from release 2.3's final DEFs, in the level's own um.

===========  ======  =================  =================  =========================
Level        Region  Revision A         Revision B         Band
===========  ======  =================  =================  =========================
mlse_group   0       (18.9, 24.03)      (19.062, 21.87)    trellises
mlse_group   1       (52.596, 24.3)     (52.92, 21.87)     trellises
mlse_group   2       (88.182, 24.03)    (88.236, 21.87)    traceback
mlse_group   3       (154.494, 24.3)    (154.17, 21.87)    decision channel
mlse_window  0 to 3  (19.98, 18.09),    (20.034, 18.36),   lane logic of lanes
                     (19.98, 55.62),    (19.926, 55.62),   0 to 3, beside the
                     (19.98, 154.17),   (19.926, 136.35),  lane's banks
                     (19.872, 191.7)    (20.304, 173.88)
mlse_slice   0       (59.994, 222.48)   (59.994, 202.77)   north (register) strip
mlse_slice   1       (180.036, 222.48)  (179.982, 202.77)  north (register) strip
mlse_slice   2       (242.514, 51.57)   (240.516, 46.71)   east (merge) strip
mlse_slice   3       (242.514, 154.71)  (240.516, 140.4)   east (merge) strip
===========  ======  =================  =================  =========================

A metal-only change disconnects a spare's inputs from its tie net and
routes the new connections on M1 to M6 in a partition or M1 to M7 at the
top. The layout's repairs were not allowed to size or remove the spares. A
spare flop needs no new clock wire but stays off the chains unless the
change stitches it. A change inside mlse_group reaches all four groups.

Release 2.3's layouts are built from RTL, and in their final netlists
every spare gate and flop of every level is free.

5.3 Gray coding
---------------

Setting ``LANE_CFG[l].GRAY`` makes lane *l* deliver Gray codes, so levels
0 to 3 leave as 00, 01, 11 and 10 (interface description, section 3.4).
GRAY is cleared by a core reset and kept over an AXI reset, and software
must write it with ``WSTRB[1]`` set. A write applies to ``out_data`` from
cycle *x* + 2, where *x* is the ``clk`` cycle in which the register file
executes it, two beats before ``BVALID``. A chip that switches the coding
while traffic runs therefore sees the new coding before the response, and
the recombiner must take it from that beat or switch with traffic stopped.
``HISTOGRAM`` counts the codes as delivered, so with GRAY set bin 2 counts
level 3 and bin 3 counts level 2. ``ID`` reads 0x4D4C0104.

6 Hand-off views
================

6.1 Folder
----------

``make handoff`` writes a folder ``HANDOFF_DIR/LEVEL`` for each level
(build/handoff by default, build/handoff-B with ``REVISION=B``), with its
logs in ``HANDOFF_DIR/work``. It takes the final layouts as they stand,
never starts a layout stage and stops on a missing one. Each level's folder
holds the files below.

=========================================  ===============================================================
File                                       Contents
=========================================  ===============================================================
LEVEL.gds                                  final GDS, the top's with the partitions' own GDS
LEVEL.lef                                  abstract with size, pins and straps, every layer in use blocked
LEVEL.v                                    final netlist, without fillers
LEVEL.spef                                 parasitics extracted from the final database
LEVEL_slow.lib, _typical.lib, _fast.lib    timing views at SS, TT and FF
LEVEL_func.sdc, _shift.sdc                 constraints of both modes at the layout grade, 1000 MHz, with
                                           the grade table written in line, so that each file stands alone
=========================================  ===============================================================

Each constraint file sets ``speed_grade`` to 1000mhz in its first command.
The chip sets it to 900mhz or 800mhz, by its own grade, to time the slice
at a released grade. The Liberty views are written from the same 1000 MHz
constraints, the partitions' by the layout flow and the top's by the
hand-off (section 6.2). A view's timing arcs do not depend on the clock
period, so the views serve both released grades.

``HANDOFF_DIR/MANIFEST`` names the revision, the commit (marked "with
local changes" when the design files differ from it) and the layouts, and
lists a sha256 checksum of every view. ``HANDOFF_LAYOUT`` (an absolute
path), ``HANDOFF_REVISION`` and ``HANDOFF_DIR`` can also be set on their
own. The one SPEF serves every corner, since the kit's extraction rules
hold one model. Its couplings, kept by net pairs, count as grounded in a
timer that does not keep them. The netlists hold tap cells
(TAPCELL_ASAP7_75t_R) that have no Liberty view.

6.2 Liberty views
-----------------

The partitions' views are those of the layout flow, on which the top was
built. The top's are written by the hand-off from the routed database, one
corner a session, on extracted wires and with the built tree, and read the
partitions' views of the same corner. Their constraints are the functional
ones without ``set_driving_cell``, which the model would otherwise count
into every arc from an input. The OCV derate is left to the level above,
and the scan enable stays free, so the scan paths are kept.

No view has a timing arc for ``test_mode``, which no logic reads (section
4.3), and the top's have none for the 19 AXI inputs that the slice never
reads (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_awprot``,
``s_axi_arprot``, ``s_axi_wdata[31:24]``, ``s_axi_wstrb[3]``). The read-back
lists the unread ports of each level in
``HANDOFF_DIR/work/readback/LEVEL_unread.txt``, and its model logs count 20
ports without a timed path at the top.

6.3 Read-back check
-------------------

``make check-handoff`` (with ``REVISION=B`` for revision B) compares each
level's LEF with its Liberty views and its GDS, times each level's model
alone and times the top's netlist on the partitions' LEF and Liberty views.
It passes on both hand-offs of release 2.3 (build/handoff and
build/handoff-B, logs in their work/readback folders). Every LEF holds the
Liberty views' signal pins with the same directions, plus VDD and VSS. The
slow, typical and fast views state a nom_voltage of 0.63, 0.7 and 0.77 V,
and every LEF pin shape is drawn and labelled in the GDS. Below, the clk
insertion (slow / typical / fast) is each view's clock tree arc at the
middle of its table, and the shapes are the LEF pin shapes checked against
the GDS.

===========  ===  ===========  ===========  ==========================  =======  ======
Level        Rev  LEF (um)     Signal pins  clk insertion (ps)          GDS=LEF  Shapes
===========  ===  ===========  ===========  ==========================  =======  ======
mlse_group   A    170 x 48.6   153          279.15 / 202.11 / 158.59    yes      175
mlse_group   B    170 x 43.8   153          275.97 / 199.0 / 154.91     yes      173
mlse_window  A    48 x 210     666          256.94 / 191.54 / 152.63    yes      764
mlse_window  B    48 x 192     666          249.4 / 182.04 / 142.69     yes      754
mlse_slice   A    249 x 226.4  448          507.85 / 370.68 / 296.18    yes      2,366
mlse_slice   B    249 x 208.2  448          506.62 / 367.9 / 292.08     yes      2,224
===========  ===  ===========  ===========  ==========================  =======  ======

The SRAM cells (fakeram7_256x32, fakeregfile_128x64, fakeregfile_64x64)
are empty in the GDS, because the kit's SRAMs are abstract models without
layout. Each model, timed alone, has a timed path at every port except the
unread ones of section 6.2. The top's netlist on its partitions' views,
under the hand-off's 1000 MHz constraints, meets every check with no
violation (worst slack in ps, A / B).

=====  =================  ===========  ===========
Mode   Setup, slow        Hold, slow   Hold, fast
=====  =================  ===========  ===========
func   55.4 / 72.2        29.0 / 27.6  11.9 / 10.9
shift  5,389.4 / 5,488.6  29.0 / 27.6  11.9 / 10.9
=====  =================  ===========  ===========

Before commit 67c4e33 the top's M7 strap pins reached 9 nm below the south
edge, past the LEF size, which the check reports as a fault. The target
``make check-handoff-bad`` reads back four damaged copies (a LEF pin
removed, the fast view replaced by the slow one, the Liberty cell renamed,
the GDS moved 1 um), each of which must fail and name its fault. It is
part of ``make signoff``. On both hand-offs of release 2.3 every damaged
copy fails with its fault named (logs in their work/bad folders).
