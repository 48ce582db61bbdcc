==============================================================================
 release_notes.rst  Releases of the MLSE detector slice
==============================================================================

1 Version 1.1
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
script eco/release_1_1.tcl on 1.0's final top of each outline. It
reconnects two spare gates of the top's region 0 (an OR2x2 and an AND2x2)
and reroutes seven nets on M1 to M6; no cell is added, removed, moved or
sized. Sign-off's ``frozen`` check compares each changed top with 1.0's:
ports, clock tree, placement, base layers with the fill, pins, pin order,
outline, V6 and M7 are unchanged.

It was built by ``make signoff`` from a clean checkout of commit 822e380
with an empty build folder. That build reproduced version 1.0: its
netlists of synthesis, and the netlist and SPEF of each top that the change
started from, have 1.0's checksums (section 5). The commit that carries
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

2 Version 1.0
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

3 Changes since the RTL freeze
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

4 Known limitations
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
* The bad case of the netlist reset check cuts only a reset that comes
  from a port (``axi_rst_n`` at ``s_axi_bvalid``). It does not check that
  the partitions' netlists belong to the top's outline.

5 Checksums of release 1.0
==========================

The MANIFEST files of release 1.0's hand-off are listed below, as ``make
handoff`` wrote them in the clean build of commit 384ffc3. The same lists
stand in eco/release_1_0_A.manifest and eco/release_1_0_B.manifest, against
which ``make eco-start`` checks the start of release 1.1's change, so a
later rebuild can be compared with what was handed off.

Revision A::

    revision A
    commit 384ffc33058de25974fb67e0ad9683d1d4e32401
    layouts /work/rel/build
    7a33f5d2bff7b2516ae848c062b4c44ccabc829bb34093101361df3a55c48b9d  mlse_group/mlse_group.gds
    d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
    a8fe7dc8653eb763c055b3699ac2ee8946dc7dd45d10b141c4d5b937ebf77176  mlse_group/mlse_group.v
    96a71923154a26cd3bd15abb824a3a0b8e4f82b987e57cd52489750cc12ae15e  mlse_group/mlse_group.spef
    2bca84af092ef7fb538ab20687ceaf2e2afc6775623728e337ac82c79a78b84d  mlse_group/mlse_group_slow.lib
    c677f12d3d80bc885733b809b989b759905f78848a9185aeabc342fa80d365b2  mlse_group/mlse_group_typical.lib
    f6dc86910ecf8678126f6b7ab5609e5be2160d76df2dacbe62df0770e44aee3b  mlse_group/mlse_group_fast.lib
    47db7ed5647e53d3b6190a6ab6050ad61c2e3c4ffa6902266088f34e86d3515b  mlse_group/mlse_group_func.sdc
    966bc4503a1c42198b32fd8fcc7b506c38e87c1a71f02bdf88e4123eefcac375  mlse_group/mlse_group_shift.sdc
    746bb769217ecbf1fea4f4032ceb1054e1f8efa1f63967fc81f200b90ccbcef7  mlse_window/mlse_window.gds
    d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
    77512589d462595ef68f5f774cdb2cec2e1c62f7e551cfb1776b85c5bb752260  mlse_window/mlse_window.v
    493010b9a06759196690e6dabf59210f38245ebb3cc6f4fac9aee540701e021b  mlse_window/mlse_window.spef
    dba47c7e59fd5c870ff939a161ede0b528ca142a0989b272cc3c6df2d1016586  mlse_window/mlse_window_slow.lib
    203f09802afdc58240fdb838f5de5466b4a461dce1dba500e53f3656c652cb12  mlse_window/mlse_window_typical.lib
    51e3a08e9f82793caf0bba71c6c1b540ba786326720bed7de142b9c3985966ef  mlse_window/mlse_window_fast.lib
    8f28e679350b02d1b5bcac47ead283b820394a11eb5b2ffbf4b45a1642cff211  mlse_window/mlse_window_func.sdc
    78243203bf5b7c00bc5d9c470b67857c4dea48dc1d7a92f5ed6e019d4e66d39e  mlse_window/mlse_window_shift.sdc
    054950d6f53e62b9c278a5ab0dcbc29ac7d76e623d476bb88d6e2134f0c7dc4b  mlse_slice/mlse_slice.gds
    63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
    e146afddc23660ea2a57f307398188acc002acb9ea656f6f22d99fa4f5e3d984  mlse_slice/mlse_slice.v
    8a2ca17f3bcd8298abe10ba158fbcf8c190eab7f6d68282aa7100266ff883d6c  mlse_slice/mlse_slice.spef
    1c025bb6676802da1ea223992cbb349bd808ef4a54916ee1364af3d7e4ef1dc9  mlse_slice/mlse_slice_slow.lib
    2d7bfb13fbbcdb1cb0291044b25a0eb27538127deff95e86871b6e6babd45e94  mlse_slice/mlse_slice_typical.lib
    8f795f8068689e187ae476ee2a0c79d65f7d1d5ecf180647bd4bf7a20f0ea633  mlse_slice/mlse_slice_fast.lib
    1649c0855da2f22e15dac51d8a000e951015a9156c3c11b6e31c9afb9317df59  mlse_slice/mlse_slice_func.sdc
    b8c002286473a12b1851fdd3c97a68f849cf0910211476fdc5a835f1e22224ec  mlse_slice/mlse_slice_shift.sdc

Revision B::

    revision B
    commit 384ffc33058de25974fb67e0ad9683d1d4e32401
    layouts /work/rel/build/revB
    42fdbe29b535abde8a23a7ac0ce335fd7691c87105fcadfeca161b9b170591b6  mlse_group/mlse_group.gds
    303e29c0dacf3297b7bbb130d04430333dbd081f8a97ba1309d1278edd94780c  mlse_group/mlse_group.lef
    db3f45130a492b8950c27976cee2de1e44da14fa23fd1cbf83fc5efb13aa2ccd  mlse_group/mlse_group.v
    e6eb21995594acfb0919bb669b3478ab08f8862e2929d897d84ab589dce9341a  mlse_group/mlse_group.spef
    c48fee366c1cd128aa3f3164407633ce56f28e0a85421a5e27fa01bf0b9a1686  mlse_group/mlse_group_slow.lib
    5e8f1ca55d17c40a71f40dfb9ec8b0088eabb66469e3b4fc232e4e849f5b61a6  mlse_group/mlse_group_typical.lib
    97757456e1f469df163aacbf066e0956a7a68dbee295746a8b2f9713d174cd87  mlse_group/mlse_group_fast.lib
    47db7ed5647e53d3b6190a6ab6050ad61c2e3c4ffa6902266088f34e86d3515b  mlse_group/mlse_group_func.sdc
    966bc4503a1c42198b32fd8fcc7b506c38e87c1a71f02bdf88e4123eefcac375  mlse_group/mlse_group_shift.sdc
    ab5f1222cb7d95832dc0d454a08b7c3f38c8c1828ac0c90f0fffff7eecc98839  mlse_window/mlse_window.gds
    d05b44f03a758b1f89c2e154ca663dc90a1f7caae1e114daf63dceb5b9809540  mlse_window/mlse_window.lef
    d5fb2c8cc669f253be7bbec625ed07fbf9cd0d0aca1da34342e48a501f85e045  mlse_window/mlse_window.v
    beb7fb793a6c2f1fcc78e707049fd739812f4b34986683bbd998cdd0c9e75dde  mlse_window/mlse_window.spef
    7a13d5a56ce852ac5b375ee0a6f297a13c9a0b117ce2e10e8bde374ca08149cb  mlse_window/mlse_window_slow.lib
    c5bc584b96b239bc2a78a1c8d77368f4b7fd39755cdeebe93e4dec01899a2a32  mlse_window/mlse_window_typical.lib
    acd28d42762449153a7c1227c23a4b6b1e30c3e29f2b1666c939b69075beb31e  mlse_window/mlse_window_fast.lib
    8f28e679350b02d1b5bcac47ead283b820394a11eb5b2ffbf4b45a1642cff211  mlse_window/mlse_window_func.sdc
    78243203bf5b7c00bc5d9c470b67857c4dea48dc1d7a92f5ed6e019d4e66d39e  mlse_window/mlse_window_shift.sdc
    fdb70171e851cbc58c0a8dcb318f9df26b755a92fa7bbdd197121c7b9f2b2ba9  mlse_slice/mlse_slice.gds
    cad503dd8721ef3e37be1fc2c50a83a5449d28028e640e1f034e7383d715d8f4  mlse_slice/mlse_slice.lef
    b6f2cf4dae8c53c6c633681096de3d406d325f0f845ea9cb6a8fc184a59df85c  mlse_slice/mlse_slice.v
    ec2e723e04216d6aafcc76038e31391d5d03a2b6b281ce5c0076968b83807a7b  mlse_slice/mlse_slice.spef
    9cd3326345d63eb1d4bd2cb028eb3a75de42ca47715f4bb4b3cbd93ca48bed2e  mlse_slice/mlse_slice_slow.lib
    3ae2bafdaa71811261d7e8a1578f6159329f5fc16551f6f871dd27c669dc6cf4  mlse_slice/mlse_slice_typical.lib
    2a81e806228a4b2c033b85da03e8dba65fc8f5577bfd64e751ffb760310378ce  mlse_slice/mlse_slice_fast.lib
    1649c0855da2f22e15dac51d8a000e951015a9156c3c11b6e31c9afb9317df59  mlse_slice/mlse_slice_func.sdc
    b8c002286473a12b1851fdd3c97a68f849cf0910211476fdc5a835f1e22224ec  mlse_slice/mlse_slice_shift.sdc
