==============================================================================
 2026-12-24-gray.rst  Functional change of release 2.1 on both tops
==============================================================================

1 Before the change
===================

Release 2.0's final top of each outline was read by the change script at
SS and FF with the 900 MHz constraints and extracted parasitics, and the
paths that the change touches were timed first. The merge strip (the box
of the ``u_merge`` cells) held 293.2 um2 of fillers in revision A and
309.2 um2 in B, for a change of about 40 um2 of new cells there. Worst
slack in ps:

==================================  ===================  ===================
Path                                Revision A           Revision B
                                    setup SS / hold FF   setup SS / hold FF
==================================  ===================  ===================
merge to out_data, low bits         +298.8 / +38.2       +468.6 / +35.8
merge to out_data, high bits        +301.1 / +37.2       +481.3 / +34.6
read data bits 0, 1, 2 and 9        +364.6 / +34.9       +354.5 / +50.0
u_axi.addr_q to u_regs.d_mapped     +13.8 / +120.8       +111.9 / +123.6
==================================  ===================  ===================

The AXI crossing into ``u_regs.d_mapped`` of revision A is the path that
flat timing read at +13.8 ps (design review, row V7). The change's session
reads the same figure on it. The path runs from ``u_axi.addr_q[2]``
through 11 hold buffers on its own branch, the decode gates and 8 more
BUFx2 in front of the D pin (hold1802 to hold1809), 19 in all. The eight at
D came in with the hold repair after the clock tree, as ``cts.v`` of the
2.0 build shows. That repair timed the crossing on estimated clock wires:
``u_regs.d_mapped`` sits on a deep ``clk`` branch (clkbuf_leaf_5, 7 and
14), whose latency at FF was 434.9 ps on the estimate against 390.6 ps
routed, while the ``axi_clk`` launch stayed at about 340 ps. With the
pair's 28 ps of hold uncertainty the repair needed about 130 ps of data
delay there, and routing left the path 120.8 ps of hold at FF. Revision B
kept 3 buffers at that pin and 111.9 ps of setup.

2 Change
========

``make eco-src eco-synth`` patched a copy of the sources and synthesized
its top (5,368 cells, the same count and settings as 2.0's top).
``scripts/eco_cones.py`` took the fan-in cones of the four GRAY registers
and of read data bits 0, 1, 2 and 9 from that netlist: 38 cells and 58
boundary nets, all of them outputs of registers that the layout holds
under the same names. ``eco/release_2_1.tcl`` then made the change on
each outline's final top:

* hold trim: buffers in front of ``u_regs.d_mapped`` removed from the D
  end, one at a time on fresh extraction, until setup reached +50 ps at SS
  with FF hold kept above 30 ps after the next removal;
* four SDFHx1 GRAY registers on their lanes' ``LANE_CFG`` gated clocks,
  each put in its scan chain ahead of the lane's ``mu_q[0]``;
* the 38 cone cells, with the read data and GRAY registers moved to them
  and 19 gates of the old read cones removed as dead;
* 24 AND2 and 24 XOR2 on the low ``out_data`` registers' D nets, and per
  lane an INVx4 beside the GRAY register and a BUFx4 repeater where the
  register strip meets the merge strip;
* placement with every other cell locked, the changed nets' wires taken
  up, incremental global route, detailed route, antenna check and fillers.

The first trial put the lane drivers at the die's origin, since their
target was read before the GRAY registers were placed, and the router
left 4 shorts on M6 over ``u_window``; the targets were fixed. The second
trial took the high bits' D nets for complements (the port polarity was
counted from D instead of QN), so every coded low bit was wrong:
equivalence failed on 24 registers and the gate-level bench on the
``registers``, ``gray`` and ``gray_reset`` runs. Its sign-off run also
read 408 ps of transition at SS on the far mapping gates (limit 320 ps),
on an INVx4 that drove the 200 um alone; the repeater was added. The
third trial is the change that release 2.1 ships.

==================================  ===================  ===================
Change                              Revision A           Revision B
==================================  ===================  ===================
cells added                         98                   98
gates removed as dead               19                   19
hold buffers removed                2 (hold1809, 1808)   0
nets routed again (script)          185                  183
nets rerouted (sign-off figure)     249                  250
router stopped, neighbours routed   no                   no
DRC after routing, antennas         0, 0                 0, 0
top scan chains (flops)             450, 446, 446, 86    450, 446, 446, 86
==================================  ===================  ===================

Worst slack of the same paths after the change, in ps:

==================================  ===================  ===================
Path                                Revision A           Revision B
                                    setup SS / hold FF   setup SS / hold FF
==================================  ===================  ===================
merge to out_data, low bits         +220.4 / +58.3       +398.4 / +56.1
merge to out_data, high bits        +293.4 / +39.3       +474.1 / +36.3
read data bits 0, 1, 2 and 9        +512.1 / +66.5       +546.9 / +66.5
u_axi.addr_q to u_regs.d_mapped     +72.1 / +97.2        +103.7 / +127.1
==================================  ===================  ===================

The two removed buffers gave the crossing 58.3 ps of setup and took 23.6
ps of FF hold. The low bits lost 78 ps of setup to the AND2 and XOR2.

3 Results
=========

``make signoff`` was run from a clean checkout of commit f7b3d81 with an
empty build folder (``make -j3 signoff PNR_THREADS=5 SYNTH_THREADS=4``). It
rebuilt release 2.0's layouts, whose top netlists and parasitics matched
2.0's hand-off checksums (``make eco-start``), made the change on both
outlines with the counts of section 2, and ran the partitions' and the
changed tops' whole runs at both grades, then every project check. It took
2 hours 10 minutes. Figures of the changed tops' whole runs (grade in MHz),
against release 2.0's tops:

======  ===  ==================  ==================  ===============  ========
Grade   Rev  Setup SS (ps)       Hold FF (ps)        Power (mW)       Drop (%)
             2.0 / 2.1           2.0 / 2.1           2.0 / 2.1        2.1
======  ===  ==================  ==================  ===============  ========
900     A    +45.2 / +59.4       +9.7 / +9.7         118.81 / 118.82 1.08
900     B    +63.0 / +63.0       +12.4 / +12.2       119.10 / 119.11 1.18
800     A    +184.2 / +198.4     +9.7 / +9.7         105.96 / 105.97 0.97
800     B    +202.0 / +202.0     +12.4 / +12.2       106.22 / 106.23 1.05
======  ===  ==================  ==================  ===============  ========

All twelve whole runs ended SIGNOFF PASS (28 checks for a partition, 31
for a changed top), and every goal passed. Flat timing of the slice on the
changed tops, in ns:

======  ===  ==============  ================  ================
Grade   Rev  Setup SS 2.0    Setup SS 2.1      Hold SS / FF 2.1
======  ===  ==============  ================  ================
900     A    +0.0138         +0.0208           +0.0282 / +0.0096
900     B    +0.0313         +0.0313           +0.0273 / +0.0123
800     A    +0.1528         +0.1598           +0.0282 / +0.0096
800     B    +0.1703         +0.1703           +0.0273 / +0.0123
======  ===  ==============  ================  ================

With the AXI crossing mended, revision A's worst flat path at 900 MHz is
``u_group*/g_slot[1].g_lane[2].u_trellis.z2[1]`` to ``bm3[10][5]``, inside
the groups' add-compare-select loop, at +20.8 ps in every group, against
+32.2 ps in the group's own run. The change cannot reach it, and the flat
check's +20 ps margin holds by 0.8 ps. ``make flat-timing-margin-case``
failed release 2.0's revision A top at +13.8 ps, as it must. Revision B's
worst flat path was not on the crossing and did not move.

The other checks of the build passed on both outlines: clock skew (means
-44.5 to -10.9 ps in A and -32.5 to +5.4 ps in B, bound 47.6 ps at 900 MHz),
scan shift through every chain (top chains of 450, 446, 446 and 86 flops
in both outlines, the GRAY registers in the first), the reset check on the
changed netlists and its bad case, the floorplan checks, the pins of
every level against 1.1's, the hand-off read-back and its bad case, and
16 of the partitions' 18 hand-off views against 2.0's checksums (the GDS
files hold their write time). The top's mean clock arrival moved with the
four new registers, so revision A's window former reads 44.5 ps before the
top at SS, against 43.7 ps in 2.0.

Not run or not checked: the change's trial runs before the third were
judged only as far as section 2 says; a ``LANE_CFG`` write flushed by a
core reset is not made by any bench run (design review, section 7, row Q3); the
hold trim's rule was not tried on other thresholds.

4 Hold buffers of the top by cause
==================================

``make eco-census`` sorts the top's hold buffers (``hold*`` cells) by
the paths they delay: a chain of buffers is judged once, from the sources
of the net ahead of it to the sinks behind it. Revision A before and after
the change:

===================  ===============  ===============  ======
Cause                2.0 buffers      2.1 buffers      Chains
===================  ===============  ===============  ======
partition outputs    1,433            1,433            242
AXI crossing         473              471              83
scan                 339              339              290
ports                285              285              97
top registers        18               18               18
partition inputs     0                0                0
total                2,548            2,546            730
===================  ===============  ===============  ======

Revision B has 2,440 hold buffers (1,367 on partition outputs, 393 on the
AXI crossing, 327 on scan, 305 on ports and 48 between top registers),
unchanged by the change.

More than half of the top's hold buffers sit on the groups' and the window
former's outputs into top registers, mostly ``dec_data`` into the merge's
boundary registers. No other change was made from the census.
