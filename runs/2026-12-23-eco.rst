==============================================================================
 2026-12-23-eco.rst  Metal-only change of release 1.1
==============================================================================

1 Change
========

Release 1.1 resets ``LANE_CFG[l].ADAPT`` to 1 and reads 0x4D4C0103 from
``ID`` (specification, section 13). Both registers sit in the top's
register file, so only the top changes. The RTL, model and bench changes
are the patch eco/release_1_1.patch, which ``make eco-src`` applies to a
copy in build/eco/src, and the layout change is the script
eco/release_1_1.tcl on the released final database of each outline.

The script finds the logic by query in the routed netlist and stops if it
does not have the form below.

* Each ADAPT register loads the output of an AO21, (adapt AND hold) OR
  write, whose B input is a write term (``p_wdata[8]`` AND ``p_wstrb[1]``
  AND NOT reset) that the four lanes share. An OR2 of that term and the
  core reset now drives the four B inputs, so the registers load 1 in
  reset, when their gated clocks run. The reset is taken from the copy of
  ``u_reset.rst_regs`` whose driver lies nearest to the spare.
* Bit 0 of the read register loads NOT A1 of an OAI22 at the EXEC edge. An
  AND2 of the old A1 term and the QN of the ID decode register ``d_id``
  now drives A1, so bit 0 reads 1 at ``ID``.

Both gates come from the top's spare region 0 in the register strip, the
nearest region to both places, in both outlines. No other region was
needed, since every changed path keeps more than 600 ps of setup slack.

=========  =========  ==================  ==================  =================================
Spare      Cell       Place A (um)        Place B (um)        Function
=========  =========  ==================  ==================  =================================
spare_0_8  OR2x2      (65.016, 222.615)   (65.016, 202.905)   ADAPT write term OR core reset
spare_0_7  AND2x2     (64.476, 222.615)   (64.476, 202.905)   read term of bit 0 AND NOT ``d_id``
=========  =========  ==================  ==================  =================================

2 Start
=======

The script writes the netlist of the database that it read, and
``make eco-start`` extracts that database as the hand-off does. Both have
the checksums of release 1.0's hand-off (eco/release_1_0_A.manifest and
_B.manifest, the MANIFEST files of the clean build of commit 384ffc3)::

    mlse_slice.v: OK        (A: e146afdd..., B: b6f2cf4d...)
    mlse_slice.spef: OK     (A: 8a2ca17f..., B: ec2e723e...)

Against the other outline's manifest the same check fails on both files,
as it must. The netlists of synthesis of a clean build equal the 1.0
checksums of eco/release_1_0_synth.sha256 (``make check-synth-frozen``),
which CI's 5,383-cell top netlist failed.

3 Route
=======

Only the nets that gained or lost a pin were routed again: the two new
nets, the write term, the reset copy, the read term, the QN of ``d_id``
and the region's tie net. The router's incremental global route made their
guides, their old wires were removed and the detailed route took about a
second, with no violation. The layout's check found 0 DRC markers and 0
antenna violations. New or moved wires lie on M1 to M6. The read term of
revision A was routed again over its released M7 wire, which sign-off's
``frozen`` check found unchanged.

=================  ==============  ===============
Net                Length A (um)   Length B (um)
=================  ==============  ===============
_02192_ (write)    54.8            52.9
_02106_ (reset)    8.4             45.2
_03089_ (read)     49.3            46.5
_01388_ (d_id QN)  23.5            18.0
eco_adapt_set      56.0            54.1
eco_read_id        9.2             26.6
spare_0_low        7.8             8.2
=================  ==============  ===============

4 Slack of the changed paths
============================

The table gives the worst setup slack at SS and hold slack at FF through
each touched net, and into each changed register, before and after the
change, from the script's report (reports/eco_summary.txt of ``make
eco-layout``, commit of this record). The worst path into an ADAPT
register in revision B runs through the hold term, which did not change.

=========================  ===================  ===================  ===================  ===================
Path                       Setup A (ps)         Hold A (ps)          Setup B (ps)         Hold B (ps)
=========================  ===================  ===================  ===================  ===================
into ADAPT, lane 0         647.1 to 632.3       60.1 to 60.1         564.6 to 564.6       60.9 to 60.9
into ADAPT, lane 3         650.4 to 635.6       55.4 to 55.4         563.2 to 563.2       58.5 to 58.7
into read bit 0            747.2 to 702.2       52.3 to 51.9         655.8 to 655.8       57.9 to 57.7
through write term         823.7 to 714.4       71.2 to 76.7         757.4 to 654.3       74.0 to 77.9
through reset copy         632.1 to 611.5       41.4 to 46.7         666.6 to 634.4       143.4 to 153.8
through read term          747.2 to 702.2       80.3 to 99.7         768.3 to 693.6       73.1 to 103.7
through ``d_id`` QN        782.9 to 734.6       48.4 to 58.2         777.1 to 744.5       57.6 to 61.9
through eco_adapt_set      new, 714.4           new, 76.9            new, 654.3           new, 128.8
through eco_read_id        new, 702.2           new, 58.2            new, 693.6           new, 61.9
=========================  ===================  ===================  ===================  ===================

The longest change costs 109.3 ps of setup slack (the write term of
revision A, which now runs to the spare and back, about 50 um each way).
The top's worst paths are elsewhere, so its figures did not move.

5 Clean build and sign-off
==========================

``make -j3 signoff`` ran from a clean checkout of commit 822e380 with an
empty build folder, from 08:28 to 11:46 UTC, and ended without a failed
step. Its netlists of synthesis have release 1.0's checksums, and its
hand-offs of version 1.0 equal release 1.0's manifests in every view but
the six GDS files, which differ only in the dates of their library and
cell records (a comparison with those dates zeroed gave equal checksums for
all six). The changed tops of that build have the same netlists and DEFs
as those of the change's development build. The eight whole runs, one at a
time and with ``--record``, all ended SIGNOFF PASS, and the partitions' and
1.0 tops' figures equal those of runs/signoff.csv before the run, so only
the rows of mlse_slice_eco-A and -B were added::

    SIGNOFF PASS mlse_group-A: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mlse_window-A: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mlse_slice-A: 31 passed; not applicable: frozen, antenna, record
    SIGNOFF PASS mlse_slice_eco-A: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS mlse_group-B: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mlse_window-B: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS mlse_slice-B: 31 passed; not applicable: frozen, antenna, record
    SIGNOFF PASS mlse_slice_eco-B: 31 passed; not applicable: antenna, faults, record

Excerpts of mlse_slice_eco-A::

    PASS  frozen       9 of 9 items passed, 114 s
    PASS  goals        9 of 9 items passed, 0 s
            cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0
            nets_rerouted 7 (at most 7)
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  rtl          6 of 6 items passed, 157 s
    PASS  mutants      3 of 3 items passed, 898 s
            all: 100 % (at least 85), 30 of 30 caught; control: 90 % (at least 70), 18 of 20 caught
    PASS  ir           2 of 2 items passed, 1031 s
            drop/VDD 1.3606 % (at most 2); drop/VSS 1.539 % (at most 2)
    figures: bench_lane_decisions_per_kcycle=6000 bench_latency_cycles=290 setup_slack_ns=0.052391 hold_slack_ns=0.010984

The top's figures are those of version 1.0's top to the last digit, since
its worst paths do not run through the change. The project's checks of the
changed tops in the same build are listed below; they all passed.

+-------------------------------+------------------------------+------------------------------+
| Check                         | Revision A                   | Revision B                   |
+===============================+==============================+==============================+
| Start against 1.0's hand-off  | netlist and SPEF equal       | netlist and SPEF equal       |
+-------------------------------+------------------------------+------------------------------+
| Flat timing, func             | setup +39.9 ps at SS, hold   | setup +45.4 ps, hold +9.3 ps |
|                               | +11.0 ps at FF               |                              |
+-------------------------------+------------------------------+------------------------------+
| Flat timing, shift            | setup +5.40 ns, hold +11.0 ps| setup +5.38 ns, hold +9.3 ps |
+-------------------------------+------------------------------+------------------------------+
| Clock skew, partition means   | -43.9 to +6.3 ps             | -33.5 to +1.4 ps             |
| against the top's (54.5 ps)   |                              |                              |
+-------------------------------+------------------------------+------------------------------+
| Scan shift, top with its      | 44 chains of 86 to 446 flops | the same                     |
| partitions                    |                              |                              |
+-------------------------------+------------------------------+------------------------------+
| Four-state reset check on the | 9 outputs known; the cut     | the same                     |
| routed netlists, bad case     | reset of s_axi_bvalid caught |                              |
+-------------------------------+------------------------------+------------------------------+
| Hand-off read-back            | PASS                         | PASS                         |
+-------------------------------+------------------------------+------------------------------+
| Floorplan check of the final  | PASS                         | PASS, and revision B's pins  |
| top                           |                              | at revision A's places       |
+-------------------------------+------------------------------+------------------------------+

CI (``.ci/run`` with an empty HOME) passed 27 of 27 steps in a clean
worktree of commit 82359cd; its top netlist of synthesis now equals the
clean build's.

6 Release runs
==============

``make release RELEASE_RUNS=mlse_slice_eco`` applied the release bars to
both changed tops of the same build. Both ended SIGNOFF PASS, the record
check among them (the main figures within 2% of the ones just recorded)::

    SIGNOFF PASS mlse_slice_eco-A: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS mlse_slice_eco-B: 32 passed; not applicable: antenna, faults

A command left waiting from earlier in the session started a second
``make release`` at the same moment, so the two runs went side by side
instead of one at a time: the second's run of revision A stopped at once
(its folder was in use) and it went on to revision B while the first ran
revision A, whose loop was then stopped so that it would not run B again.
The machine had 26 GB free throughout, and the sampled DRC took 3,566 s
and 3,407 s against about 2,300 s alone. The partitions and version 1.0's
tops were not run with the release bars again; their release runs of
version 1.0's build stand (run record 2026-12-23-release).

7 Not run
=========

The kit's whole DRC deck on the whole GDS was not run; sign-off's sampled
deck stands, as for version 1.0. The damaged hand-off cases of
``check-handoff-bad`` were not run on the changed tops' hand-offs. The
planted faults of version 1.0's top are not listed in the changed top's
configuration, since they patch the frozen RTL and not the copy.
