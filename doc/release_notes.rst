==============================================================================
 release_notes.rst  Releases of the MLSE detector slice
==============================================================================

1 Version 1.2
=============

Version 1.2 cuts the slice's power at the workload from 171.0 to
105.8 mW in revision A and from 170.9 to 105.5 mW in revision B, at the same
function, registers, ports, pins, outlines and latency. It is a new
base-layer release of both outlines, built from RTL.

Every SRAM clock pin now has a clock gate of its own, enabled by the
enable of its port (41 gates: 17 in the window former, 6 in each group).
The macros' Liberty views charge every clock edge, enabled or not, and
these charges were 91 of release 1.1's 171 mW (specification, section 9.2;
run record 2026-12-23-power). The tree stage hangs each gate where the
macro's clock buffer hung before and sizes it to ICGx5. Release 1.1's
change of ``ADAPT`` and ``ID`` is now part of the RTL, model and bench,
which equal the locked bench of release 1.1.

Version 1.2 was built by ``make signoff`` from a clean checkout of commit
fdc346e with an empty build folder, and the release bars were then applied by
``make release`` to the same layouts. The build took 58 minutes on 15
cores. The commit that carries these notes adds only documents, pictures,
records and the hand-off manifests to fdc346e. The table below gives
each whole run of that build. Setup is the worst functional slack at SS and
hold the worst at FF, drop the worse rail at the workload, as a share of
0.7 V.

+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+
| Level         | Outline  | Whole run   | Power (mW) | Setup (ps)  | Hold (ps) | Drop (% of    | Release    |
|               |          | (checks)    |            |             |           | 0.7 V)        | bars       |
+===============+==========+=============+============+=============+===========+===============+============+
| mlse_group    | A        | PASS (27)   | 16.58      | +59.5       | +15.0     | 0.20          | PASS (28)  |
+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+
| mlse_window   | A        | PASS (27)   | 37.50      | +194.2      | +13.9     | 0.15          | PASS (28)  |
+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+
| mlse_slice    | A        | PASS (30)   | 105.80     | +110.4      | +12.4     | 0.96          | PASS (31)  |
+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+
| mlse_group    | B        | PASS (27)   | 16.56      | +55.5       | +13.3     | 0.20          | PASS (28)  |
+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+
| mlse_window   | B        | PASS (27)   | 37.35      | +186.7      | +14.0     | 0.15          | PASS (28)  |
+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+
| mlse_slice    | B        | PASS (30)   | 105.53     | +51.5       | +12.7     | 1.04          | PASS (31)  |
+---------------+----------+-------------+------------+-------------+-----------+---------------+------------+

The slice's power counts each partition at its own run's power. The lock
check, which compares the bench and limits with the released ones kept
beside the working copy, had nothing to compare in the clean checkout and
passed in the working copy. The partitions' power goals (no higher than
1.1: 26.537 and 62.854 mW), the slice's (at most 154 mW) and the setup goal
(at least +20 ps at every level) passed in every run.

Every project check of ``make signoff`` passed on both outlines: the scan
shift through every chain, flat timing, clock skew, the four-state reset
check on the RTL and on the routed netlists, the floorplan checks, the
revision check, the hand-off and its read-back, and the comparison of every
level's outline and pin shapes with release 1.1's abstracts (1,273 pins of
three levels in each outline).

The equivalence tool cannot prove the gated SRAM wrappers equal to release
1.1's, since it compares the SRAMs at their pins and their clock pins now
differ. The change rests on the locked bench (ten runs), its coverage and
mutants, and on the review's side-by-side simulation of the gated and
ungated macro models (design review, section 5). Each 1.2 netlist is proved
equal to the 1.2 RTL by sign-off.

Releases 1.0 and 1.1 stay buildable from their own commits, 5733773 and
4efc9b6, whose runs/signoff.csv holds their figures. The main line no
longer carries 1.1's metal-only change (its patch, script, configuration
and make targets). Its manifests, and release 1.1's outlines and pin
shapes (eco/release_1_1_A.pins and _B.pins), stay as references. The tags
v1.0 and v1.1 are conveniences of the repository they were made in and do
not travel with a clone, so each release is named by its commit.

2 Version 1.1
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
script eco/release_1_1.tcl (both in commit 4efc9b6) on 1.0's final top of each outline. It
reconnects two spare gates of the top's region 0 (an OR2x2 and an AND2x2)
and reroutes seven nets on M1 to M6; no cell is added, removed, moved or
sized. Sign-off's ``frozen`` check compares each changed top with 1.0's:
ports, clock tree, placement, base layers with the fill, pins, pin order,
outline, V6 and M7 are unchanged.

It was built by ``make signoff`` from a clean checkout of commit 822e380
with an empty build folder. That build reproduced version 1.0: its
netlists of synthesis, and the netlist and SPEF of each top that the change
started from, have 1.0's checksums (section 7). The commit that carries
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

3 Version 1.0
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

4 Changes since the RTL freeze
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

5 Known limitations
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

* Version 1.2's saving rests on the macros' abstract views, which charge
  every clock edge whether the port is enabled or not. A memory whose view
  charges only enabled cycles would show a smaller saving. The workload
  also keeps the detector idle for 40% of its cycles, so its saving (about
  65 mW) is larger than in steady traffic (about 50 mW).
* The gated SRAM wrappers of version 1.2 are not proved equal to version
  1.1's by the equivalence tool (section 1).
* The readers' shift registers and the other logic savings of the
  specification's section 9.2 were not tried.

* The window former's mutants include two survivors of version 1.2 that
  the locked bench cannot see: 5, the clock of one window buffer bank's
  read gate inverted (the bank then reads half a cycle early, on the same
  stable address), and 98, the 256x32 enabled in more cycles than it is
  used. The group's survivors 25 and 27 (traceback read phase and reorder
  write enable) are those of version 1.1. All levels pass the mutant bars.

6 Checksums of release 1.2
==========================

The MANIFEST files of release 1.2's hand-off are listed below, as ``make
handoff`` wrote them in the clean build of commit fdc346e. The same lists
stand in eco/release_1_2_A.manifest and eco/release_1_2_B.manifest. The
group's LEF is byte for byte release 1.1's in both outlines.

Revision A::

  revision A
  commit fdc346e7f33841f773bfebc90f0638590270ba23
  layouts /var/cache/rel12/build
  1e70ffc394396fd150de1d28b42091d4eab65ad9a3fb771478b86d08e123dbf3  mlse_group/mlse_group.gds
  d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
  59179ba26e215c20d3925e46b0314d92c61f0739400066e46156dc09f5d8e67a  mlse_group/mlse_group.v
  830fd7863b42a9cd287e8d31c6cef0b4716b24a9506a9037d22635e25e52cdf7  mlse_group/mlse_group.spef
  ae4d3711c79eaed92f3ffc53cb852848924fc9fe5dc90c88bede16d4b7cf60c1  mlse_group/mlse_group_slow.lib
  5ceb8a9c4767e737c9e05c04151ee639e17d7060b395d61039b470b43311f451  mlse_group/mlse_group_typical.lib
  a0c2d7d4beb676b98231797425c30be8951ae8790075c334ec13be3505f0c511  mlse_group/mlse_group_fast.lib
  47db7ed5647e53d3b6190a6ab6050ad61c2e3c4ffa6902266088f34e86d3515b  mlse_group/mlse_group_func.sdc
  966bc4503a1c42198b32fd8fcc7b506c38e87c1a71f02bdf88e4123eefcac375  mlse_group/mlse_group_shift.sdc
  35fdd38a63d995271bb90c9994748508a3c3d2c84605168a18fa042e58e8c613  mlse_window/mlse_window.gds
  d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
  6bfb5fbee3ca4b171cd7b2eb87522a863fba4fe38b20c58ebd1b47a4ba4b3d00  mlse_window/mlse_window.v
  750430a78e94b71995f6a29efe5c7ba47d43526a6c618efc58f859d4670d3015  mlse_window/mlse_window.spef
  5a4fe94fb80a19c6763613f1d2c21996ff742ba33ff17a27ea5839d7abe6d55f  mlse_window/mlse_window_slow.lib
  c46cbe8c1ea52e5fe347fa791a216477a03227f0a2c88e10cfa9e33664063d5c  mlse_window/mlse_window_typical.lib
  fcce6feec0faa48b9cb84f66379b57be3b967482aa9d87533322b1cd9ccc6c3b  mlse_window/mlse_window_fast.lib
  8f28e679350b02d1b5bcac47ead283b820394a11eb5b2ffbf4b45a1642cff211  mlse_window/mlse_window_func.sdc
  78243203bf5b7c00bc5d9c470b67857c4dea48dc1d7a92f5ed6e019d4e66d39e  mlse_window/mlse_window_shift.sdc
  a7898c8319aa2846c8d1de73bbb8198c4e4fa256b94f0f133f4c2a90a5ee838b  mlse_slice/mlse_slice.gds
  63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
  c5a0e6cd2185ca442eb2c9179abcf1c38d189a6242d78fc8ea5d4f9c51b3d420  mlse_slice/mlse_slice.v
  aca58c3e996f7fdfe295e960a121b9cac8da3184cd682e45a8c2dc03231418ce  mlse_slice/mlse_slice.spef
  56fdf668338dc35ce9241bd65a693feaa50afc9c1c8b8f03764440977f894abe  mlse_slice/mlse_slice_slow.lib
  aa6f00efaf2bc5f88fea8b5fa4d2c01653bb5d279cefa4109d4729ec51f5acfd  mlse_slice/mlse_slice_typical.lib
  c1441ce8605930589bb645a6959cc444bf66343b67f65fff2f376ea3baa1cace  mlse_slice/mlse_slice_fast.lib
  1649c0855da2f22e15dac51d8a000e951015a9156c3c11b6e31c9afb9317df59  mlse_slice/mlse_slice_func.sdc
  b8c002286473a12b1851fdd3c97a68f849cf0910211476fdc5a835f1e22224ec  mlse_slice/mlse_slice_shift.sdc

Revision B::

  revision B
  commit fdc346e7f33841f773bfebc90f0638590270ba23
  layouts /var/cache/rel12/build/revB
  4ee948153fb07470a75bf233fb574e0f1e4be1cf555f64c770a69b5b17d92565  mlse_group/mlse_group.gds
  303e29c0dacf3297b7bbb130d04430333dbd081f8a97ba1309d1278edd94780c  mlse_group/mlse_group.lef
  0b8c464d37668facd83ed415a76350c8179fe574b4b25b3e8144605e7000596a  mlse_group/mlse_group.v
  470c1df76fc74ef97b77e61de5f345d3d74ef676e4340832c634551378355461  mlse_group/mlse_group.spef
  616f8059e1ca15da2576519ef8e3b9824241ff48332c556f8261b1c636f343c7  mlse_group/mlse_group_slow.lib
  ea58710d64f9b7273ee1444ea87841c7f8c5fd7eb03a09dea72223f6dec0aaa3  mlse_group/mlse_group_typical.lib
  db0e4c055301d6f35d9060eb7df729d47e8cf7172c6e24195da33948a348f4a2  mlse_group/mlse_group_fast.lib
  47db7ed5647e53d3b6190a6ab6050ad61c2e3c4ffa6902266088f34e86d3515b  mlse_group/mlse_group_func.sdc
  966bc4503a1c42198b32fd8fcc7b506c38e87c1a71f02bdf88e4123eefcac375  mlse_group/mlse_group_shift.sdc
  8fafedb13d0fb581d66b5be9683651b8de4e99efa3508d523d25ade03c5b7fa4  mlse_window/mlse_window.gds
  d05b44f03a758b1f89c2e154ca663dc90a1f7caae1e114daf63dceb5b9809540  mlse_window/mlse_window.lef
  ccb4ba1bea785f8a9261185721485d26a577c8acc40be94ff744cf742f0b73e6  mlse_window/mlse_window.v
  9af7d78d16d64db0ed4c4101573b04cc7d6cc678039a25419d963dbe4c71cdbd  mlse_window/mlse_window.spef
  9557d5f55bba910a74c38480ba881ed1fbba30a28e4fd51ddcc6cd0c32b93697  mlse_window/mlse_window_slow.lib
  0b7887f0387d7aed4dc2bcc7ab58b80582e04cd43f816dde1b11798e510aa139  mlse_window/mlse_window_typical.lib
  927c2ed3f88fc4d435eb67240879ff2b48a480737dd0ab5d9cb75cc51010c4a4  mlse_window/mlse_window_fast.lib
  8f28e679350b02d1b5bcac47ead283b820394a11eb5b2ffbf4b45a1642cff211  mlse_window/mlse_window_func.sdc
  78243203bf5b7c00bc5d9c470b67857c4dea48dc1d7a92f5ed6e019d4e66d39e  mlse_window/mlse_window_shift.sdc
  5086f016ffa263adc959ac924b0ed5fde49229e667ca4ad37e52b6c388bd89be  mlse_slice/mlse_slice.gds
  cad503dd8721ef3e37be1fc2c50a83a5449d28028e640e1f034e7383d715d8f4  mlse_slice/mlse_slice.lef
  61f4ca4928f4fcad25f8c1068680a6a0f504b4e8683c2be9daa5713ca8419e08  mlse_slice/mlse_slice.v
  628a7b4a219aef696c568d81efac0cf411331d863715e59f187ec5214842319d  mlse_slice/mlse_slice.spef
  40dd059e0b3d6a97434543ce9b31f18e78bba84c33ecbda9d8446783a000f3ad  mlse_slice/mlse_slice_slow.lib
  29d60b2ce1ce28725d818fa5e0b97a04cdc0feaa9434ac9b209799ddf2394263  mlse_slice/mlse_slice_typical.lib
  4e1416c6e143d125dac772796c1a5123cd71ffd4e72600bee7e28a7b4d5d3165  mlse_slice/mlse_slice_fast.lib
  1649c0855da2f22e15dac51d8a000e951015a9156c3c11b6e31c9afb9317df59  mlse_slice/mlse_slice_func.sdc
  b8c002286473a12b1851fdd3c97a68f849cf0910211476fdc5a835f1e22224ec  mlse_slice/mlse_slice_shift.sdc

7 Checksums of release 1.0
==========================

The MANIFEST files of release 1.0's hand-off are listed below, as ``make
handoff`` wrote them in the clean build of commit 384ffc3. The same lists
stand in eco/release_1_0_A.manifest and eco/release_1_0_B.manifest, against
which ``make eco-start`` of commit 4efc9b6 checks the start of release 1.1's change, so a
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
