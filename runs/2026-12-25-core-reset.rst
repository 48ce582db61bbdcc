==============================================================================
 2026-12-25-core-reset.rst  Core reset and the AXI slave, release 2.3
==============================================================================

1 Fault
=======

Release 2.2's AXI slave took ``rst_axi`` from the same distribution edge
as the register file's reset, edge *S* + 3, where *S* is the first ``clk``
edge that samples ``rst_n`` low, and registered its ready signals an
``axi_clk`` cycle ahead from a free flag. Three cases at the AXI port
followed (design review, section 10, rows M1 to M3):

* ready signals high and a transfer taken in the first cycles of the
  register file's reset, answered SLVERR at once;
* a write executed in cycle *x* before the reset took hold, with two beats
  leaving in the new ``GRAY`` coding, answered SLVERR, since the reset
  cleared ``core_ack`` before the slave sampled it;
* after a core reset of 1 to 3 cycles, which begins only after ``rst_n``
  has risen, the first access met the reset and was refused.

The bench's reset-edge read counted SLVERR as a flushed read at every
offset and the first-access sweep used resets of 6 to 9 cycles, so
neither could fail on these cases (row M4). The bench's new checks
(commits 6dd1539 and 5c827a1) were run on release 2.2's RTL (2b898fd) and
on the first repair (52f4fb9). Lines from the logs:

.. code-block:: text

   ready high in cycle 5258 of a core reset (S 5255, T -1): AWREADY 1 WREADY 1
   LANE_THR[0] write presented at edge S + 3 of a core reset in traffic
     (S 1066, T 1074): taken at edge 1069, BRESP 2; expected edge 1085, OKAY
   GRAY write of lane 0 answered SLVERR, but 1 beats from cycle x + 2 = 10499
     left with the new coding (S 10496)
   write 0x034 = 0x5a3ce0b0 strb 1111: BRESP 2, expected 0
   TABLE[67] write presented at edge S - 4 beside a core reset S 12921
     T 12922: taken at edge 12919, BRESP 2; expected edge 12919, OKAY

The first four lines are from 2b898fd, where every one of the thirteen
runs fails at least the ready check. The last is from 52f4fb9, where
``reset_access`` alone fails.

2 Repair
========

The repair is in three commits of the RTL (specification, section 7.2).

1. da9865e. ``rst_axi`` is the synchronizer's output, the stretch, the
   register file's reset and one cycle after it, so the slave sees the
   reset from cycle *S* + 1 to *T* + 6, a cycle past the partitions'
   registered copies. A ready signal is set a cycle after its valid is
   seen and only while the core side is free. An access taken as the reset
   begins is held and passed on when it ends. The register file's request
   handshake runs on through a core reset and answers every access passed
   to it, and the slave's response follows ``core_ack`` alone.
2. 52f4fb9. The first version also flushed a read whose response was
   formed in the first cycle of the reset, although its data had been read
   in its EXEC cycle. The bench's reset-edge sweep failed on an ``ID``
   read taken at edge *S* (SLVERR, data 0), and the flush was removed.
3. a242bf8. A review of the repair found table writes served by the window
   former in the cycles *S* + 3 to *S* + 5 and answered SLVERR, because the
   register file dropped a waiting table access as soon as its reset rose
   (row M5). The window former now starts no table access in its own
   reset, and the register file drops a waiting one only in the third cycle
   of the reset, when the last acknowledge has arrived.

The thirteen bench runs pass on a242bf8. The sign-off's bench, coverage
and mutant checks of the top at 900 MHz passed on it (17 bench items,
mutants 98 and 110 survive as before and change no port).

3 Window former's router violations
===================================

Rebuilt from 2b898fd on this machine, the window former of revision A
ended detailed routing with the three violations of the earlier round at
``rdata_out[58]`` of lane 3, bank 1:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_03960_ net:VSS
     bbox = (38.1360, 183.3360) - (38.1720, 183.3600) on Layer M4

The register file macro leaves M4 open for 0.1 um behind its pins, and
its 96 nm supply rails begin 24 nm behind half of them. Pins whose row
lies within about 48 nm of a rail are reached by a via on the M5 track
outside the pin column, the others by M4. Pin 58's one M4 exit was taken
by its neighbour's net, so the router put a VIA45 on the M5 track inside
the column, whose M4 enclosure and patch came 24 nm from the rail (72 nm
wanted). It is the only via inside a pin column in the layout. Rerouting
the net alone, with its neighbours fixed, chose the same via.

The route stage now places an M5 keep-out one wire wide over the first
track inside the pin column of each macro whose pins lie outside its M4
obstruction, with the supply nets excepted (commit 60287c9). Other
blockages were tried on the same global route: an M4 obstruction in the
open strip (5,109 violations at first pass, since the router does not
honour it at pin access), an M5 keep-out over the whole strip (12, then
0 after repair) and a V4 cut keep-out (0, but on a clearance set by
hand). Pin 58 now takes the outside via and drops two M4 tracks. The four
partition layouts route with no violation, and timing moves by at most
0.3 ps.

4 Layouts
=========

The partitions and tops of both outlines were laid out again at the
1000 MHz layout grade from commit 47c92e0 in the working build, and the
partitions' slow views for the top's synthesis were renewed from them.
The table below gives the flow's own final figures (setup at SS and hold
at FF at 1000 MHz, on the router's extraction).

=============  ===  ============  ===========  =========  ==============  ====
Level          Rev  Setup (ps)    Hold (ps)    Util (%)   Placed cells    DRC
=============  ===  ============  ===========  =========  ==============  ====
mlse_group     A    +42.1         +13.2        49.63      22,937          0
mlse_window    A    +35.3         +10.3        48.61      14,435          0
mlse_slice     A    +58.2         +12.3        78.81      7,495           0
mlse_group     B    +38.0         +10.5        55.18      22,993          0
mlse_window    B    +47.0         +15.4        53.17      14,587          0
mlse_slice     B    +70.3         +12.9        77.64      7,290           0
=============  ===  ============  ===========  =========  ==============  ====

The window former of A reads 10 ps less setup than before the table port
change (+45.2 ps with the same keep-out on 2b898fd's RTL).

5 Sign-off
==========

``make signoff`` of commit 44df755 laid out both outlines from an empty
build folder (about 11 minutes) and passed the partitions of revision A at
900 MHz. The top's run then failed two checks:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)
   ERROR faults       2 of 3 items passed
           error flushed_read_okay: patch exited with 1: 1 out of 1 hunk FAILED

The sign-off allows at most twelve bench runs, and the fault
``flushed_read_okay`` patched the slave's flushed-read branch, which the
repair had removed. The cases of run ``reset_traffic`` joined run
``core_reset``, and the fault now answers a flushed read OKAY in the
register file (commit ce04ba1); the top's design, bench and faults checks
then passed, and the planted fault failed the bench. CI had failed on the
same two causes and passed on commit 8f3d835 (34 steps).

The build's checkout was moved to commit 8f3d835, which changes no layout
input, and make found every layout current. The twelve whole runs with
``--record`` and the project's checks then ran at that commit on that
build. The first two runs came from ``make -n signoff``, which still
executes the recipe, since the recipe calls make, and which was stopped
during the top's run. The other ten came from the same commands in the
same order, with the project's checks (the targets of ``make signoff``
after its runs) run beside them. The table below gives each run (setup at
SS and hold at FF in ps, power at the workload in mW, the worse rail's
drop as a share of 0.7 V).

===============  =====  ===  =========  ==========  =========  ==========  ========
Level            Grade  Rev  Whole run  Setup (ps)  Hold (ps)  Power (mW)  Drop (%)
===============  =====  ===  =========  ==========  =========  ==========  ========
mlse_group       900    A    PASS (28)  +154.7      +12.9      18.53       0.23
mlse_window      900    A    PASS (28)  +143.9      +10.5      41.10       0.17
mlse_slice       900    A    PASS (31)  +194.5      +11.9      117.41      1.07
mlse_group       900    B    PASS (28)  +150.4      +10.2      18.54       0.23
mlse_window      900    B    PASS (28)  +155.5      +14.7      41.09       0.17
mlse_slice       900    B    PASS (31)  +193.9      +10.9      117.40      1.17
mlse_group       800    A    PASS (28)  +244.3      +12.9      16.52       0.20
mlse_window      800    A    PASS (28)  +213.9      +10.5      36.67       0.15
mlse_slice       800    A    PASS (31)  +333.5      +11.9      104.71      0.96
mlse_group       800    B    PASS (28)  +242.8      +10.2      16.53       0.20
mlse_window      800    B    PASS (28)  +254.1      +14.7      36.67       0.16
mlse_slice       800    B    PASS (31)  +332.9      +10.9      104.71      1.04
===============  =====  ===  =========  ==========  =========  ==========  ========

Every project check of ``make signoff`` passed on both outlines:
``check-revision``, ``reset-check``, and for A and B the hand-off, its
read-back and bad case, the release pins, the final floorplan checks of
the three levels, the scan shift through every chain, the reset check on
the routed netlists, the census, and flat timing and clock skew at 900 and
800 MHz. Flat timing reads +159.6 ps (A) and +157.0 ps (B) of setup at
900 MHz and holds at least +10.9 ps (A) and +10.2 ps (B) at FF. Not run:
any whole run at 1000 MHz.

``make release`` and ``make power-sustained`` ran afterwards at commit
44a5d41, which changes documents only, on the same build. The release bars
passed on all twelve runs (29 checks for each partition, 32 for each top,
3 hours 23 minutes in all), and every figure of each run's report equals
that of the recorded run but the simulation time. ``make power-sustained``
took about 19 minutes for each outline. The figures below are the power check's over the workload's steady
stretch, in mW, with version 2.2's in parentheses.

=============  ================  ================  ================  ================
Level          900 MHz, A        900 MHz, B        800 MHz, A        800 MHz, B
=============  ================  ================  ================  ================
mlse_group     22.59 (22.78)     22.60 (22.88)     20.13 (20.30)     20.14 (20.39)
mlse_window    51.16 (51.76)     51.15 (51.68)     45.62 (46.16)     45.61 (46.09)
mlse_slice     144.28 (145.60)   144.25 (146.03)   128.62 (129.80)   128.60 (130.18)
=============  ================  ================  ================  ================
