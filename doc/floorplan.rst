==============================================================================
 floorplan.rst  Floorplan, pins, power grid and scan of the three levels
==============================================================================

1 Outline
=========

The slice is laid out as the revision A outline of the specification
(section 11). Each partition keeps one row and two sites free at its edges,
so that no cell reaches past its boundary. The top's rows fill its die,
since the window former and u_group3 stand on its west and south edges and
a macro must lie inside the core.

+-------------+-------------+-----------------------------+-------------+-------------+
| Level       | Die (um)    | Core (um)                   | Rows x sites| Core (um2)  |
+=============+=============+=============================+=============+=============+
| mlse_group  | 140 x 46    | (0.108, 0.27) (139.86, 45.9)| 169 x 2588  | 6,376.9     |
+-------------+-------------+-----------------------------+-------------+-------------+
| mlse_window | 48 x 196    | (0.108, 0.27) (47.898,      | 724 x 885   | 9,342.0     |
|             |             | 195.75)                     |             |             |
+-------------+-------------+-----------------------------+-------------+-------------+
| mlse_slice  | 219 x 216   | (0, 0) (218.97, 216)        | 800 x 4055  | 47,297.5    |
+-------------+-------------+-----------------------------+-------------+-------------+

Partitions route on M2 to M6 (clock on M4 to M6), and the top on M2 to M7
(clock on M4 to M7). Pins of the north and south edges are on M5, those of
the west and east edges on M4, centred on the kit's tracks.

2 Partitions in the slice
=========================

The partitions are hard macros in R0. Their origins lie on the 0.048 um
pitch of M4 and M5, so that a partition's pins stay on the top's tracks,
and the groups stand 4.016 um apart.

+-------------+-------------------+--------------------------------------+
| Instance    | Origin (um)       | Neighbours                           |
+=============+===================+======================================+
| u_window    | (0, 0)            | west and south die edges             |
+-------------+-------------------+--------------------------------------+
| u_group0    | (60, 150.048)     | north channel above                  |
+-------------+-------------------+--------------------------------------+
| u_group1    | (60, 100.032)     |                                      |
+-------------+-------------------+--------------------------------------+
| u_group2    | (60, 50.016)      |                                      |
+-------------+-------------------+--------------------------------------+
| u_group3    | (60, 0)           | south die edge                       |
+-------------+-------------------+--------------------------------------+

The west channel (x 48 to 60) and the east channel (x 200 to 212) are
12 um wide, and the north channel (y 196.048 to 208) is 11.952 um tall.
The top's own cells stand in the east strip (x 212 to 219), in the north
strip (y 208 to 216) and in the channels. The gaps between the groups hold
no rows.

3 Macros
========

Every SRAM has all its pins on one vertical edge, on M4, which faces the
logic that uses it. Each macro has a keep-out of 2 um on all sides, in
which no row is left. Macros stand on the M4 pitch of 0.048 um in y, so
that their pins lie on tracks, and every row piece beside a macro is at
least 14 um long, so that it takes a tap.

+-------------+-----------------------------+----------------------+--------+-----------+
| Level       | Macro                       | Origin (um)          | Orient | Pins face |
+=============+=============================+======================+========+===========+
| mlse_group  | survivor bank 0 (128x64)    | (60.048, 12.288)     | MY     | east      |
+-------------+-----------------------------+----------------------+--------+-----------+
| mlse_group  | survivor bank 1 (128x64)    | (86.994, 12.288)     | R0     | west      |
+-------------+-----------------------------+----------------------+--------+-----------+
| mlse_group  | reorder buffer (64x64)      | (113.994, 17.856)    | MY     | east      |
+-------------+-----------------------------+----------------------+--------+-----------+
| mlse_window | lane l bank 0 (128x64)      | (1.08, y\ :sub:`l`)  | MY     | east      |
+-------------+-----------------------------+----------------------+--------+-----------+
| mlse_window | lane l bank 1 (128x64)      | (38.556, y\ :sub:`l`)| R0     | west      |
+-------------+-----------------------------+----------------------+--------+-----------+
| mlse_window | LMS table RAM (256x32)      | (19.818, 77.04)      | MY     | east      |
+-------------+-----------------------------+----------------------+--------+-----------+

In a group the survivor banks face each other across an 18.6 um channel
that holds the traceback logic, and the reorder buffer faces the 17.5 um
band of decision channel logic at the east edge. All three stand flush with
the north core edge, so the band under them runs the full width from the
sample pins to the decision pins. The trellises fill the west 58 um.

In the window former the lane banks stand in two columns, bank 0 at the
west and bank 1 at the east, with 29.1 um of lane logic between them. The
bottom edges y\ :sub:`l` of lanes 0 to 3 are 0.288, 37.92, 124.512 and
162.144 um, which leaves 4 um between the two lanes of each half and a
middle band from 71.52 to 124.512 um. The 256x32 stands in the middle of
that band, with the LMS estimator on both sides of it.

The macros are found by master name and taken in instance name order, so
that lane and bank follow the RTL's generate indices.

4 Pins
======

Partition pins stand 0.192 um apart (four M4 tracks) unless stated. The
group's sample and table pins start 1.98 um above its south edge, and the
window former repeats them at the same height for each group, so that the
sample and table wires cross the west channel straight.

+-------------+-------+------------------------------------------+----------------------------+
| Level       | Edge  | Pins, in order                           | Place (um)                 |
+=============+=======+==========================================+============================+
| mlse_group  | west  | smp_start, smp_data[0:63], tbl_valid,    | y 1.98 to 17.532           |
|             |       | tbl_lane, tbl_table, tbl_entry, tbl_value|                            |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_group  | east  | dec_valid, dec_data[0:47]                | y 1.98 to 11.196           |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_group  | north | clk, rst_n, cfg_group, scan_en,          | x 125.004 to 137.1,        |
|             |       | test_mode, scan_in, scan_out             | 0.576 apart                |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_window | west  | in_valid, in_data[0:191]                 | y 3.996 to 160.668,        |
|             |       |                                          | 0.816 apart                |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_window | east  | smp_start[g], smp_data[64g+:64]          | level with u_group\ *g*    |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_window | east  | tbl_*                                    | y 114.492 to 117.564,      |
|             |       |                                          | level with u_group1        |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_window | east  | clk, rst_n, scan_en, test_mode, scan_in, | y 24.012 to 31.308,        |
|             |       | scan_out                                 | 0.384 apart                |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_window | north | cfg_*, sts_*                             | x 11.484 to 36.684,        |
|             |       |                                          | 0.144 apart                |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_slice  | west  | in_valid, in_data                        | the window former's own    |
|             |       |                                          | pins, y 3.996 to 160.668   |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_slice  | east  | out_valid, out_data[0:47]                | y 73.98 to 97.02,          |
|             |       |                                          | 0.48 apart                 |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_slice  | north | axi_clk, axi_rst_n, s_axi_*              | x 61.02 to 196.62,         |
|             |       |                                          | 1.2 apart                  |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_slice  | south | clk, rst_n, scan_en, test_mode,          | x 49.02 to 58.14 (west     |
|             |       | scan_in/scan_out 32 to 39 in pairs       | channel), 0.48 apart       |
+-------------+-------+------------------------------------------+----------------------------+
| mlse_slice  | south | scan_in/scan_out 0 to 31, then 40 to 43, | x 201.0 to 218.04 (east    |
|             |       | in pairs                                 | channel), 0.24 apart       |
+-------------+-------+------------------------------------------+----------------------------+

The group's clock, reset, strap and scan pins are on its north edge, since
the south edge of u_group3 is the die's edge, where no top-level wire can
reach it. They sit at the east end, nearest the east channel that brings
the groups' scan chains. The window former's clock, reset and scan pins
face the west channel between the sample channels of u_group3 and u_group2.
Every west and east pin of the slice lies below 170 um, within the span of
the partitions.

The slice's sample inputs take the metal of the window former's west pins,
which lie on the die's edge, so those nets need no top-level wire.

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
cut pitch of 0.08 um, since the kit's default arrays break the V6 spacing
rule.

Tap cells (TAPCELL_ASAP7_75t_R) stand every 25 um in each row and at both
ends of every row piece.

6 Scan
======

Plain flops are replaced by SDFH scan flops of the same drive after the
floorplan. SDFH has only an inverted output, so each chain inverts at every
stage. After a first placement, the flops of each clock are ordered along
a serpentine over 4 um strips across the level's shorter side and cut into
chains of equal length. A synchronizer's first stage never ends a chain.
The enable scan_en drives a buffer tree of BUFx4 cells, at most 24 loads
each, built by location and kept through placement.

+-------------+---------+--------+--------------------------+-----------------+
| Level       | Clock   | Chains | Ports                    | Flops per chain |
+=============+=========+========+==========================+=================+
| mlse_group  | clk     | 8      | scan_in/scan_out[0:7]    | 400 to 401      |
+-------------+---------+--------+--------------------------+-----------------+
| mlse_window | clk     | 8      | scan_in/scan_out[0:7]    | 421 to 422      |
+-------------+---------+--------+--------------------------+-----------------+
| mlse_slice  | clk     | 3      | scan_in/scan_out[40:42]  | 446             |
+-------------+---------+--------+--------------------------+-----------------+
| mlse_slice  | axi_clk | 1      | scan_in/scan_out[43]     | 86              |
+-------------+---------+--------+--------------------------+-----------------+

The slice connects the partitions' chains to scan_in[8g+:8] for u_group\ *g*
and scan_in[32+:8] for the window former, and scan_out alike.

7 Results after placement
=========================

The figures below are from the placement run of 22 December 2026 on the
netlists synthesized that day by ``make synth-group``, ``synth-window`` and
``synth-top``. Timing is at SS with ideal clocks, the constraints of each
level's functional mode and 5% OCV, and wire loads estimated from the
placement. The partitions' views in the slice come from the same run.
Utilization counts standard cells, taps and macros over the core.

+--------------------------+--------------+--------------+--------------+
| Figure                   | mlse_group   | mlse_window  | mlse_slice   |
+==========================+==============+==============+==============+
| Netlist (MD5, first      | 35fc5438     | e6acb841     | df2e9179     |
| eight digits)            |              |              |              |
+--------------------------+--------------+--------------+--------------+
| Placed cells             | 21,351       | 12,268       | 6,007        |
+--------------------------+--------------+--------------+--------------+
| Cell area (um2)          | 3,057.2      | 1,976.7      | 941.6        |
+--------------------------+--------------+--------------+--------------+
| Macro area (um2)         | 795.9        | 2,598.3      | 35,168.0     |
+--------------------------+--------------+--------------+--------------+
| Utilization              | 61.0%        | 49.5%        | 76.6%        |
+--------------------------+--------------+--------------+--------------+
| Scan flops               | 3,206        | 3,369        | 1,424        |
+--------------------------+--------------+--------------+--------------+
| Setup WNS at SS (ns)     | +0.055       | +0.158       | +0.101       |
+--------------------------+--------------+--------------+--------------+
| Setup TNS at SS (ns)     | 0            | 0            | 0            |
+--------------------------+--------------+--------------+--------------+
| Hold WNS at SS (ps)      | -6.9         | -6.7         | -7.6         |
+--------------------------+--------------+--------------+--------------+
| Hold WNS at FF (ps)      | -7.5         | -6.6         | -6.5         |
+--------------------------+--------------+--------------+--------------+

The worst setup path of the group runs from a level table register
(u_tables) to a branch metric register of a trellis, and that of the window
former from the step size register of the LMS estimator to its shifted
error register. In the slice it is the feedthrough from scan_in[0] to the
pin of u_group0, which the functional constraints give the channel budget.
The hold misses are the 8 ps of hold uncertainty on paths with ideal
clocks, and are left to hold repair behind the clock tree.

The group misses the 50% target of revision A. Its cells and macros need
about 7,800 um2 of core at 50%, against the 6,377 um2 of the 140 x 46 um
outline, which is 140 x 56 um at the same width. The window former meets
the target.
