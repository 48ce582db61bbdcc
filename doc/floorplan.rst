==============================================================================
 floorplan.rst  Layout of the three levels, from floorplan to GDS
==============================================================================

1 Outline
=========

The slice is laid out in the two outlines of the specification (section
11). Revision A is the full outline. Revision B gives the north 8% of its
height to the equalizer slice, with shorter groups and window former and
channels of at most 10 um. Its die is 91.96% of revision A's height. The
outline file of the flow holds the partition sizes, the channels and strips
of the slice, the limits of both revisions and the track grid. The die of
the slice, the partition origins, the cores and the macro places of every
level are derived from them. Make lays revision A out in build/ and, with
``REVISION=B``, revision B in build/revB/, both from the same synthesized
netlists.

Each partition keeps one row and two sites free at its edges, so that no
cell reaches past its boundary. The top's core fills the die, since the
groups and the window former stand on its south edge and a macro must lie
inside the core. Its rows start at the west edge and one row (0.27 um)
above the south edge, because the supply vias on the rails of a row on
the die edge reached 23 nm past the die, into the block that abuts the
slice there. The rows end at least 0.3 um below the north edge (0.41 um
in revision A, 0.3 um in revision B), because the M5 stubs of the AXI pins
otherwise ran into the vias of the top row's supply rail, which the router
reported as ten M5 spacing markers.

The table gives the outline of every level.

+-------------+-----+-------------+---------------------------------+--------------+-------------+
| Level       | Rev | Die (um)    | Core (um)                       | Rows x sites | Core (um2)  |
+=============+=====+=============+=================================+==============+=============+
| mlse_group  | A   | 170 x 48.6  | (0.108, 0.27) (169.884, 48.33)  | 178 x 3144   | 8,159.4     |
+-------------+-----+-------------+---------------------------------+--------------+-------------+
| mlse_group  | B   | 170 x 43.8  | (0.108, 0.27) (169.884, 43.47)  | 160 x 3144   | 7,334.3     |
+-------------+-----+-------------+---------------------------------+--------------+-------------+
| mlse_window | A   | 48 x 210    | (0.108, 0.27) (47.844, 209.52)  | 775 x 884    | 9,988.8     |
+-------------+-----+-------------+---------------------------------+--------------+-------------+
| mlse_window | B   | 48 x 192    | (0.108, 0.27) (47.844, 191.7)   | 709 x 884    | 9,138.1     |
+-------------+-----+-------------+---------------------------------+--------------+-------------+
| mlse_slice  | A   | 249 x 226.4 | (0, 0) (248.994, 225.99)        | 836 x 4611   | 56,270.2    |
+-------------+-----+-------------+---------------------------------+--------------+-------------+
| mlse_slice  | B   | 249 x 208.2 | (0, 0) (248.994, 207.9)         | 769 x 4611   | 51,765.9    |
+-------------+-----+-------------+---------------------------------+--------------+-------------+

Partitions route on M2 to M6 (clock on M4 to M6) and reach their cells'
pins on M1, and the top routes on M2 to M7 (clock on M4 to M7). Pins of the
north and south edges are on M5, those of the west and east edges on M4,
centred on the kit's tracks.

2 Partitions in the slice
=========================

The partitions are hard macros in R0. Their origins lie on the 0.048 um
pitch of M4 and M5, so that a partition's pins stay on the top's tracks.
The groups stand 4 um apart, rounded up to that pitch: 52.608 um from
origin to origin in revision A and 47.808 um in revision B, so the group
column ends at 206.424 um and 187.224 um. The table gives the origins.

+-------------+-------------------+-------------------+------------------------------+
| Instance    | Origin, A (um)    | Origin, B (um)    | Neighbours                   |
+=============+===================+===================+==============================+
| u_window    | (3.024, 0)        | (3.024, 0)        | west strip, south die edge   |
+-------------+-------------------+-------------------+------------------------------+
| u_group0    | (60, 157.824)     | (60, 143.424)     | north channel above          |
+-------------+-------------------+-------------------+------------------------------+
| u_group1    | (60, 105.216)     | (60, 95.616)      |                              |
+-------------+-------------------+-------------------+------------------------------+
| u_group2    | (60, 52.608)      | (60, 47.808)      |                              |
+-------------+-------------------+-------------------+------------------------------+
| u_group3    | (60, 0)           | (60, 0)           | south die edge               |
+-------------+-------------------+-------------------+------------------------------+

The west strip holds the port buffers of the sample inputs. Its 3 um are
rounded up to the track pitch, so the west channel is 8.976 um wide in
both revisions. The top's other cells stand in the east and north strips
and in the channels. The gaps between the groups hold no rows. The regions
of the slice are listed below.

+---------------+-------------------------------+-------------------------------+
| Region (um)   | Revision A                    | Revision B                    |
+===============+===============================+===============================+
| West strip    | x 0 to 3.024                  | x 0 to 3.024                  |
+---------------+-------------------------------+-------------------------------+
| West channel  | x 51.024 to 60, 8.976 wide    | x 51.024 to 60, 8.976 wide    |
+---------------+-------------------------------+-------------------------------+
| East channel  | x 230 to 242, 12 wide         | x 230 to 240, 10 wide         |
+---------------+-------------------------------+-------------------------------+
| East strip    | x 242 to 249                  | x 240 to 249                  |
+---------------+-------------------------------+-------------------------------+
| North channel | y 206.424 to 218.4, 11.976    | y 187.224 to 197.2, 9.976     |
|               | tall                          | tall                          |
+---------------+-------------------------------+-------------------------------+
| North strip   | y 218.4 to 226.4              | y 197.2 to 208.2              |
+---------------+-------------------------------+-------------------------------+

The window former is taller than the group column, by 3.576 um in revision
A and 4.776 um in revision B. From its north edge to the north strip,
``check-final-top`` measures 8.4 um in revision A and 5.2 um in revision B.

3 Macros
========

Every SRAM has all its pins on one vertical edge, on M4, which faces the
logic that uses it. Each macro has a keep-out of 2 um on all sides, in
which no row is left. Macros stand on the M4 pitch of 0.048 um in y, so
that their pins lie on tracks.

At the top each partition carries its keep-out as a halo of its own, which
the row cutting and the supply grid both read. The window former keeps
0.5 um on its west side, so that the west strip's rows reach x = 2.484 um
and hold the sample buffers, a tap at each end and an M5 strap pair.

In x, each macro stands where its column of pins lies midway between two
M5 tracks (the pin centre at 0.036 um plus a multiple of 0.048 um). A via on
a pin needs an M4 patch for the minimum area, which reaches the macro's own
supply rails 0.024 um behind the pins, and with no M5 track over a pin the
router leaves every pin on M4 (run 2026-12-22-mlse_window-route).

In the window former each pin column also keeps 0.21 um from the centre of
every M5 supply strap, and a macro that is too close moves by one track at
a time until it is clear. Where a strap crossed the pin column, the grid
put an M4-M5 via on the macro's supply rail right behind the pins, whose M4
enclosure stood 31 nm from the wire end on the pin, against the 40 nm of
the kit's M4 spacing rule (M4.S.2). The rule moved the east bank column
from x = 38.472 um to 38.088 um. The macros stand as follows.

+-------------+--------------------------+----------------------+----------------------+--------+-----------+
| Level       | Macro                    | Origin, A (um)       | Origin, B (um)       | Orient | Pins face |
+=============+==========================+======================+======================+========+===========+
| mlse_group  | survivor bank 0 (128x64) | (75.352, 14.688)     | (75.352, 9.84)       | MY     | east      |
+-------------+--------------------------+----------------------+----------------------+--------+-----------+
| mlse_group  | survivor bank 1 (128x64) | (106.824, 14.688)    | (106.824, 9.84)      | R0     | west      |
+-------------+--------------------------+----------------------+----------------------+--------+-----------+
| mlse_group  | reorder buffer (64x64)   | (138.28, 20.304)     | (138.28, 15.456)     | MY     | east      |
+-------------+--------------------------+----------------------+----------------------+--------+-----------+
| mlse_window | lane l bank 0 (128x64)   | (1.096, y\ :sub:`l`) | (1.096, y\ :sub:`l`) | MY     | east      |
+-------------+--------------------------+----------------------+----------------------+--------+-----------+
| mlse_window | lane l bank 1 (128x64)   | (38.088, y\ :sub:`l`)| (38.088, y\ :sub:`l`)| R0     | west      |
+-------------+--------------------------+----------------------+----------------------+--------+-----------+
| mlse_window | LMS table RAM (256x32)   | (19.768, 83.904)     | (19.768, 74.976)     | MY     | east      |
+-------------+--------------------------+----------------------+----------------------+--------+-----------+

In a group the macros stand flush with the north core edge, and the logic
between them keeps fixed shares of the free width: the trellises 52%, the
traceback between the survivor banks 16%, the band in front of the reorder
buffer 16%, and the decision channel logic at the east edge the rest
(23.2 um). The band under the macros runs the full width from the sample
pins to the decision pins.

In the window former the lane banks stand in two columns, bank 0 at the
west and bank 1 at the east, with 28.6 um of lane logic between them. Lanes
0 and 1 stand 1 um above the south core edge and lanes 2 and 3 1 um below
the north one, 4 um apart within each pair. The 256x32 stands in the
middle of the band between lanes 1 and 2, with the LMS estimator on both
sides of it. Revision B takes its 18 um from that band, and the table
gives the lanes' places.

+----------+-------------------------------------+-------------------------+
| Revision | Bottom edges y\ :sub:`l` of lanes   | Middle band (um)        |
|          | 0 to 3 (um)                         |                         |
+==========+=====================================+=========================+
| A        | 1.296, 38.928, 137.28, 174.912      | 72.528 to 137.28        |
+----------+-------------------------------------+-------------------------+
| B        | 1.296, 38.928, 119.424, 157.056     | 72.528 to 119.424       |
+----------+-------------------------------------+-------------------------+

The macros are found by master name and taken in instance name order, so
that lane and bank follow the RTL's generate indices.

4 Pins
======

Partition pins stand 0.192 um apart (four M4 tracks) unless stated. The
group's sample and table pins start 1.98 um above its south edge, and the
window former repeats them at the same height for each group, so that the
sample and table wires cross the west channel straight. Where a place
differs between the revisions, the table gives A, then B.

+-------------+-------+------------------------------------------+----------------------------+
| Level       | Edge  | Pins, in order                           | Place (um)                 |
+=============+=======+==========================================+============================+
| mlse_group  | west  | smp_start, smp_data[0:63], tbl_valid,    | y 1.98 to 17.532           |
|             |       | tbl_lane, tbl_table, tbl_entry, tbl_value|                            |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_group  | east  | dec_valid, dec_data[0:47]                | y 1.98 to 11.196           |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_group  | north | clk, rst_n, cfg_group, scan_en,          | x 155.004 to 167.1,        |
|             |       | test_mode, scan_in, scan_out             | 0.576 apart                |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_window | west  | in_valid, in_data[0:191]                 | y 3.996 to 160.668,        |
|             |       |                                          | 0.816 apart                |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_window | east  | smp_start[g], smp_data[64g+:64]          | level with u_group\ *g*,   |
|             |       |                                          | y 1.98 to 172.092 (A),     |
|             |       |                                          | 1.98 to 157.692 (B)        |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_window | east  | tbl_*                                    | level with u_group1,       |
|             |       |                                          | y 119.676 to 122.748 (A),  |
|             |       |                                          | 110.076 to 113.148 (B)     |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_window | east  | clk, rst_n, scan_en, test_mode, scan_in, | y 24.012 to 31.308,        |
|             |       | scan_out                                 | 0.384 apart                |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_window | north | cfg_*, sts_*                             | x 11.484 to 36.684,        |
|             |       |                                          | 0.144 apart                |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_slice  | west  | in_valid, in_data[0:191]                 | y 3.996 to 160.668, 0.816  |
|             |       |                                          | apart, level with the      |
|             |       |                                          | window former's own pins   |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_slice  | east  | out_valid, out_data[0:47]                | y 73.98 to 97.02,          |
|             |       |                                          | 0.48 apart                 |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_slice  | north | axi_clk, axi_rst_n, s_axi_*              | x 61.02 to 196.62,         |
|             |       |                                          | 1.2 apart, at y 226.4 (A)  |
|             |       |                                          | or 208.2 (B)               |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_slice  | south | clk, rst_n, scan_en, test_mode,          | x 51.516 to 58.812 (west   |
|             |       | scan_in/scan_out 32 to 39 in pairs       | channel), 0.384 apart      |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_slice  | south | scan_in/scan_out 0 to 31, then 40 to 43, | x 230.988 to 248.028 (east |
|             |       | in pairs                                 | channel and strip), 0.24   |
|             |       |                                          | apart                      |
+-------------+-------+------------------------------------------+----------------------------+

The group's clock, reset, strap and scan pins are on its north edge, since
the south edge of u_group3 is the die's edge, where no top-level wire can
reach it. They sit at the east end, 3 um from the east channel, which holds
the top's cells that drive them. The window former's clock, reset and scan
pins face the west channel between the sample channels of u_group3 and
u_group2. Every west and east pin of the slice lies below 170 um, within
the span of the partitions in both revisions.

Revision B keeps every west, east and south pin of the slice at the place,
layer and size of revision A, and every north pin at its x, and so in its
order, along the lower north edge. The check ``check-revision`` compares
the final layouts of both revisions pin by pin and holds revision B to its
utilization and channel limits, and ``check-revision-case`` shows it
failing on a bad case.

The sample pins of the slice and of the window former are one row, set
once in the outline file, so that each of the slice's sample inputs lies
on the M4 track of the window former's pin of the same name, across the
west strip. Every port of the top that switches gets a BUFx4 of its own
before the timing-driven placement, the sample inputs in the west strip.
The repairs size these buffers like any other cell, and in revision A of
the layouts of commit ff10238 all 193 sample buffers end as BUFx2.

5 Power grid
============

+-------+----------------+---------------+---------------+---------------------------+
| Layer | Shape          | Width (um)    | Pitch (um)    | Levels                    |
+=======+================+===============+===============+===========================+
| M1    | row rails      | 0.018         | 0.54          | all                       |
+-------+----------------+---------------+---------------+---------------------------+
| M2    | row rails      | 0.018         | 0.54          | all                       |
+-------+----------------+---------------+---------------+---------------------------+
| M5    | vertical straps| 0.12, pair    | 2.16          | all, cut over partitions  |
|       |                | 0.072 apart   |               |                           |
+-------+----------------+---------------+---------------+---------------------------+
| M6    | horizontal     | 0.288, pair   | 4.32          | all, cut over partitions; |
|       | straps         | 0.096 apart   |               | supply pins of partitions |
+-------+----------------+---------------+---------------+---------------------------+
| M7    | vertical straps| 0.544, pair   | 3.6           | mlse_slice; supply pins   |
|       |                | 0.256 apart   |               |                           |
+-------+----------------+---------------+---------------+---------------------------+

The SRAMs' M4 supply rails join the M5 straps above them. At the top the
M7 straps join each partition's M6 straps. The M6 to M7 via arrays have a
cut pitch of 0.08 um (0.048 um between cuts), since the kit's default
arrays break the V6 spacing rule of 0.045 um. No layer above M7 is used.
The drop solver takes a partition's current at the middle of its M6 pins,
and with M7 straps every 10.8 um the strap over that column carried most
of a group's current (2.05% and 2.50% of drop against the top's 2%). At
5.4 um revision A's top met its share (1.89% on VSS), but revision B's
bottom group, fed from above only, read 2.06%. At 3.6 um both tops meet
it (run record 2026-12-22-closure-revA).

Tap cells (TAPCELL_ASAP7_75t_R) stand every 25 um in each row and at both
ends of every row piece. After the detailed route every gap in the rows is
filled with FILLER and FILLERxp5 cells of the three threshold voltages.

Every level holds four regions of spare cells for metal-only changes,
placed after the global placement. Each region is a short row of twelve
gates (two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, a
NAND3x1, an AOI21x1 and an OAI21x1) and one SDFHx1 flop, beside a TIELOx1
cell that holds all their inputs low. The flop's clock is on the level's
clock root, so the tree reaches it and a change needs no new clock wire.
The repairs may neither size nor remove the gates and tie cells. A group
has two regions in the trellis band, one in the traceback band and one in
the decision channel band, the window former one beside each lane's banks,
and the top two in the north strip and two in the east strip.

6 Scan
======

Plain flops are replaced by SDFH scan flops of the same drive after the
floorplan. SDFH has only an inverted output, so each chain inverts at every
stage. After a first placement, the flops of each clock are ordered along
a serpentine over 4 um strips across the level's shorter side and cut into
chains of equal length. A synchronizer's first stage never ends a chain.
The enable scan_en is buffered by the electrical repair of the
timing-driven placement, like any net of high fanout, within the cells'
slew and capacitance limits.

+-------------+---------+--------+--------------------------+-----------------+
| Level       | Clock   | Chains | Ports                    | Flops per chain |
+=============+=========+========+==========================+=================+
| mlse_group  | clk     | 8      | scan_in/scan_out[0:7]    | 400 to 401      |
+-------------+---------+--------+--------------------------+-----------------+
| mlse_window | clk     | 8      | scan_in/scan_out[0:7]    | 427 to 428      |
+-------------+---------+--------+--------------------------+-----------------+
| mlse_slice  | clk     | 3      | scan_in/scan_out[40:42]  | 446             |
+-------------+---------+--------+--------------------------+-----------------+
| mlse_slice  | axi_clk | 1      | scan_in/scan_out[43]     | 86              |
+-------------+---------+--------+--------------------------+-----------------+

The slice connects the partitions' chains to scan_in[8g+:8] for u_group\ *g*
and scan_in[32+:8] for the window former, and scan_out alike. The four
spare flops of each level join no chain.

7 Clock trees
=============

Every tree is built of BUFx12_ASAP7_75t_R cells, with clock wires estimated
on M5, whose resistance is under half that of the kit's default clock wire.
The skew is bounded to 40 ps, well inside the 5% of the period around the
mean arrival from which the port budgets count, and the slew at register
clock pins to 60 ps, the sign-off's limit at TT. In the layouts of release
2.0 the builder reports at most 61.5 ps, on the top's clk tree in revision
A. The slew on extracted wires at SS, which is slower than TT, is not given
for these layouts. The tree's nets get no non-default rule.

The SRAMs' clock pins come off before the tree is built, so that the
builder does not clock them on a macro tree of their own, far ahead of the
flops. Since release 1.2 each SRAM clock pin is driven by a clock gate of
its own (specification, section 9.2), whose clock pin comes off instead.
After the tree each gate is fed from the net that feeds the leaf buffer
nearest to its macro and is sized to ICGx5, so the macro is clocked at the
depth of the flops and loads no leaf of theirs (runs
2026-12-22-mlse_window-cts and 2026-12-23-power). The gates stay where the
placer put them, about 2 um from the macro's pin edge.

At the top the builder takes each partition's clock pin as one sink. A
partition whose registers it clocks more than half a buffer before the
top's own, by the pin's arrival and the middle of the view's shortest and
longest clock tree paths at SS, gets BUFx4 delay buffers in front of its
clock pin. In the layouts of release 2.0 no partition takes one in either
revision. The earliest partition, the window former of revision B, has its
registers clocked 13.4 ps before the top's.

The clk tree waits for the latency inside the partitions, which their
timing views give (about 260 ps at SS). In the layouts of release 2.0 the
top's own registers are therefore clocked at a mean of 702.7 ps at SS in
revision A and 641.4 ps in revision B, as the flow reads them on estimated
wires after the tree. axi_clk runs in step with clk (specification, section
7.1), and its tree, which drives top registers alone, would end near
130 ps. After the tree, a chain of BUFx4 cells goes in at the root of
axi_clk, one at a time, until the mean arrival at its registers at SS meets
that of clk (run 2026-12-22-mlse_slice-cts). In the layouts of release 2.0
the chain closed a gap of 574.6 ps with 18 buffers in revision A, to within
9.0 ps, and one of 513.2 ps with 16 buffers in revision B, to within
10.4 ps.

The table gives the builder's figures for every tree in the layouts of
release 2.0 (commit 71430c7). The sinks include the four spare flops of each
level. The tree buffers are those that the builder created, and the SRAM
clock gates hung on the tree after it are counted beside them.

+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| Level       | Rev | Clock   | Sinks | Tree buffers          | Latency at SS (ps)  | Skew (ps) |
+=============+=====+=========+=======+=======================+=====================+===========+
| mlse_group  | A   | clk     | 3,210 | 102, 6 SRAM gates     | 258.6 to 285.1      | 26.5      |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_group  | B   | clk     | 3,210 | 101, 6 SRAM gates     | 277.2 to 295.6      | 18.4      |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_window | A   | clk     | 3,425 | 72, 17 SRAM gates     | 263.2 to 282.0      | 18.7      |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_window | B   | clk     | 3,425 | 67, 17 SRAM gates     | 245.3 to 255.7      | 10.4      |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_slice  | A   | clk     | 1,347 | 90                    | 415.0 to 730.8      |           |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_slice  | B   | clk     | 1,347 | 113                   | 369.5 to 669.4      |           |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_slice  | A   | axi_clk | 86    | 6, 18 in the root     | 129.3 to 132.4,     | 3.1       |
|             |     |         |       | chain                 | before the root     |           |
|             |     |         |       |                       | chain               |           |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_slice  | B   | axi_clk | 86    | 8, 16 in the root     | 129.7 to 131.7,     | 2.0       |
|             |     |         |       | chain                 | before the root     |           |
|             |     |         |       |                       | chain               |           |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+

The top's clk latency runs from the partitions' clock pins, which the tree
reaches first, to the top's own registers.

From release 2.2 the top's clock structure is designed rather than left to
the builder. The clk trunk is placed by the clock stage of the top, since
the builder clustered all four group branches on one leaf and reached the
southern group through the south (run 2026-12-24-clock-tree). A root
buffer stands beside the clk pin. A west tap beside the window former's
clock pin feeds that pin and the north branch. A crossing buffer at mid
height of the west channel drives a wire through the gap between
``u_group1`` and ``u_group2`` to a buffer in the east channel, which feeds
a tap beside each group's clock pin. No cell can stand in the 4 um gaps
between the groups, which the keep-outs fill, so the crossing wire is
unbuffered for about 180 um and the trunk's nets are routed on M6 and M7
at twice the width and spacing.

Each tap feeds its partition and one branch of the top's registers. A
register that captures a group's outputs is on that group's branch, the
east strip's other registers on the branch of the group beside them, and
the north strip's registers on the north branch, which leaves the trunk
at the window former's tap because most of their partition traffic is with
the window former. The unshared clock of a path between a partition and
the registers of its branch is then the partition's own tree and the
branch, about 265 ps a side at SS in place of 330 ps and more.

Every partition's register mean (pin arrival plus the middle of the view's
clock tree paths at the pin's transition) and every branch's mean are
brought to the latest group's mean at SS by delay stages in front of the
pin or the branch root, one stage a round until the rest is under half a
stage. The window former takes no lead (design review, row I3), and the
groups' branches lead by 15 ps, because their capture registers take
``dec_data`` through a wire alone. axi_clk gets stages strung 8 um apart along the
north channel until its registers meet the north branch. The stages are
BUFx2, which gives the most delay for its internal power, in LVT. Each
can be swapped to SLVT or RVT on the same footprint, 3 to 4 ps faster or
6 to 7 ps slower at SS, and the clock stage trims every mean by such swaps
to within 3 ps of its target where the stages allow. The leaves behind the
clock gates are set back to the tree's BUFx12 in RVT, since the builder
picked BUFx12f in SLVT for them, which cost 0.07 mW. The top's chains are
then stitched again by branch and by leaf, the latest leaf first, so that
a link's capture clock is never later than its launch clock but at the
junctions between branches.

The route stage measures the means again on the extracted wires and trims
them once more by the same swaps, before the repair on those wires. No
cell moves and no wire changes. The trim is needed because the placement
estimate of the long leaf wires of the north strip and of the axi_clk
string differed from extraction by up to 35 ps in the trial layouts (run
2026-12-24-clock-tree). After the trim every branch and the window former
lie within 5 ps of their targets at SS in both outlines, axi_clk within 3
ps of the north branch, and the four groups, which take no stages, within
14 ps of each other. The levels' mean insertion delays come to 472 to 489
ps at SS in flat timing (make clock-skew), against about 600 to 690 ps in
release 2.1.

8 Timing repair
===============

Behind the tree the constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the mean clock arrival at the
registers. Since that mean is taken when the constraints are read, each
stage reads them again once its wires are estimated or extracted, and
times with those wires once more, as the sign-off does.

The functional constraints hold scan_en at 0, which leaves the shift paths
untimed. Every repair and report runs with scan_en and test_mode free, so
that the scan inputs get hold repair at SS and FF together with the
functional paths. Their setup at the functional period is trivially met.

Setup and hold are repaired at SS and FF together, with 5% OCV, after the
tree on estimated wires, after the global route on its wires, and after the
detailed route on extracted wires. No repair swaps pins or rebuilds logic.
The partitions are repaired for a hold margin of 10 ps, since flat timing
reads their paths a few picoseconds worse than the block alone, and the top
for 5 ps.

The window former's sample inputs get 30 ps more. The top's deeper clock
tree, with OCV on the whole of it and no credit for the shared root at a
reference pin, reads their hold some 25 ps worse at FF than the window
former alone (run 2026-12-22-mlse_slice-route). In the window's repairs
their -min input delay is lowered by 30 ps, and the reports read the plain
constraints. With that margin the west strip needs no hold cell. In
revision A of the layouts of commit ff10238 it holds the 193 port buffers
alone, and the top meets its hold margin at both corners (section 12).

9 Routing and finishing
=======================

The global route must end without overflow, or the flow stops with the
congestion report and the database of the failed route. After the repair
on its wires, the detailed route starts only if setup is within 25 ps (2%
of the 1.25 ns period, 2.3% of 1.111 ns) and hold within 5 ps at both corners. The detailed route
follows the global route's guides, which the database keeps.

After the detailed route the flow repairs setup and hold on extracted
wires and routes what changed again (run 2026-12-22-mlse_group-route), then
checks the design rules and antennas. The kit has no antenna rules, so the
antenna check reads none. Fillers follow. The database, DEF and netlist of
the final stage are written ahead of extraction, which drops the router's
patches, and the netlist leaves out the fillers.

The GDS is merged by KLayout from the final DEF and the kit's cell layouts,
with a copy of the kit's technology file beside the DEF, since its LEF
paths count from the DEF's folder. The SRAMs are fakes without a layout,
so cells whose name starts with fake may stay empty. The top's GDS takes
the partitions' final GDS for their cells.

10 Views of the partitions
==========================

The top reads each partition as an abstract LEF and three timing views,
all from the partition's final database. The abstract blocks every layer
in use over the die, and leaves the pins and the supply straps open. Each
corner's view is written in a session that loads that corner alone, on
extracted wires and with the built tree, so that no corner's delays reach
another corner's view. Its constraints are the functional SDC without the
set_driving_cell lines, which the model would otherwise count into every
arc from an input, and without the OCV derate, which the top applies to
the model's arcs. The scan enable is left free, so that the views keep the
scan paths for the top's shift mode.

11 Stages
=========

Each stage of a level reads the database of the stage before and writes
its own database, DEF and netlist, a timing report and its figures. Make
restarts from the first stage whose scripts, settings or constraints
changed. Every run uses a fixed thread count, 4 unless make is given
another, and the layouts of release 2.0 were run with 5
(``PNR_THREADS=5``), with synthesis on 4. Each target
lays out revision A, or revision B with ``REVISION=B`` (for instance
``make REVISION=B final-top``, which builds the partitions of revision B
first).

+-------------+----------------------------------------+------------------------------+
| Stage       | Work                                   | Make target (level or short) |
+=============+========================================+==============================+
| floorplan   | outline, macros, pins, grid, taps,     | floorplan-group, -window,    |
|             | scan flops                             | -top                         |
+-------------+----------------------------------------+------------------------------+
| placed      | stitching, port buffers (top), timed   | place-*                      |
|             | placement, spare cells, electrical     |                              |
|             | repair                                 |                              |
+-------------+----------------------------------------+------------------------------+
| cts         | clock tree, SRAM clock buffers,        | cts-*                        |
|             | axi_clk chain (top), repair            |                              |
+-------------+----------------------------------------+------------------------------+
| groute      | global route, repair                   | groute-*                     |
+-------------+----------------------------------------+------------------------------+
| routed      | detailed route, repair, checks         | route-*                      |
+-------------+----------------------------------------+------------------------------+
| final       | fillers, checks, final DEF and netlist | final-*                      |
+-------------+----------------------------------------+------------------------------+
| final.gds   | GDS merge                              | gds-*                        |
+-------------+----------------------------------------+------------------------------+
| views       | abstract LEF, slow, typical and fast   | views-group, views-window    |
|             | Liberty of a partition                 |                              |
+-------------+----------------------------------------+------------------------------+

``picture-*`` draws the placed and the final level, and of the final level
also its cells and macros alone. ``congestion-*`` runs the global route
again on the saved stage, writes its guides to a file and draws a map of
the track usage from them (section 12.3). ``check-floorplan-*`` and
``check-final-*`` hold the placed and the final DEF to the floorplan, the
revision's utilization and channel limits and the scan chains.
``check-revision`` holds the final layouts of revision B to the pins of
revision A and to its own limits, and ``check-floorplan-case`` and
``check-revision-case`` run both checks on bad cases, which they must
refuse.

+------------------------------+-------------------------+-------------------------+
| Limit                        | Revision A              | Revision B              |
+==============================+=========================+=========================+
| Partition utilization        | 50%                     | 56%                     |
+------------------------------+-------------------------+-------------------------+
| West, east and north channel | 12 um                   | 10 um                   |
+------------------------------+-------------------------+-------------------------+
| West strip                   | 3 um                    | 3 um                    |
+------------------------------+-------------------------+-------------------------+

12 Results
==========

The figures below are from the layouts of release 2.0 (commit 71430c7),
built by ``make signoff`` from a clean checkout with clk at 1111 ps
(900 MHz), on the netlists of MD5 358714a7 for the group, de0b740b for the
window former and f06d5892 for the top, which both revisions share.
Utilization counts standard cells, taps and macros over the core. Cells
leave out taps and fillers. Timing is that of the flow, on estimated wires
after the tree and the global route and on extracted wires after the
detailed route, with the functional constraints and the scan enable free.

12.1 Revision A
---------------

All three levels of revision A went through routing and GDS with the
figures below. The detailed route of the group met its hold margin and took
no hold buffers.

+--------------------------------+--------------+--------------+--------------+
| Figure                         | mlse_group   | mlse_window  | mlse_slice   |
+================================+==============+==============+==============+
| Utilization, placed            | 48.2%        | 46.8%        | 78.6%        |
+--------------------------------+--------------+--------------+--------------+
| Utilization, final             | 49.3%        | 49.3%        | 79.1%        |
+--------------------------------+--------------+--------------+--------------+
| Cells, final                   | 22,771       | 15,268       | 9,084        |
+--------------------------------+--------------+--------------+--------------+
| Cell area, final (um2)         | 3,183.5      | 2,273.1      | 1,213.6      |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at SS, tree (ps)     | +31.7        | +131.4       | +20.8        |
+--------------------------------+--------------+--------------+--------------+
| Hold WNS at SS / FF, tree (ps) | +30.2 / +10.1| +31.5 / +9.5 | +24.4 / +8.9 |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at SS, global route  | +12.7        | +137.5       | +24.1        |
| (ps)                           |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Hold WNS at SS / FF, global    | +29.3 / +12.1| +27.0 / +11.3| +36.1 / +8.2 |
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at SS, detailed      | +20.8        | +138.0       | +13.8        |
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at FF, detailed      | +289.6       | +277.5       | +300.7       |
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Hold WNS at SS / FF, detailed  | +28.2 / +10.3| +16.2 / +9.4 | +38.9 / +9.6 |
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Setup TNS at SS (ns)           | 0            | 0            | 0            |
+--------------------------------+--------------+--------------+--------------+
| Global route overflow          | 0            | 0            | 0            |
+--------------------------------+--------------+--------------+--------------+
| Router violations, final       | 0            | 0            | 0            |
+--------------------------------+--------------+--------------+--------------+
| Antenna violations             | 0            | 0            | 0            |
+--------------------------------+--------------+--------------+--------------+
| Hold buffers (tree, global     | 610, 204, 0  | 2,325, 335,  | 855, 1,538,  |
| route, detailed route)         |              | 369          | 156          |
+--------------------------------+--------------+--------------+--------------+

In the layouts of release 1.0 the hold buffers left in the final DEF were
traced to the ends of their paths. Of the window former's 3,246, 2,026 sit
on its input ports and 648 in front of its SRAM inputs, which ask for about
50 ps of hold at every corner. In a top of commit ff10238, with its M7
straps every 10.8 um, about half of the 1,857 hold buffers sat on paths
from the partitions' outputs, most of them to the top's clk registers, and
about a quarter on paths that start or end on axi_clk, which shares no
clock path with clk and so carries the full OCV of both trees beside 28 ps
of hold uncertainty.

The sign-off's figures of the layouts of release 1.0 are in the run record
2026-12-23-release (section 2).

12.2 Revision B
---------------

Revision B went through routing and GDS on all three levels. Both
partitions end under its utilization limit of 56%, and as in revision A the
detailed route of the group met its hold margin and took no hold buffers.
In release 1.0 ``check-revision`` passed on the final layouts, with all 334
west, east and south pins of the slice kept and its 114 north pins in
order.

+--------------------------------+--------------+--------------+--------------+
| Figure                         | mlse_group   | mlse_window  | mlse_slice   |
+================================+==============+==============+==============+
| Utilization, placed            | 53.6%        | 51.1%        | 77.5%        |
+--------------------------------+--------------+--------------+--------------+
| Utilization, final             | 54.8%        | 54.1%        | 77.9%        |
+--------------------------------+--------------+--------------+--------------+
| Cells, final                   | 22,787       | 15,711       | 8,918        |
+--------------------------------+--------------+--------------+--------------+
| Cell area, final (um2)         | 3,188.6      | 2,295.1      | 1,204.9      |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at SS, tree (ps)     | +38.1        | +141.1       | +39.5        |
+--------------------------------+--------------+--------------+--------------+
| Hold WNS at SS / FF, tree (ps) | +32.0 / +10.2| +28.7 / +10.2| +20.7 / +7.4 |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at SS, global route  | +29.7        | +154.1       | +36.5        |
| (ps)                           |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Hold WNS at SS / FF, global    | +35.7 / +12.5| +35.5 / +11.3| +29.6 / +8.5 |
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at SS, detailed      | +31.3        | +153.0       | +44.5        |
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at FF, detailed      | +273.3       | +294.0       | +298.6       |
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Hold WNS at SS / FF, detailed  | +27.2 / +12.3| +41.7 / +15.0| +27.1 / +12.6|
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Setup TNS at SS (ns)           | 0            | 0            | 0            |
+--------------------------------+--------------+--------------+--------------+
| Global route overflow          | 0            | 0            | 0            |
+--------------------------------+--------------+--------------+--------------+
| Router violations, final       | 0            | 0            | 0            |
+--------------------------------+--------------+--------------+--------------+
| Antenna violations             | 0            | 0            | 0            |
+--------------------------------+--------------+--------------+--------------+
| Hold buffers (tree, global     | 622, 199, 0  | 2,395, 364,  | 749, 1,460,  |
| route, detailed route)         |              | 362          | 231          |
+--------------------------------+--------------+--------------+--------------+

The sign-off's figures of revision B in release 1.0 are in the run record
2026-12-23-release (section 2).

12.3 Pictures
-------------

The pictures stand in doc/layout/, one set for each revision (REV is A or
B). They are drawn from the layouts of release 2.0 (commit 71430c7).

+-------------------------------+----------------------------------------------+
| Picture                       | Shows                                        |
+===============================+==============================================+
| mlse_group-REV-routed.png,    | The final level with its cells, macros and   |
| mlse_window-REV-routed.png,   | signal and clock wires, without the supply   |
| mlse_slice-REV-routed.png     | nets and fillers. At the top the partitions  |
|                               | are drawn as their abstracts.                |
+-------------------------------+----------------------------------------------+
| mlse_group-REV-cells.png,     | The same level with cells and macros alone,  |
| mlse_window-REV-cells.png     | without wires.                               |
+-------------------------------+----------------------------------------------+
| mlse_slice-REV-cells.png      | The top's own cells in green and its clock   |
|                               | tree in yellow, each at least a pixel, over  |
|                               | the partitions drawn light. Spare cells are  |
|                               | cyan markers drawn enlarged, and spares that |
|                               | a metal-only change uses are red (none in    |
|                               | release 2.0).                                |
+-------------------------------+----------------------------------------------+
| mlse_group-REV-congestion.png | For each gcell of 0.57 um, the share of the  |
|                               | M2 to M6 tracks that the global route's      |
|                               | guides take, from dark blue at 0 through     |
|                               | green at 50% to red at 100% and above.       |
+-------------------------------+----------------------------------------------+

Release 2.1's change of each top is drawn in mlse_slice-REV-eco.png
(``make eco-picture``), from the changed layout of the release build.
Each new cell is an enlarged marker over the top's outline: red for the
Gray mapping gates, lane drivers and repeaters, yellow for the GRAY
registers and the copied cones. The mapping gates sit beside the
``out_data`` registers in the east strip, the registers and cones in the
north strip beside the lanes' ``LANE_CFG`` registers, and one repeater a
lane where the two strips meet.

The congestion map leaves out the supply grid and the macros'
obstructions, so it reads low over the macros. Its script gives a median
of 35%, a 99th percentile of 93% and a highest gcell of 138% in revision A,
and 38%, 93% and 133% in revision B (release 2.0). The global route itself ended without
overflow in both revisions.
