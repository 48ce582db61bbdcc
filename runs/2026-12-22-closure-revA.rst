==============================================================================
 2026-12-22-closure-revA.rst  Revision A closed on the 50% outline
==============================================================================

1 Why
=====

The whole sign-off runs of the rebuild of 2951260 (run record
2026-12-22-signoff-revA) ended open on power and drop at every level, on
34 M4.S.2 markers at the top and on the top's levels item, with the
partitions at 46.2% and 47.3% and a die of 59,760 um\ :sup:`2`. The
corrected limits give each partition its own memories' power and the top
none, and hold the die to 57,000 um\ :sup:`2`.

2 Changes
=========

Each change below was judged on the layout it gave before the next was
made. Figures are those of the flow's final stage reports, then of the
sign-off runs in section 3.

+------------------------------+-------------------------------+-------------------------------+
| Change                       | Before                        | After                         |
+==============================+===============================+===============================+
| Groups 170 x 48.6 um, window | 46.2% and 47.3% after         | 49.5% and 49.7%; die          |
| former 48 x 210 um           | routing; die 249 x 240 um     | 249 x 226.4 um,               |
|                              | (59,760 um2)                  | 56,380 um2                    |
+------------------------------+-------------------------------+-------------------------------+
| Spare cells, four regions a  | none                          | 52 cells a level, 4 spare     |
| level                        |                               | flops each (check-final-*)    |
+------------------------------+-------------------------------+-------------------------------+
| Window former's east bank    | 48 M4.S.2 markers in the      | none in the window's GDS nor  |
| column 0.384 um west, clear  | window's GDS (the kit's rule  | in the top's                  |
| of the M5 straps             | run on the whole GDS)         |                               |
+------------------------------+-------------------------------+-------------------------------+
| Top rows end 0.3 um below    | 10 router markers (M5         | 0                             |
| the north edge               | spacing, AXI pins to the top  |                               |
|                              | rail's vias)                  |                               |
+------------------------------+-------------------------------+-------------------------------+
| Top M7 straps every 5.4 um   | drop 2.05% VDD, 2.50% VSS at  | 1.61% VDD, 1.89% VSS          |
| in place of 10.8 um          | the groups (top's share 2%)   | (--only power,ir)             |
+------------------------------+-------------------------------+-------------------------------+

The M4.S.2 markers came from the window former itself. Its east bank
column stood under an M5 supply strap, so the grid's M4-M5 via on the
SRAM's supply rail sat right behind the pin column, 31 nm from the signal
wire's end on the pin. The window's own run checks 36 of its windows and
drew none of them, while the top's run sampled 34 of them. Macros in the
window former now stand where each pin column keeps 0.21 um from the
centre of every M5 strap.

The shorter die left the top's last row 0.164 um under the north edge, and
the router could not keep the AXI pins' M5 stubs 40 nm from that rail's
vias. Ending the rows 0.3 um below the edge cleared all ten.

The first whole run of the top on the new outline (commit 6c26f7b) passed
29 checks and failed ir alone::

    FAIL  ir           0 of 2 items passed, 750 s
            fail drop/VDD: 2.0484 % (at most 2), 14.3 mV at u_group2 (144.996, 76.366)
            fail drop/VSS: 2.502 % (at most 2), 17.5 mV at u_group3 (144.996, 23.374)

The top's files in build/ were laid out again while that run's later
checks read them, so only its ir result, which came before, is counted.

The drop solver takes a partition's current at the middle of its M6 pins
(x = 145 um for a group). The segment currents showed 5 to 7 mA on the
single M7 strap over that column, fed every 21.6 um, and the M6 stubs from
it into each pin. A strap of each rail every 5.4 um shares that current,
and the chip's M8 feeds still cross every M7 strap every 21.6 um.

3 Sign-off runs
===============

Whole runs with ``--record`` from commit 29b4341, one at a time, on the
layouts of that commit's flow.

The table below gives each run's verdict, its worst setup slack at SS and
hold slack at FF (functional mode), its static drop and its power at the
workload.

+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| Run          | Verdict      | Checks | Setup (ps)  | Hold (ps)   | Drop VDD / VSS | Power     |
|              |              | passed |             |             | (% of 0.7 V)   | (mW)      |
+==============+==============+========+=============+=============+================+===========+
| mlse_group-A | SIGNOFF PASS | 27     | +55.0       | +13.6       | 0.56 / 0.54    | 26.5      |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| mlse_window-A| SIGNOFF PASS | 27     | +150.1      | +14.3       | 0.30 / 0.33    | 62.9      |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| mlse_slice-A | SIGNOFF PASS | 30     | +68.7       | +10.2       | 1.61 / 1.89    | 170.9     |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+

The drop of each partition is taken from its M6 pins where the top's M7
straps cross them, and the top's from its M7 straps every 21.6 um, where
the chip's M8 straps cross them. A group's 0.56% and the top's 1.89% add
to 2.45% on VSS, under the 3% per rail. The top's power counts each
partition with its own run (26.54 mW a group, 62.85 mW the window former).

Excerpts of mlse_slice-A::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed, 838 s
    PASS  drc          3 of 3 items passed
            note: the deck ran on 115 of the die's 575 windows; --seed draws others
    PASS  mutants      3 of 3 items passed
            note: survivor 98 (control): rtl/mlse_traceback.sv:68: u_group1.u_traceback.rd_phase stuck at 1
            note: survivor 110 (control): rtl/mlse_group_tables.sv:109: u_group2.u_tables.g_lane[3].hit_xtalk stuck at 1
    PASS  levels       2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS mlse_slice-A: 30 passed; not applicable: frozen, antenna, rebuilt, record

Worst paths of the runs:

+--------------+----------------------------------------------------------------------+
| Run          | Path                                                                 |
+==============+======================================================================+
| mlse_group-A | setup: ``g_slot[0].g_lane[3].u_trellis.pm_q[0][0]`` to               |
|              | ``pm_q[3][0]`` (add-compare-select); hold at FF: trellis ``z2[2]``   |
|              | to the scan input of lane 0's ``z2[5]``                              |
+--------------+----------------------------------------------------------------------+
| mlse_window-A| setup: the 256x32's ``rd_out[0]`` to ``u_lms.e_q[17]``; hold at FF:  |
|              | reader shift register ``sr_q[24]`` to ``sr_q[16]``                   |
+--------------+----------------------------------------------------------------------+
| mlse_slice-A | setup: the histogram's ``pend`` to ``hi[23]``; hold at FF:           |
|              | ``s_axi_awaddr[3]`` to ``u_axi.addr_q[1]``                           |
+--------------+----------------------------------------------------------------------+

The whole-GDS run of the kit's M4.S.2 rule found no marker in the window
former nor in the top, where the first run of the rebuild of 2951260 had
34 in its sample.

4 Revision B
============

Revision B was laid out from the same netlists and the same flow, and
``check-revision`` passes on the final layouts: all 334 west, east and
south pins kept, the 114 north pins in order, the die 91.96% of revision
A's height, the partitions at 54.7% and 54.0% and the channels at most
10 um. Its whole runs of commit 29b4341 follow.

+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| Run          | Verdict      | Checks | Setup (ps)  | Hold (ps)   | Drop VDD / VSS | Power     |
|              |              | passed |             |             | (% of 0.7 V)   | (mW)      |
+==============+==============+========+=============+=============+================+===========+
| mlse_group-B | SIGNOFF PASS | 27     | +60.4       | +11.9       | 0.55 / 0.53    | 26.5      |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| mlse_window-B| SIGNOFF PASS | 27     | +202.8      | +14.9       | 0.31 / 0.34    | 62.8      |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| mlse_slice-B | SIGNOFF FAIL | 29     | +153.9      | +13.3       | 1.76 / 2.06    | 170.9     |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+

The top failed ir alone::

    FAIL  ir           1 of 2 items passed, 969 s
            fail drop/VSS: 2.059 % (at most 2), 14.4 mV at u_group3 (144.996, 21.214)

The bottom group has feed rows only above it, and the first VSS feed row
stands 16.2 um above the die's south edge. Two changes of the top's M7
straps were laid out in scratch copies of revision B and judged with
``--only power,ir`` (the partitions counted with their own runs' power).
The third change was made for both revisions (section 5).

+-------------------------------+--------------+--------------+------------------+
| M7 straps of the top          | Drop VDD (%) | Drop VSS (%) | Setup / FF hold  |
|                               |              |              | at final (ps)    |
+===============================+==============+==============+==================+
| 0.544 um every 5.4 um (built) | 1.76         | 2.06         | +134.7 / +14.6   |
+-------------------------------+--------------+--------------+------------------+
| 0.608 um every 5.4 um         | 1.66         | 1.98         | +132.8 / +14.8   |
+-------------------------------+--------------+--------------+------------------+
| 0.544 um every 3.6 um         | 1.49         | 1.67         | +132.1 / +14.1   |
+-------------------------------+--------------+--------------+------------------+

Flat timing of revision B passes in both modes (func SS setup +45.4 ps, FF
hold +12.2 ps, shift met), and the clock skew check passes (partition
means from -35.2 to -2.3 ps, within the 54.5 ps bound).

5 Straps every 3.6 um
=====================

The top's M7 straps were then set every 3.6 um in both revisions (commit
56b57ba), and both tops were laid out again from their floorplans. Their
first whole run stopped on lvs: the final stage had written a new database
and DEF, but make did not stream the GDS again, so the GDS still held the
5.4 um layout::

    FAIL  lvs          0 of 3 items passed, 810 s
            fail gds/wires: 158378 wires, vias or pins of the database are missing from the GDS

The GDS now follows the final database in the make include (commit
b962f07), both GDS files were streamed again, and both tops were run again
whole from that commit.

+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| Run          | Verdict      | Checks | Setup (ps)  | Hold (ps)   | Drop VDD / VSS | Power     |
|              |              | passed |             |             | (% of 0.7 V)   | (mW)      |
+==============+==============+========+=============+=============+================+===========+
| mlse_slice-A | SIGNOFF PASS | 30     | +68.9       | +10.7       | 1.36 / 1.54    | 170.9     |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+
| mlse_slice-B | SIGNOFF PASS | 30     | +151.9      | +14.2       | 1.49 / 1.67    | 170.9     |
+--------------+--------------+--------+-------------+-------------+----------------+-----------+

Flat timing and the clock skew check pass on the 3.6 um tops of both
revisions: revision A func SS setup +47.7 ps and FF hold +11.2 ps, with
partition skew means from -28.6 to +25.0 ps, and revision B +45.4 ps and
+12.2 ps, with means from -34.2 to -2.0 ps, all within the 54.5 ps bound.

The partitions' feed points move with the top's straps. Their whole runs
above were made with the feed points of the 5.4 um straps, on the same
GDS and RTL; their power and drop checks were run again with the new
points (``--only power,ir``), and pass:

+--------------+----------------+
| Run          | Drop VDD / VSS |
|              | (% of 0.7 V)   |
+==============+================+
| mlse_group-A | 0.50 / 0.50    |
+--------------+----------------+
| mlse_window-A| 0.28 / 0.29    |
+--------------+----------------+
| mlse_group-B | 0.49 / 0.50    |
+--------------+----------------+
| mlse_window-B| 0.29 / 0.28    |
+--------------+----------------+

6 Not run
=========

The kit's whole DRC deck was started on the GDS of each revision A
partition as a check beyond the sign-off's sample of windows; neither
finished within 50 minutes, so it gives no result. The whole-GDS run of
the M4.S.2 rule alone did finish (none). The hand-off views were built only
as flat timing needs them, and their reading back was not checked.
