==============================================================================
 2026-12-22-flat-timing.rst  Flat timing and clock skew of the routed slice
==============================================================================

Method
======

Each level's hand-off (``make handoff``) holds its GDS, abstract LEF,
Liberty models at slow, typical and fast, netlist, SPEF and the SDC of the
functional and shift modes, all from the final layouts of revision A
(netlists MD5 e29879d8 for the group, d2d5f7d5 for the window former,
2291b31c for the top). The partitions' abstracts and models are those of
the layout flow. The top's abstract is written from its final database,
and each of its models in a router session that loads one corner, on
extracted wires and the built tree, from the functional constraints
without their driving cells and without the OCV derate. The SPEF of each
level is extracted from its final database with the kit's rules. These
hold a single model, so one file a level serves all three corners.

Flat timing reads the three hand-off netlists, the top's SPEF and each
partition's SPEF at its instances, and the top's constraints of each mode,
with propagated clocks and one corner a session. The SRAMs take the 10%
derate of the partitions' constraints. Setup is timed at SS, hold at SS
and FF. A path crosses a boundary where it passes a partition pin other
than a clock pin.

The clock check loads the same flat design with the functional
constraints at SS, TT and FF. At each flop's clock pin it takes the
arrival of the rising edge, midway between early and late, which is the
insertion delay without OCV. The skew between levels is the mean over a
partition instance's registers less the mean over the top's.

The bound on that skew is 54.5 ps. Each level times its ports against
the mean clock arrival at its own registers, and the sign-off holds a
register on a port path within 5% of the period of that mean at ASAP7, or
30 ps where that is more. At 1250 ps this is 62.5 ps, the limit that the
sign-off's clocks check states for clk. A path across a boundary carries
the skew between the levels beside the 8 ps of hold uncertainty that the
constraints give the clock edges, which leaves 54.5 ps.

Flat timing
===========

Every mode and corner meets timing, with no violating endpoint.

+-------+--------+-------+----------+---------------------------------------------+
| Mode  | Corner | Check | WNS (ps) | Worst endpoint                              |
+=======+========+=======+==========+=============================================+
| func  | SS     | setup | +57.1    | u_regs.d_mapped (top)                       |
+-------+--------+-------+----------+---------------------------------------------+
| func  | SS     | hold  | +21.9    | u_axi.req_q (top)                           |
+-------+--------+-------+----------+---------------------------------------------+
| func  | FF     | hold  | +9.4     | u_axi.wstrb_q[0] (top)                      |
+-------+--------+-------+----------+---------------------------------------------+
| shift | SS     | setup | +5,350.3 | scan_out[4]                                 |
+-------+--------+-------+----------+---------------------------------------------+
| shift | SS     | hold  | +24.9    | u_axi.req_q (top)                           |
+-------+--------+-------+----------+---------------------------------------------+
| shift | FF     | hold  | +9.4     | u_axi.wstrb_q[0] (top)                      |
+-------+--------+-------+----------+---------------------------------------------+

The worst hold inside a partition is 11.3 ps at FF, on the scan input of
u_tables.g_lane[1].xtalk_q[124] in each group.

The worst paths across a boundary start or end at the top's ports. The
shift mode gives the same hold paths as the functional one, since both
time the scan inputs.

+---------------+------------------------------------+---------+------------------------------------+---------+
| Check         | Worst data path                    | Slack   | Worst scan path                    | Slack   |
|               |                                    | (ps)    |                                    | (ps)    |
+===============+====================================+=========+====================================+=========+
| func setup,   | in_valid to                        | +256.1  | u_group0 trellis flop to           | +100.3  |
| SS            | u_window/u_input.in_valid_q        |         | scan_out[4]                        |         |
+---------------+------------------------------------+---------+------------------------------------+---------+
| func hold, SS | in_data[80] to                     | +109.6  | scan_in[36] to a u_window reader   | +62.5   |
|               | u_window/u_input.in_data_q[80]     |         | flop                               |         |
+---------------+------------------------------------+---------+------------------------------------+---------+
| func hold, FF | in_data[80] to                     | +30.9   | scan_in[34] to a u_window reader   | +15.7   |
|               | u_window/u_input.in_data_q[80]     |         | flop                               |         |
+---------------+------------------------------------+---------+------------------------------------+---------+
| shift setup,  | in_valid to                        | +9,006.1| u_group0 trellis flop to           | +5,350.3|
| SS            | u_window/u_input.in_valid_q        |         | scan_out[4]                        |         |
+---------------+------------------------------------+---------+------------------------------------+---------+

Between partitions the worst hold is 61.1 ps at FF, from a reader flop of
u_window to u_group1/data_q[49], and the worst setup 614.1 ps at SS, from
u_window's table lane to u_group3/tbl_lane_q[1]. The worst scan path at FF:

::

   330.5  330.5   clock network delay (propagated)
     1.5  332.0 v scan_in[34] (in)
    18.6  350.6 v input275/Y (BUFx2_ASAP7_75t_R)
    27.0  377.6 v u_window/hold4026/Y (BUFx4_ASAP7_75t_R)
   372.1  372.1   clock network delay (propagated)
    10.6  390.7   library hold time
          15.7   slack (MET)

Clock insertion delay and skew
==============================

Insertion delay of the rising edge at the flops, min / mean / max in ps:

+----------------------+--------+-------------------------+-------------------------+-------------------------+
| Registers            | Count  | SS                      | TT                      | FF                      |
+======================+========+=========================+=========================+=========================+
| mlse_slice, clk      | 1,338  | 613.9 / 641.5 / 658.4   | 452.4 / 470.8 / 487.1   | 357.3 / 370.3 / 385.1   |
+----------------------+--------+-------------------------+-------------------------+-------------------------+
| mlse_group, clk      | 12,836 | 592.0 / 607.7 / 634.1   | 437.1 / 447.0 / 467.0   | 342.7 / 352.3 / 369.7   |
+----------------------+--------+-------------------------+-------------------------+-------------------------+
| mlse_window, clk     | 3,430  | 584.8 / 595.5 / 626.6   | 435.3 / 443.5 / 467.5   | 345.5 / 353.5 / 373.7   |
+----------------------+--------+-------------------------+-------------------------+-------------------------+
| All levels, clk      | 17,604 | 584.8 / 607.9 / 658.4   | 435.3 / 448.1 / 487.1   | 342.7 / 353.9 / 385.1   |
+----------------------+--------+-------------------------+-------------------------+-------------------------+
| mlse_slice, axi_clk  | 86     | 717.4 / 719.1 / 720.4   | 497.6 / 499.1 / 500.5   | 371.7 / 373.5 / 374.9   |
+----------------------+--------+-------------------------+-------------------------+-------------------------+

Skew of each partition's registers against the top's, mean less mean in
ps, against the bound of 54.5 ps. The widest pair of registers, one of
each level, spans 73.6 ps at SS (u_window).

+------------+--------+--------+--------+
| Partition  | SS     | TT     | FF     |
+============+========+========+========+
| u_group0   | -26.2  | -16.7  | -11.2  |
+------------+--------+--------+--------+
| u_group1   | -31.9  | -23.1  | -18.0  |
+------------+--------+--------+--------+
| u_group2   | -36.0  | -27.2  | -21.9  |
+------------+--------+--------+--------+
| u_group3   | -41.2  | -28.1  | -20.6  |
+------------+--------+--------+--------+
| u_window   | -46.0  | -27.3  | -16.8  |
+------------+--------+--------+--------+

Every partition is clocked ahead of the top, by up to 46.0 ps at SS, and
the check passes. The top's axi_clk registers run 77.5 ps behind its clk
registers at SS, 28.4 ps at TT and 3.2 ps at FF, although the tree stage
balanced the two means at SS on estimated wires. No bound applies to that
pair, and flat timing meets every path between the clocks.

With the bound set to 1 ps (``make clock-skew-bad``) the check fails on
all five partitions, and on a hand-off without the window former's SPEF it
stops on the missing file:

::

  clock-skew: ss: the registers of u_window are clocked -46.0 ps from the top's, beyond the bound of 1 ps
  clock-skew: missing SPEF of mlse_window: build/checks/clock_skew_bad/missing/handoff/mlse_window/mlse_window.spef

Estimated and unchecked
=======================

No wire is estimated. Every level is timed on parasitics extracted from
its final database. The kit's single extraction model serves SS, TT and FF
alike, so no RC corner is timed, and couplings count as grounded
capacitance with no crosstalk delay. The SRAMs have a typical view only,
which stands in for every corner with the 10% derate.

The top's abstract and Liberty models were not read back into a parent
or compared with flat timing, and the GDS copies were not checked. The
revision B layouts were not handed off.

Rebuild of commit 2951260
=========================

After the build folder was lost, ``make handoff flat-timing clock-skew``
ran again on the rebuilt revision A (same netlists and scripts). Flat
timing: func SS setup +56.8 ps, SS hold +28.6 ps, FF hold +11.3 ps; shift
SS hold +31.2 ps, FF hold +11.3 ps; no failing endpoint; FLAT TIMING PASS.
Clock skew of each partition's clk registers against the top's, means at
SS: groups -3.9 to -0.0 ps, window former -34.3 ps (bound 54.5 ps); at FF
-6.4 to +7.5 ps; CLOCK SKEW PASS.
