==============================================================================
 floorplan.rst  Layout of the three levels, from floorplan to GDS
==============================================================================

1 Outline
=========

The slice is laid out in the two outlines of the specification (section
11). Revision A is the full outline. Revision B gives the north 8% of its
height to the equalizer slice, with shorter groups and window former and
channels of at most 10 um. The outline file of the flow holds the
partition sizes, the channels and strips of the slice, the limits of both
revisions and the track grid. The die of the slice, the partition origins,
the cores and the macro places of every level are derived from them. Make
lays revision A out in build/ and, with ``REVISION=B``, revision B in
build/revB/, both from the same synthesized netlists.

Each partition keeps one row and two sites free at its edges, so that no
cell reaches past its boundary. The top's rows fill its die, since the
groups and the window former stand on its south edge and a macro must lie
inside the core.

+-------------+-----+-------------+---------------------------------+--------------+-------------+
| Level       | Rev | Die (um)    | Core (um)                       | Rows x sites | Core (um2)  |
+=============+=====+=============+=================================+==============+=============+
| mlse_group  | A   | 170 x 52    | (0.108, 0.27) (169.884, 51.57)  | 190 x 3144   | 8,709.5     |
+-------------+-----+-------------+---------------------------------+--------------+-------------+
| mlse_group  | B   | 170 x 45    | (0.108, 0.27) (169.884, 44.55)  | 164 x 3144   | 7,517.7     |
+-------------+-----+-------------+---------------------------------+--------------+-------------+
| mlse_window | A   | 48 x 220    | (0.108, 0.27) (47.844, 219.51)  | 812 x 884    | 10,465.6    |
+-------------+-----+-------------+---------------------------------+--------------+-------------+
| mlse_window | B   | 48 x 192    | (0.108, 0.27) (47.844, 191.7)   | 709 x 884    | 9,138.1     |
+-------------+-----+-------------+---------------------------------+--------------+-------------+
| mlse_slice  | A   | 249 x 240   | (0, 0) (248.994, 239.76)        | 888 x 4611   | 59,698.8    |
+-------------+-----+-------------+---------------------------------+--------------+-------------+
| mlse_slice  | B   | 249 x 220.8 | (0, 0) (248.994, 220.59)        | 817 x 4611   | 54,925.6    |
+-------------+-----+-------------+---------------------------------+--------------+-------------+

Partitions route on M2 to M6 (clock on M4 to M6) and reach their cells'
pins on M1, and the top routes on M2 to M7 (clock on M4 to M7). Pins of the
north and south edges are on M5, those of the west and east edges on M4,
centred on the kit's tracks.

2 Partitions in the slice
=========================

The partitions are hard macros in R0. Their origins lie on the 0.048 um
pitch of M4 and M5, so that a partition's pins stay on the top's tracks.
The groups stand 4 um apart, rounded up to that pitch: 56.016 um from
origin to origin in revision A and 49.008 um in revision B, so the group
column ends at 220.048 um and 192.024 um.

+-------------+-------------------+-------------------+------------------------------+
| Instance    | Origin, A (um)    | Origin, B (um)    | Neighbours                   |
+=============+===================+===================+==============================+
| u_window    | (3.024, 0)        | (3.024, 0)        | west strip, south die edge   |
+-------------+-------------------+-------------------+------------------------------+
| u_group0    | (60, 168.048)     | (60, 147.024)     | north channel above          |
+-------------+-------------------+-------------------+------------------------------+
| u_group1    | (60, 112.032)     | (60, 98.016)      |                              |
+-------------+-------------------+-------------------+------------------------------+
| u_group2    | (60, 56.016)      | (60, 49.008)      |                              |
+-------------+-------------------+-------------------+------------------------------+
| u_group3    | (60, 0)           | (60, 0)           | south die edge               |
+-------------+-------------------+-------------------+------------------------------+

The west strip holds the port buffers of the sample inputs. Its 3 um are
rounded up to the track pitch, so the west channel is 8.976 um wide in
both revisions. The top's other cells stand in the east and north strips
and in the channels. The gaps between the groups hold no rows.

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
| North channel | y 220.048 to 232, 11.952 tall | y 192.024 to 202, 9.976 tall  |
+---------------+-------------------------------+-------------------------------+
| North strip   | y 232 to 240                  | y 202 to 220.8                |
+---------------+-------------------------------+-------------------------------+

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

+-------------+--------------------------+----------------------+----------------------+--------+-----------+
| Level       | Macro                    | Origin, A (um)       | Origin, B (um)       | Orient | Pins face |
+=============+==========================+======================+======================+========+===========+
| mlse_group  | survivor bank 0 (128x64) | (75.352, 17.952)     | (75.352, 10.944)     | MY     | east      |
+-------------+--------------------------+----------------------+----------------------+--------+-----------+
| mlse_group  | survivor bank 1 (128x64) | (106.824, 17.952)    | (106.824, 10.944)    | R0     | west      |
+-------------+--------------------------+----------------------+----------------------+--------+-----------+
| mlse_group  | reorder buffer (64x64)   | (138.28, 23.568)     | (138.28, 16.512)     | MY     | east      |
+-------------+--------------------------+----------------------+----------------------+--------+-----------+
| mlse_window | lane l bank 0 (128x64)   | (1.096, y\ :sub:`l`) | (1.096, y\ :sub:`l`) | MY     | east      |
+-------------+--------------------------+----------------------+----------------------+--------+-----------+
| mlse_window | lane l bank 1 (128x64)   | (38.472, y\ :sub:`l`)| (38.472, y\ :sub:`l`)| R0     | west      |
+-------------+--------------------------+----------------------+----------------------+--------+-----------+
| mlse_window | LMS table RAM (256x32)   | (19.768, 88.896)     | (19.768, 74.976)     | MY     | east      |
+-------------+--------------------------+----------------------+----------------------+--------+-----------+

In a group the macros stand flush with the north core edge, and the logic
between them keeps fixed shares of the free width: the trellises 52%, the
traceback between the survivor banks 16%, the band in front of the reorder
buffer 16%, and the decision channel logic at the east edge the rest
(23.2 um). The band under the macros runs the full width from the sample
pins to the decision pins.

In the window former the lane banks stand in two columns, bank 0 at the
west and bank 1 at the east, with 29.0 um of lane logic between them. Lanes
0 and 1 stand 1 um above the south core edge and lanes 2 and 3 1 um below
the north one, 4 um apart within each pair. The 256x32 stands in the
middle of the band between lanes 1 and 2, with the LMS estimator on both
sides of it. Revision B takes its 28 um from that band.

+----------+-------------------------------------+-------------------------+
| Revision | Bottom edges y\ :sub:`l` of lanes   | Middle band (um)        |
|          | 0 to 3 (um)                         |                         |
+==========+=====================================+=========================+
| A        | 1.296, 38.928, 147.264, 184.896     | 72.528 to 147.264       |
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
|             |       |                                          | y 1.98 to 182.316 (A),     |
|             |       |                                          | 1.98 to 161.292 (B)        |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_window | east  | tbl_*                                    | level with u_group1,       |
|             |       |                                          | y 126.492 to 129.564 (A),  |
|             |       |                                          | 112.476 to 115.548 (B)     |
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
|             |       |                                          | 1.2 apart, at y 240 (A) or |
|             |       |                                          | 220.8 (B)                  |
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
The repairs size these buffers like any other cell, and the sample
buffers end as BUFx2 (run 2026-12-22-mlse_slice-strip).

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
| M7    | vertical straps| 0.544, pair   | 10.8          | mlse_slice; supply pins   |
|       |                | 0.256 apart   |               |                           |
+-------+----------------+---------------+---------------+---------------------------+

The SRAMs' M4 supply rails join the M5 straps above them. At the top the
M7 straps join each partition's M6 straps. The M6 to M7 via arrays have a
cut pitch of 0.08 um (0.048 um between cuts), since the kit's default
arrays break the V6 spacing rule of 0.045 um. No layer above M7 is used.

Tap cells (TAPCELL_ASAP7_75t_R) stand every 25 um in each row and at both
ends of every row piece. After the detailed route every gap in the rows is
filled with FILLER and FILLERxp5 cells of the three threshold voltages.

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
and scan_in[32+:8] for the window former, and scan_out alike.

7 Clock trees
=============

Every tree is built of BUFx12_ASAP7_75t_R cells, with clock wires estimated
on M5, whose resistance is under half that of the kit's default clock wire.
The skew is bounded to 40 ps, well inside the 5% of the period around the
mean arrival from which the port budgets count, and the slew at register
clock pins to 60 ps, the sign-off's limit at TT. The builder reports at
most 61 ps, and the extracted wires read 56 to 62 ps at SS, which is
slower than TT. The tree's nets get no non-default rule.

The SRAMs' clock pins come off before the tree is built, so that the
builder does not clock them on a macro tree of their own, far ahead of the
flops. Each SRAM then gets a BUFx12 of its own beside its clock pins, fed
from the net that feeds the leaf buffer nearest to it. It is clocked at the
depth of the flops and loads no leaf of theirs (run
2026-12-22-mlse_window-cts).

At the top the clk tree waits for the latency inside the partitions, which
their timing views give (about 260 ps at SS), so the top's own registers
are clocked near 600 ps. axi_clk runs in step with clk (specification,
section 7.1), and its tree, which drives top registers alone, would end
near 130 ps. After the tree, a chain of BUFx4 cells goes in at the root of
axi_clk, one at a time, until the mean arrival at its registers at SS meets
that of clk (run 2026-12-22-mlse_slice-cts).

+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| Level       | Rev | Clock   | Sinks | Tree buffers          | Latency at SS (ps)  | Skew (ps) |
+=============+=====+=========+=======+=======================+=====================+===========+
| mlse_group  | A   | clk     | 3,206 | 95, 3 for the SRAMs   | 256 to 286          | 29        |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_group  | B   | clk     | 3,206 | 97, 3 for the SRAMs   | 268 to 299          | 31        |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_window | A   | clk     | 3,421 | 72, 9 for the SRAMs   | 254 to 273          | 19        |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_window | B   | clk     | 3,421 | 68, 9 for the SRAMs   | 240 to 258          | 17        |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_slice  | A   | clk     | 1,343 | 108                   | 457 to 748          |           |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_slice  | B   | clk     | 1,343 | 126                   | 387 to 717          |           |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_slice  | A   | axi_clk | 86    | 6, 19 in the root     | 133 to 135, before  | 3         |
|             |     |         |       | chain                 | the root chain      |           |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+
| mlse_slice  | B   | axi_clk | 86    | 6, 18 in the root     | 133 to 136, before  | 3         |
|             |     |         |       | chain                 | the root chain      |           |
+-------------+-----+---------+-------+-----------------------+---------------------+-----------+

The latencies and skews are the builder's own figures. The top's clk
figure spans the partitions' clock pins, which the tree drives about
260 ps ahead of the top's registers.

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
constraints. With that margin the top's port buffers in the west strip
(13 to 24 ps at FF) leave at least 55.7 ps of hold on these inputs, and the
strip needs no hold cell (run 2026-12-22-mlse_slice-strip).

9 Routing and finishing
=======================

The global route must end without overflow, or the flow stops with the
congestion report and the database of the failed route. After the repair
on its wires, the detailed route starts only if setup is within 25 ps (2%
of the period) and hold within 5 ps at both corners. The detailed route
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
changed. Every run uses 4 threads. Each target lays out revision A, or
revision B with ``REVISION=B`` (for instance ``make REVISION=B final-top``,
which builds the partitions of revision B first).

+-------------+----------------------------------------+------------------------------+
| Stage       | Work                                   | Make target (level or short) |
+=============+========================================+==============================+
| floorplan   | outline, macros, pins, grid, taps,     | floorplan-group, -window,    |
|             | scan flops                             | -top                         |
+-------------+----------------------------------------+------------------------------+
| placed      | stitching, port buffers (top), timed   | place-*                      |
|             | placement, electrical repair           |                              |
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

``picture-*`` draws the placed and the final level, and
``check-floorplan-*`` and ``check-final-*`` hold the placed and the final
DEF to the floorplan, the revision's utilization and channel limits and the
scan chains. ``check-revision`` holds the final layouts of revision B to
the pins of revision A and to its own limits, and ``check-floorplan-case``
and ``check-revision-case`` run both checks on bad cases, which they must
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

The figures below are from the layout runs of 22 December 2026 that follow
the last change of the flow, on the netlists synthesized that day (MD5
1f4c0f7c for the group, 9a5c37cf for the window former, 7ebb506b for the
top), which both revisions share. Utilization counts standard cells, taps
and macros over the core. Cells leave out taps and fillers. Timing is that
of the flow, on estimated wires after the tree and the global route and on
extracted wires after the detailed route, with the functional constraints
and the scan enable free.

12.1 Revision A
---------------

The partitions came out as in the runs before the west strip (run
2026-12-22-mlse_slice-strip).

+--------------------------------+--------------+--------------+--------------+
| Figure                         | mlse_group   | mlse_window  | mlse_slice   |
+================================+==============+==============+==============+
| Utilization, placed            | 45.0%        | 44.7%        | 78.8%        |
+--------------------------------+--------------+--------------+--------------+
| Utilization, final             | 46.2%        | 47.3%        | 79.2%        |
+--------------------------------+--------------+--------------+--------------+
| Cells, final                   | 22,621       | 15,703       | 8,748        |
+--------------------------------+--------------+--------------+--------------+
| Cell area, final (um2)         | 3,184.0      | 2,288.3      | 1,185.7      |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at SS, tree (ps)     | +65.5        | +151.6       | +105.7       |
+--------------------------------+--------------+--------------+--------------+
| Hold WNS at SS / FF, tree (ps) | +25.1 / +9.9 | +28.1 / +10.0| +26.0 / +7.8 |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at SS, global route  | +62.9        | +155.7       | +95.4        |
| (ps)                           |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Hold WNS at SS / FF, global    | +38.4 / +11.0| +24.5 / +11.9| +30.5 / +12.7|
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at SS, detailed      | +72.5        | +161.9       | +57.1        |
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at FF, detailed      | +345.5       | +354.1       | +407.1       |
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Hold WNS at SS / FF, detailed  | +28.0 / +10.8| +35.9 / +16.3| +21.9 / +9.5 |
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
| Hold buffers (tree, global     | 643, 259, 0  | 2,235, 385,  | 734, 1,157,  |
| route, detailed route)         |              | 366          | 322          |
+--------------------------------+--------------+--------------+--------------+

Most of the window former's hold buffers sit in front of its SRAM inputs,
which ask for about 50 ps of hold at every corner, and on its input ports.
Most of the top's sit on the paths between clk and axi_clk, which share no
clock path and so carry the full OCV of both trees beside 28 ps of hold
uncertainty. The detailed route of the group met its hold margin, and its
repair changed nothing.

The sign-off's slack, electrical, parasitics, placement and routing checks
passed every item on the top, the port buffers and the parasitics of the
sample nets included (run 2026-12-22-mlse_slice-strip). Only the open rows
of those checks, under which nothing fails any more, were reported. The
partitions' figures are from the run of their slack and electrical checks
on the same layouts before the west strip.

+--------------------------------+--------------+--------------+--------------+
| Sign-off figure                | mlse_group   | mlse_window  | mlse_slice   |
+================================+==============+==============+==============+
| Setup slack (ps)               | +82.5        | +174.8       | +83.2        |
+--------------------------------+--------------+--------------+--------------+
| Hold slack (ps)                | +11.2        | +15.6        | +9.2         |
+--------------------------------+--------------+--------------+--------------+
| Loaded nets without parasitics |              |              | 0 of 9,685   |
+--------------------------------+--------------+--------------+--------------+
| Ports without a buffer         |              |              | 0            |
+--------------------------------+--------------+--------------+--------------+

12.2 Revision B
---------------

Revision B went through routing and GDS on all three levels (run
2026-12-22-mlse_slice-revision-b). Both partitions end under its
utilization limit of 56%, and ``check-revision`` passed on the final
layouts, with all 334 west, east and south pins of the slice kept and its
114 north pins in order.

+--------------------------------+--------------+--------------+--------------+
| Figure                         | mlse_group   | mlse_window  | mlse_slice   |
+================================+==============+==============+==============+
| Utilization, placed            | 52.1%        | 51.0%        | 74.5%        |
+--------------------------------+--------------+--------------+--------------+
| Utilization, final             | 53.6%        | 53.6%        | 74.9%        |
+--------------------------------+--------------+--------------+--------------+
| Cells, final                   | 22,871       | 15,255       | 8,889        |
+--------------------------------+--------------+--------------+--------------+
| Cell area, final (um2)         | 3,195.5      | 2,252.3      | 1,199.4      |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at SS, tree (ps)     | +48.8        | +176.7       | +56.5        |
+--------------------------------+--------------+--------------+--------------+
| Hold WNS at SS / FF, tree (ps) | +26.6 / +10.0| +24.1 / +10.1| +25.6 / +7.3 |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at SS, global route  | +46.6        | +171.9       | +95.4        |
| (ps)                           |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Hold WNS at SS / FF, global    | +23.5 / +10.1| +30.7 / +11.5| +37.6 / +12.4|
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at SS, detailed      | +55.0        | +181.4       | +145.4       |
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Setup WNS at FF, detailed      | +346.4       | +352.2       | +400.6       |
| route (ps)                     |              |              |              |
+--------------------------------+--------------+--------------+--------------+
| Hold WNS at SS / FF, detailed  | +29.0 / +13.2| +24.9 / +10.1| +21.6 / +13.8|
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
| Hold buffers (tree, global     | 678, 232,    | 2,265, 382, 0| 919, 1,348,  |
| route, detailed route)         | 187          |              | 102          |
+--------------------------------+--------------+--------------+--------------+

The sign-off reads the layouts of revision A, so none of its checks has run
on revision B yet.
