==============================================================================
 specification.rst  Crosstalk-aware MLSE detector slice
==============================================================================

.. contents::
   :depth: 1
   :local:

1 Design
========

The slice detects four deskewed PAM4 lanes of a 400G WDM optical link
jointly. Every cycle it accepts six 8-bit equalized samples per lane on the
west edge and delivers six 2-bit hard decisions per lane on the east edge,
after a fixed latency of 290 cycles. Each lane is cut into overlapping
windows of 128 symbols, and each window is decoded by a 4-state Viterbi
trellis whose branch metrics subtract a crosstalk term selected by the
tentative decisions of both neighbor lanes. Level and crosstalk tables are
adapted by a decision-directed LMS estimator. Configuration, tables and
statistics are reached over a 32-bit AXI4-Lite port on the north edge.

The chip carries twelve slices, each of which takes a contiguous share of
the four 53 GBd lanes. One slice delivers 4.8 GBd per lane, so twelve slices
carry 57.6 GBd and the input stream has gaps (``in_valid`` low) in about 8%
of cycles. A gap carries no symbol.

The slice is built as three levels in ASAP7, and from release 2.0 one
layout of each outline is signed off at two speed grades, 800 and 900 MHz
(section 9.3). The table below
lists them with the size measured at the first synthesis (section 10).

+-------------+-------------------+------------------------------------------+
| Level       | Instances         | Contents                                 |
+=============+===================+==========================================+
| mlse_slice  | top               | AXI4-Lite slave, register file,          |
|             |                   | statistics, decision merge, resets       |
+-------------+-------------------+------------------------------------------+
| mlse_window | u_window          | input stage, window buffer (8 macros),   |
|             |                   | readers, LMS estimator and its 256x32    |
+-------------+-------------------+------------------------------------------+
| mlse_group  | u_group0 to       | table registers, 8 trellises, survivor   |
|             | u_group3          | store (2 macros), traceback, reorder     |
|             |                   | (1 macro)                                |
+-------------+-------------------+------------------------------------------+

The number of window slots per group is the package parameter ``SLOTS``.
It is 2, which the throughput target needs. The RTL is written for
``SLOTS = 2`` and stops at elaboration for any other value. Section 2.4
states what ``SLOTS = 1`` would do.

2 Stream and windows
====================

2.1 Samples and erasures
------------------------

A sample is an 8-bit two's complement number. The code -128 is reserved as
the erasure code. The input stage writes -128 into every sample of a beat
that arrives with ``in_valid`` low, and clips a valid sample of -128 to -127.
An erased sample is one whose code is -128. Since ``in_valid`` qualifies a
whole beat, all 24 samples of a beat are erased together.

An erased sample is a gap in the stream, not a lost symbol: the symbols on
either side of it are adjacent on the line. The trellis therefore holds its
path metrics across an erased sample, and the LMS estimator skips it.

2.2 Time base
-------------

The time base counts cycles from the first cycle in which the input stage
accepts beats. Time-base cycle *n* is the cycle in which beat *n* is present
on ``in_data``. While the detector runs, a beat is accepted in every cycle,
and a beat with ``in_valid`` low is accepted as an erased beat. Every other
cycle number in this document is a time-base cycle, counted at the same
place.

Beat *n* carries symbols 6\ *n* to 6\ *n* + 5 of every lane. Lane *l*,
sample *i* is ``in_data[(6l+i)*8 +: 8]``.

2.3 Windows and slots
---------------------

A window is 128 symbols long, and windows start every 96 symbols. Window *w*
covers symbols 96\ *w* to 96\ *w* + 127, which are beats 16\ *w* to
16\ *w* + 21. Its first 12 symbols are warm-up and its last 20 are traceback
convergence. Only symbols 96\ *w* + 12 to 96\ *w* + 107 are delivered, which
are exactly output beats 16\ *w* + 2 to 16\ *w* + 17. The kept ranges of
consecutive windows tile the stream with no gap or overlap. Output beats 0
and 1 belong to no window and are never valid.

Window *w* is decoded by group *g* = (*w* / 2) mod 4 in slot *s* = *w* mod 2.
Pair *k* of group *g* is windows *w0* = 8\ *k* + 2\ *g* (slot 0) and
*w0* + 1 (slot 1). Both slots of a group run in lockstep, so all eight
trellises of a group process the same symbol index in every cycle.

2.4 SLOTS = 1
-------------

With one slot per group only four windows are in flight per lane. The slice
would then take a beat in every second cycle, deliver 3 decisions per lane
per cycle, and have a latency figure of its own. This configuration is not
built.

3 Fixed schedule
================

3.1 Pair start
--------------

The first 8-sample word of window *w* + 1 is complete with beat
16\ *w* + 17. Pair *k* of group *g* starts in cycle

    *S(g, k)* = 128\ *k* + 34\ *g* + 26

which is the cycle in which symbol 0 of both windows is held in the group's
sample input register. Symbol *j* (0 to 127) is held there in cycle
*S* + *j*. The term 34\ *g* is the 32-cycle spacing of the groups plus a
2-cycle stagger, which puts the buffer fetches of the four groups on
different cycles modulo 8.

3.2 Latency
-----------

Output beat *n* is on ``out_valid`` and ``out_data`` in cycle *n* + 290 for
every lane, every symbol and every group. ``out_valid`` in cycle *n* + 290
equals the ``in_valid`` of accepted beat *n* for *n* of 2 or more (beats 0
and 1 are warm-up, section 2.3). ``out_data`` is zero whenever
``out_valid`` is low. The budget below follows the first kept symbol of the
earlier window of a pair in group 3, which starts latest. Every other window
is ready earlier and waits in its reorder buffer.

+-------------------------------------------------------------+--------+
| Step                                                        | Cycles |
+=============================================================+========+
| First kept beat to completion of the later window's word 0  | 15     |
+-------------------------------------------------------------+--------+
| Input register, gather, buffer write and read, reader,      | 9      |
| channel registers on both sides                             |        |
+-------------------------------------------------------------+--------+
| Group stagger (group 3)                                     | 6      |
+-------------------------------------------------------------+--------+
| Slicer, branch metrics, add-compare-select                  | 3      |
+-------------------------------------------------------------+--------+
| Forward pass to symbol 127                                  | 128    |
+-------------------------------------------------------------+--------+
| Best state and traceback to symbol 12                       | 116    |
+-------------------------------------------------------------+--------+
| Reorder write and read, gearbox, decision register, margin  | 11     |
+-------------------------------------------------------------+--------+
| Top input register, merge and east output register          | 2      |
+-------------------------------------------------------------+--------+
| Total                                                       | 290    |
+-------------------------------------------------------------+--------+

The group's decision register holds output beat *n* in cycle *n* + 288 and
the top's input register in cycle *n* + 289. The latency does not depend on
the outline, since every register that the narrower channels of revision B
would need is already present.

3.3 Throughput
--------------

Each window yields 96 decisions per lane for every 16 beats of the stream,
and eight windows are in flight per lane, so the slice delivers 6 decisions
per lane per cycle (6,000 per 1,000 cycles), which is 4.8 GBd per lane at
800 MHz and 5.4 GBd per lane at 900 MHz.

4 Trellis
=========

4.1 Tables
----------

Each lane has three tables of 8-bit two's complement entries:

- level *L[4p + c]*: the expected sample for symbol *c* after symbol *p*;
- crosstalk *X[4a + b]*: the term added by the left neighbor's symbol *a*
  and the right neighbor's symbol *b*;
- thresholds *T[0]* < *T[1]* < *T[2]* of the tentative slicer.

Symbols are PAM4 indices 0 to 3, from the lowest level to the highest. The
lane to the left of lane *l* is *l* - 1 and the lane to the right is
*l* + 1. Lane 0 has no left neighbor and lane 3 no right neighbor. The
missing field is 0, so an edge lane uses and adapts 4 of its 16 crosstalk
entries.

4.2 One symbol
--------------

For a sample *x* of lane *l* at symbol index *j* that is not erased:

1. Tentative decision: *d* = [*x* >= *T[0]*] + [*x* >= *T[1]*] +
   [*x* >= *T[2]*], compared as signed numbers.
2. Crosstalk index: *a* = *d* of lane *l* - 1 and *b* = *d* of lane *l* + 1
   at the same symbol index, or 0 where the neighbor is missing.
3. *z* = *x* - *X[4a + b]*, exact (range -255 to 255).
4. Branch metrics for every predecessor *p* and state *c*:
   *bm(p, c)* = min(\|*z* - *L[4p + c]*\|, 255).
5. Path metrics are 10-bit numbers taken modulo 1024. A candidate is
   *cand(p, c)* = (*PM[p]* + *bm(p, c)*) mod 1024. For each state *c* the
   new metric is the least of its four candidates, where *u* is less than
   *v* when (*u* - *v*) mod 1024 >= 512. On a tie the lowest *p* wins. The
   winning *p* is the survivor of state *c*.

For an erased sample the path metrics hold, and the survivor of every state
is the state itself. The spread of the metrics never exceeds 255, so the
modulo comparison is exact.

Before symbol 0 of a window every path metric is 0.

4.3 Traceback
-------------

After symbol 127 the best state *s127* is the least path metric, lowest
state on a tie. Then *s(j-1)* = survivor of state *s(j)* at symbol *j*, for
*j* = 127 down to 13. The decision for symbol *j* of the window is *s(j)*,
and decisions 12 to 107 are delivered. An erased symbol gets the decision of
the next valid symbol, but lies in a beat whose ``out_valid`` is low, so it
is never delivered.

4.4 When tables are read
------------------------

Let *t* be the cycle in which the window former writes an accumulator to
the 256x32 (section 6.3). Symbol *j* of pair *k* in group *g* is sliced with
the thresholds in use in cycle *S* + *j*, and takes its crosstalk and level
entries as they are in cycle *S* + *j* + 1 (section 3.1), where an entry is
in use from cycle *t* + 3. Symbol *j* therefore sees a write of cycle *t*
exactly when *t* <= *S* + *j* - 2. How the group pipelines the tables
behind this rule is free.

5 Group internals
=================

5.1 Survivor store
------------------

Each trellis gives 4 states x 2 bits per symbol, so the eight trellises of a
group fill one 64-bit word per symbol: trellis *t* = 4\ *s* + *l*, state
*c* at bits [8\ *t* + 2\ *c* +: 2]. Two 128x64 macros alternate by pair.
One is written at addresses 0 to 127 during the forward pass of a pair
while the other is read from address 127 down to 13 for the traceback of
the previous pair, one word per cycle, for all trellises at once.

5.2 Reorder
-----------

Traceback yields decisions in reverse order. One 64x64 macro turns them back
into stream order and holds each window until its beats are due. A word
holds 8 symbols of 4 lanes (lane *l*, symbol *i* at [16\ *l* + 2\ *i* +: 2]
of a window's word), 12 words per window, double-buffered by pair. The two
windows of a pair complete a word in the same cycle. The macro has one write
port, so the earlier window's word is written first and the later window's
word one cycle later. A gearbox turns three 8-symbol words into four
6-symbol beats.

5.3 Decision channel
--------------------

Group *g* delivers beats 128\ *k* + 32\ *g* + 2 to 128\ *k* + 32\ *g* + 33
of pair *k*, 32 of every 128 cycles. The decision register holds beat *n* in
cycle *n* + 288. ``dec_valid`` is high when the beat was not erased, and
``dec_data`` is zero whenever ``dec_valid`` is low. A group's index comes
from its ``cfg_group`` strap, since all four are instances of one hardened
block.

6 Window former
===============

6.1 Window buffer and readers
-----------------------------

The input stage registers the beat, applies the erasure code and gathers
6-sample beats into 8-sample words, three words for every four beats. Word
*q* of lane *l* holds symbols 8\ *q* to 8\ *q* + 7 (symbol *i* of the word
at bits [8\ *i* +: 8]).

Each lane has two 128x64 banks. Window *w* lives in bank *w* mod 2 at
addresses 16 x ((*w* / 2) mod 8) + 0 to 15. The four words that windows *w*
and *w* + 1 share are written to both banks. A word is written once per
bank, and at most one word per lane is complete in any cycle.

There is one reader per group, slot and lane (32 in all). A reader fetches
one word every 8 cycles and shifts out one sample per cycle. The readers of
one bank belong to the four groups. Since *S(g, k)* is 2\ *g* + 2 modulo 8,
the fetches of the four groups fall on different cycles modulo 8, and a read
port serves at most one fetch in a cycle. The longest span between the
write and the last read of a word is under 160 cycles, against 256 cycles
before the same address is written again.

6.2 LMS estimator
-----------------

The master tables are 16-bit two's complement accumulators with 8 fraction
bits, held in one 256x32 macro in bits [15:0] of each word (bits [31:16]
are written as 0). Word *a* = 32\ *l* + 16\ *table* + *entry* holds lane
*l*'s level (*table* 0) or crosstalk (*table* 1) entry. Words 128 + *a* hold
the software's start-up table in the same layout. The integer part of an
accumulator is its bits [15:8].

The estimator runs in frames of 8 cycles. Frame *f* spans cycles
8\ *f* + 4 to 8\ *f* + 11, and its phase *φ* is cycle 8\ *f* + 4 + *φ*.
The macro's single port is used by phase as follows.

+-------+------------------------------------------------+
| Phase | Use                                            |
+=======+================================================+
| 0     | LMS read of the level word                     |
+-------+------------------------------------------------+
| 1     | LMS read of the crosstalk word                 |
+-------+------------------------------------------------+
| 2, 3  | AXI table access                               |
+-------+------------------------------------------------+
| 4     | LMS write of the level word                    |
+-------+------------------------------------------------+
| 5     | LMS write of the crosstalk word                |
+-------+------------------------------------------------+
| 6, 7  | AXI table access                               |
+-------+------------------------------------------------+

Frame *f* updates lane *l* = *f* mod 4 from sample *i* = (*f* / 4) mod 6 of
beat 8\ *f*. With *x* that sample, *c* its tentative decision, *a* and *b*
the neighbors' tentative decisions of the same symbol (0 where missing), and
*p* the tentative decision of the last sample of lane *l* that was not
erased (0 after the time base starts):

    *e* = 256\ *x* - *Xacc[4a + b]* - *Lacc[4p + c]*   (18-bit)

    *Lacc* ← sat16(*Lacc* + (*e* >>> *MU*)), *Xacc* ← sat16(*Xacc* + (*e* >>> *MU*))

where >>> is an arithmetic shift and sat16 clamps to -32768 to 32767. Both
words are written back in every frame. They are written unchanged when *x*
is erased or the lane's ``ADAPT`` bit is 0. *MU* and ``ADAPT`` are sampled
in phase 0. *p* is updated from every sample of lane *l* that is not erased,
whether or not a frame uses it.

An AXI access is performed in the first AXI phase after it reaches the
window former. An AXI write to a word that the current frame has read and
not yet written back waits for phase 6, so the AXI value is the one that
remains. While the detector is idle, an AXI access is performed in the
cycle after it arrives.

6.3 Table channel
-----------------

Every write to an accumulator word (0 to 127), by the LMS, an AXI write or
the start-up copy, is broadcast to all four groups in the cycle after the
write as (lane, table, entry, bits [15:8]), whether or not the value
changed. Slicer thresholds go on the same channel as table 2, entries 0 to
2, at the end of the start-up copy. Each group's table register set
registers the channel at its boundary and writes the entry, so the new value
is in use from the third cycle after the accumulator write.

6.4 Start-up, enable and drain
------------------------------

After a core reset the group table registers hold the default table, and the
window former writes the default table into all 256 words of the 256x32, one
word per cycle, before it accepts an AXI table access or a start-up. The
default table is: level *L[4p + c]* = (-96, -32, 32, 96)[*c*]; crosstalk 0;
thresholds -64, 0 and 64. Accumulator words hold these values times 256.

When ``CTRL.ENABLE`` is set and the table is ready, the start-up copy reads
words 128 to 255 and writes them to words 0 to 127 in order, with their
broadcasts, and then broadcasts the 12 thresholds of the ``LANE_THR``
registers, which the LMS slicer also uses from then on. The input stage then
starts accepting beats at time-base cycle 0. The copy takes under 300
cycles.

When ``CTRL.ENABLE`` is cleared while running, the input stage stops
accepting beats. For a clearing write executed in cycle *x* (interface
description, section 3.4), the beat on ``in_data`` in cycle *x* + 1 is the
last one accepted, and samples presented later are dropped. The time base
continues with erased beats until every window that holds an accepted beat
has delivered its output, which is 320 cycles after the last accepted beat.
Pairs start only while a pair holds an accepted beat. The detector then
becomes idle. A start-up follows the drain only if ``CTRL.ENABLE`` is still
set when the drain ends, so a new start-up never changes tables under a pair
in progress. When ``CTRL.ENABLE`` is cleared during the start-up copy, the
copy finishes and the detector becomes idle without accepting a beat. The
next start-up restarts the time base at 0.

7 Resets and clocks
===================

7.1 Clocks
----------

``clk`` is the core clock, 800 or 900 MHz by speed grade (section 9.3).
``axi_clk`` is ``clk`` divided by two
outside the slice, with its rising edges on rising edges of ``clk``. The
slice receives ``axi_clk`` at its north edge, and the two are timed as one
synchronous pair. The skew between the two clock pins at the slice boundary
must stay within 20 ps in both directions. The constraints add it to the
uncertainty of every path between the clocks, for setup and for hold.

In scan shift both pins carry the 100 MHz shift clock, since the chip's
clock unit bypasses its divider in test mode.

Inside the slice one trunk carries ``clk`` from its pin to the five
partitions' clock pins, and every register of the top hangs on a branch
that leaves the trunk at the partition it exchanges data with, so that the
clock paths of a partition-to-top path part only at that partition's tap.
Every partition's registers and every branch are balanced to one mean
insertion delay at SS, about 470 to 490 ps from the pin in release 2.2
(floorplan description, section 7). ``axi_clk`` shares no clock cell with
``clk`` inside the slice and is balanced to the registers of the north
branch, with which it exchanges data.

7.2 Core reset
--------------

``rst_n`` is asynchronous and active low. It must be low across at least
one rising edge of ``clk`` with the synchronizer's setup and hold met, which
a low time of two ``clk`` cycles always ensures, and a shorter pulse may be
ignored. It is synchronized by two flops in the core domain, and the
synchronized reset is stretched to at least 4 ``clk`` cycles. All resets
inside the slice are synchronous. The core reset flushes the datapath,
returns the configuration registers to their reset values (interface
description, section 3) and so clears ``CTRL.ENABLE``, clears the
statistics, restarts the table initialization and returns every group's
tables to the default. ``LANE_CFG[l].ADAPT`` resets to 1 on every lane, so
the estimator adapts from the first start-up after a core reset without a
configuration write, and ``LANE_CFG[l].GRAY`` resets to 0, so every lane
delivers level indices. Samples presented during the core reset are
dropped.

Edge *S* is the first rising ``clk`` edge that samples ``rst_n`` low, and
edge *T* the first that samples it high again (*T* >= *S* + 1). Cycle *k*
begins at edge *k*, and cycle *x* is the cycle in which the register file
executes an access (interface description, section 3.4). The core reset
holds the top's register file, statistics and decision merge from cycle
*S* + 3 to *T* + 5 and the partitions, which register it, from *S* + 4 to
*T* + 6. The AXI slave sees it from cycle *S* + 1, when the synchronizer's
output falls, to cycle *T* + 6, and raises no ready signal while it sees
it. The table below gives the reset at the pins.

+-------------------------------------+------------------------------------------------+
| Cycle or access                     | Behaviour                                      |
+=====================================+================================================+
| Cycles *S* + 1 to *S* + 3           | Beats on ``out_data`` are normal traffic,      |
|                                     | coded as configured before the reset.          |
+-------------------------------------+------------------------------------------------+
| Cycle *S* + 3, 3 ``clk`` cycles     | The core reset takes hold. From this cycle to  |
| after edge *S*                      | *T* + 6 no access is executed and the datapath |
|                                     | is flushed.                                    |
+-------------------------------------+------------------------------------------------+
| Cycles *S* + 3 to *T* + 7           | Every AXI ready signal is low, so edge *S* + 3 |
|                                     | is the last at which an access is taken before |
|                                     | the reset ends.                                |
+-------------------------------------+------------------------------------------------+
| From cycle *S* + 4 until a restart  | ``out_valid`` and ``out_data`` are 0.          |
+-------------------------------------+------------------------------------------------+
| Access passed to the core side at   | Executed in cycle *x* <= *S* + 2, so *S* + 2   |
| edge *S* or earlier                 | is the last cycle in which a register write is |
|                                     | executed, also when an AXI reset then discards |
|                                     | its response. A register access is answered as |
|                                     | usual. A table access goes on to the window    |
|                                     | former, which starts none in its own reset     |
|                                     | from cycle *S* + 4. One that it has not        |
|                                     | acknowledged by cycle *S* + 5 is answered with |
|                                     | SLVERR and read data 0, and a write then loads |
|                                     | nothing. With the window former idle, a table  |
|                                     | access executed in cycle *x* <= *S* + 1 is     |
|                                     | served and one in *x* = *S* + 2 is not.        |
+-------------------------------------+------------------------------------------------+
| Access whose last handshake is at   | Reaches the register file in cycle             |
| edge *S* + 1                        | *x* = *S* + 3, inside the reset. Answered with |
|                                     | SLVERR and read data 0. A write loads nothing. |
+-------------------------------------+------------------------------------------------+
| Access whose last handshake is at   | Held by the slave, executed after the core     |
| edge *S* + 2 or *S* + 3             | reset has ended and answered as usual.         |
+-------------------------------------+------------------------------------------------+
| Access presented in the first       | Taken 5 ``axi_clk`` cycles after it is         |
| ``axi_clk`` cycle after ``rst_n``   | presented, or 6 when ``rst_n`` rises within    |
| rises                               | the synchronizer's setup and hold window, and  |
|                                     | served. A table access then waits for the      |
|                                     | table initialization.                          |
+-------------------------------------+------------------------------------------------+

A core reset leaves no access without a response, since the register file
answers every access passed to it, also while it is held in reset. A table
word written before the reset is rewritten by the table initialization
that follows it.

7.3 AXI reset
-------------

``axi_rst_n`` is active low and synchronous to ``axi_clk``. It returns the
slave to idle at the first ``axi_clk`` edge of the reset, and leaves the
configuration and the traffic untouched. After it ends, the slave keeps its
ready signals low until the core side holds no pending access. An access
presented in the first ``axi_clk`` cycle after the reset is taken
2 ``axi_clk`` cycles after it is presented when no access is pending on the
core side, and otherwise at most 2 ``axi_clk`` cycles after the core side
completes that access. The reply to a read that was pending is discarded. A
write that had already been passed to the core completes.

8 Test
======

Every flip-flop is on a scan chain of at most 600 flops, and no chain mixes
the two clocks. Each level has its own chains. The group has 8 chains, the
window former 8, and the top 3 on ``clk`` and 1 on ``axi_clk``. At the top
level, ``scan_in[8g +: 8]`` feeds group *g*, ``scan_in[32 +: 8]`` the window
former, ``scan_in[40 +: 3]`` the top's ``clk`` chains and ``scan_in[43]`` its
``axi_clk`` chain. ``scan_out`` is numbered alike. Scan flops replace the
plain flops after the floorplan and are stitched by location, so the RTL
ties its scan outputs low.

+-------+---------+---------+--------------------------------------------+
| Mode  | clk     | axi_clk | Held by case analysis                      |
+=======+=========+=========+============================================+
| func  | 1.25 ns | 2.5 ns  | scan_en = 0, test_mode = 0 (800 MHz grade) |
+-------+---------+---------+--------------------------------------------+
| func  | 1.111 ns| 2.222 ns| scan_en = 0, test_mode = 0 (900 MHz grade) |
+-------+---------+---------+--------------------------------------------+
| shift | 10 ns   | 10 ns   | scan_en = 1, test_mode = 1, resets inactive|
+-------+---------+---------+--------------------------------------------+

Clock gates are ICGx1 cells behind the ``mlse_clock_gate`` wrapper, with the
test enable on ``scan_en``. They gate the group table registers (by lane and
table, forced open in reset), the top's register file and statistics, and
the LMS estimator. Since release 1.2 every SRAM clock pin also has a gate
of its own inside the SRAM wrapper, enabled by that port's enable
(section 9.2). The layout sizes these 41 gates up to ICGx5.

9 Targets
=========

Timing is signed off at SS 0.63 V 100 C for setup and at SS and FF for
hold, with 5% OCV, 35 ps setup and 8 ps hold uncertainty. The port budgets
are 560 ps of input delay on the west, 500 ps of output delay on the east
and 1.25 ns on the AXI4-Lite ports. SLVT cells stay at or below 32% of the
cells of each level. The static IR-drop limit of 3% per rail is shared: 2%
for the top and 1% inside each partition.

9.1 Partition port budgets
--------------------------

Every partition port is registered on both sides of the boundary. The
top's buffers and wire between the pins keep 0.15 ns at every grade, and
the sending partition (clock to its output pin) and the receiving one
(less setup and uncertainty) share the rest of the period equally. Each
partition is therefore constrained with (*T* + 0.15) / 2 of input delay
and of output delay on its data ports, against ``clk``: 0.70 ns at 1.25 ns
and 0.631 ns at 1.111 ns (rounded up, so that the two sides and the wire
fit in the period). The ``cfg_group`` strap is
constant and is timed like the other inputs. The window former's sample
ports are driven by the top's port buffers in the west strip, which take up
to 72 ps with their wire at SS, so these ports get 560 + 80 = 640 ps of
input delay.

9.2 Power
---------

The slice must draw at most 154 mW at the workload (bench run
``test=workload``, functional mode, TT corner, as the sign-off power check
measures it), and no partition more than it did in release 1.1: 26.537 mW
for a group and 62.854 mW for the window former. The specification's memory
powers (2 mW for each 128x64 and 64x64 macro, 1.5 mW for the 256x32) are
counted in full on top of what the macros' Liberty views give.

Release 1.1 drew 171.0 mW. The breakdown below was taken from sign-off
power runs of its layouts (run record 2026-12-23-power). The macros carry
78% of it, and most of that comes from the macros' views, which charge
1.345 pJ for every edge of each clock pin, enabled or not: 2.15 mW for
each clock pin at 800 MHz, so 4.30 mW for a two-port macro and 2.15 mW for
the 256x32, beside 0.13 mW of leakage for each macro.

+------------------+----------+-----------+------------+---------------+--------------+
| Level (1.1)      | Total mW | Clock mW  | Flops and  | Macros, view  | Macros,      |
|                  |          |           | logic mW   | mW            | assumed mW   |
+==================+==========+===========+============+===============+==============+
| mlse_group       | 26.54    | 0.93      | 6.29       | 13.31         | 6.00         |
+------------------+----------+-----------+------------+---------------+--------------+
| mlse_window      | 62.85    | 1.39      | 6.06       | 37.91         | 17.50        |
+------------------+----------+-----------+------------+---------------+--------------+
| mlse_slice, own  | 1.95     | 0.73      | 1.22       |               |              |
+------------------+----------+-----------+------------+---------------+--------------+

The logic of the whole slice draws about 38 mW, so the 17 mW saving cannot
come from logic alone. The plan gates each SRAM clock pin with the enable
of its port. Both macro models write only when the write enable is high at
the write clock's edge and read only when the read enable (the chip enable
of the 256x32) is high at the read clock's edge, and read data holds
otherwise. An edge in which the enable is low therefore changes nothing,
and the gate, which samples its enable while the clock is low, passes the
edge of exactly the cycle in which the enable is high. The enables are
those of release 1.1, unchanged. The savings in the table below are
estimated from the duty of each enable in steady traffic.

+-----------------------+-----------------------------------+-------------+----------+
| Change                | Unit                              | Enable duty | Estimate |
+=======================+===================================+=============+==========+
| Write and read clock  | window buffer, 8 x 128x64         | 1/2, 1/2    | 17.2 mW  |
| gates                 |                                   |             |          |
+-----------------------+-----------------------------------+-------------+----------+
| Clock gate            | LMS table memory, 256x32          | 1/2         | 1.1 mW   |
+-----------------------+-----------------------------------+-------------+----------+
| Write and read clock  | survivor store, 2 x 128x64 a      | 1/2, 0.45   | 4.5 mW   |
| gates                 | group                             |             | a group  |
+-----------------------+-----------------------------------+-------------+----------+
| Write and read clock  | reorder buffer, 64x64 a group     | 0.19, 0.19  | 3.5 mW   |
| gates                 |                                   |             | a group  |
+-----------------------+-----------------------------------+-------------+----------+

In all about 50 mW, or 29% of release 1.1. At the workload the detector
runs in 60% of the cycles and the macros idle in the rest, so the measured
saving is larger: release 1.2 draws 105.8 mW in revision A and 105.5 mW in
revision B (run record 2026-12-23-power). Each gate stands beside its
macro's pin edge and is fed from the tree net that feeds the leaf buffer
nearest to the macro, so the macro is clocked at the depth of the flops.
An ICGx1 driving a macro clock pin (25 fF) took 200 ps at SS and added
about 2,000 hold buffers in the window former, so the layout sizes the
gates to ICGx5. These figures rest on the macros' abstract, typical-only
views and are estimates.

The breakdown also showed smaller savings, which are not taken because the
target is met without them. The readers' shift registers (2,048 flops,
2.4 mW) could hold each word behind a gate and select one sample a cycle,
for about 1.5 mW, but that changes the register state, so no equivalence
proof could cover it. The window former's gathered word register is loaded
in three of four cycles (under 0.1 mW to gain). The table and LMS
registers are gated already, and the branch metric registers (1,024 flops
and 1.4 mW a group) take new data every cycle. Leakage is 2.7 mW over the
slice at TT, nearly all of it the macros' own.

9.3 Speed grades
----------------

From release 2.0 each outline has one layout, signed off at two grades,
800 and 900 MHz. It was closed at 900 MHz up to release 2.2 and is closed
at 1000 MHz from release 2.3 (section 9.4). The 800 MHz grade is held to the targets above, and the
900 MHz grade to its own limits, with the same corners, uncertainty, OCV,
SLVT share, utilization, channels, outlines and pins. Function, registers,
latency (290 cycles) and throughput per cycle are the same at both grades.
Every level's constraints take the figures below from one grade table,
which the environment variable ``SPEED_GRADE`` selects.

The port budgets of the slice are the neighbours' own delays, so they keep
their absolute values and the slice's port paths get 139 ps less at
900 MHz. The budgets that the project derives from the period follow it.

+-----------------------------------------+------------+------------+
| Item                                    | 800 MHz    | 900 MHz    |
+=========================================+============+============+
| ``clk`` period (functional)             | 1.25 ns    | 1.111 ns   |
+-----------------------------------------+------------+------------+
| ``axi_clk`` period (``clk`` / 2)        | 2.5 ns     | 2.222 ns   |
+-----------------------------------------+------------+------------+
| Scan shift clock                        | 10 ns      | 10 ns      |
+-----------------------------------------+------------+------------+
| ``in_*`` input delay                    | 0.56 ns    | 0.56 ns    |
+-----------------------------------------+------------+------------+
| ``out_*`` output delay                  | 0.5 ns     | 0.5 ns     |
+-----------------------------------------+------------+------------+
| ``s_axi_*`` and ``axi_rst_n`` delay     | 1.25 ns    | 1.25 ns    |
+-----------------------------------------+------------+------------+
| ``rst_n`` maximum delay                 | 1.25 ns    | 1.111 ns   |
+-----------------------------------------+------------+------------+
| Partition channel delay (section 9.1)   | 0.70 ns    | 0.631 ns   |
+-----------------------------------------+------------+------------+
| Window former ``in_*`` input delay      | 0.64 ns    | 0.64 ns    |
+-----------------------------------------+------------+------------+
| 128x64 and 64x64 power for IR drop      | 2.0 mW     | 2.25 mW    |
+-----------------------------------------+------------+------------+
| 256x32 power for IR drop                | 1.5 mW     | 1.69 mW    |
+-----------------------------------------+------------+------------+
| Skew bound, partitions to top           | 54.5 ps    | 47.6 ps    |
+-----------------------------------------+------------+------------+

The skew bound is 5% of the period, which sign-off allows between a
register on a port path and the mean arrival of its level, less the 8 ps
of hold uncertainty that the constraints already give every edge.

The timing plan started from release 1.2's layouts of revision A timed at
900 MHz (run record 2026-12-23-speed-grade). The table below groups their
endpoints by path class at SS and gives what limited each class and the
fix that the plan chose. The fixes were to be taken in this order:
synthesis at the new clock with SLVT where it pays, useful skew where a
loop leaves room, placement, sizing and buffering, and RTL restructuring
only for a class that closes no other way.

+--------------+----------------------------+-------------+----------------------------+
| Level        | Path class                 | 1.2 at      | Limit and fix              |
|              |                            | 900 MHz     |                            |
+==============+============================+=============+============================+
| mlse_group   | Add-compare-select loop    | -79.5 ps,   | Logic depth. Synthesis had |
|              |                            | 319 of 598  | met 1.25 ns with ripple    |
|              |                            | endpoints   | adders of RVT cells.       |
|              |                            |             | Synthesis at 1.111 ns.     |
+--------------+----------------------------+-------------+----------------------------+
| mlse_group   | Branch metrics and         | -65.0 ps,   | As above                   |
|              | neighbour decisions        | 264 of 1926 |                            |
+--------------+----------------------------+-------------+----------------------------+
| mlse_group   | Table fan-out to the       | -70.7 ps,   | Fan-out and depth.         |
|              | trellises                  | 124 of 541  | Synthesis at 1.111 ns.     |
+--------------+----------------------------+-------------+----------------------------+
| mlse_group   | Survivor store, traceback, | +134.5 ps   | None needed                |
|              | reorder, SRAM clock gates  |             |                            |
+--------------+----------------------------+-------------+----------------------------+
| mlse_group   | Channel ports at 0.631 ns  | +180.3 ps   | None needed                |
+--------------+----------------------------+-------------+----------------------------+
| mlse_window  | LMS update and table       | +63.9 ps    | None needed                |
|              | memory                     |             |                            |
+--------------+----------------------------+-------------+----------------------------+
| mlse_window  | West input stage (0.64 ns) | +93.7 ps    | None needed                |
+--------------+----------------------------+-------------+----------------------------+
| mlse_window  | Readers, sample channels   | +199.4 ps   | None needed                |
+--------------+----------------------------+-------------+----------------------------+
| mlse_slice   | Register file reads of the | -28.6 ps,   | Logic depth of the read    |
|              | statistics                 | 2 of 589    | multiplexer. Synthesis at  |
|              |                            |             | 1.111 ns.                  |
+--------------+----------------------------+-------------+----------------------------+
| mlse_slice   | Histogram counters         | -23.2 ps,   | Carry of the upper count   |
|              |                            | 11 of 1586  | half. Synthesis at         |
|              |                            |             | 1.111 ns.                  |
+--------------+----------------------------+-------------+----------------------------+
| mlse_slice   | Partition boundaries       | +42.1 ps    | None needed                |
+--------------+----------------------------+-------------+----------------------------+
| mlse_slice   | AXI slave, east outputs    | +163.8 ps   | None needed                |
+--------------+----------------------------+-------------+----------------------------+

Hold at FF read +15.0 ps in the group, +13.9 ps in the window former and
+12.4 ps at the top. Synthesis keeps a late derate 5% above sign-off's, so
that what placement and the tree lose stays covered, and it spends any
spare time on area. At 1.25 ns it had built the add-compare-select
adders as ripple chains. Synthesized at 1.111 ns it chose faster
structures and SLVT cells where they paid, for 1.1% more cells in a group.
No level needed useful skew, resizing beyond the flow's own repair, or a
change of RTL, so the RTL, the bench and the equivalence proofs of the
netlists against the RTL are those of release 1.2.

The SLVT share is whatever synthesis chooses at 1.111 ns, at most 32% of
each level's cells. Hold is repaired by the layout flow after the tree
and again after global routing, with a margin of 10 ps in the partitions.
Sign-off's extraction reads a few picoseconds less than the flow's, so the
partitions end with 8.6 to 15 ps of hold at FF. The kit's clock gate
cells time their enables as setup to the rising clock edge, a full period
like a register path, so the SRAM gates' enables lose the same 139 ps as
every other path. They keep over 400 ps in the group and over 300 ps in
the window former and at the top.

The thinnest margin of the slice is the crossing from ``axi_clk`` to
``clk`` in flat timing (13.8 ps in revision A). Hold repair at the top
strung 19 buffers on the path from ``u_axi.addr_q`` to
``u_regs.d_mapped``, although that endpoint keeps over 100 ps of hold at
FF, and setup at SS pays for them. They stay in release 2.0, because the
path meets timing and a change of the routed top would need a new
sign-off of both grades. The run record 2026-12-23-speed-grade gives the
margins that resulted.

Three budgets were found to rest on spare slack rather than on their
derivation (design review, section 6). The window former's 80 ps for the
top's west port buffers must also cover its clock's lead over the top's
registers (up to 43.7 ps at SS in revision A, release 2.0), and the top's
wire between two partitions takes up to 191 ps against the 150 ps of
section 9.1. From release 2.2 the window former takes no lead, and the
top's part of every in_* path is 59.3 ps (A) and 69.2 ps (B) at most, within
the 80 ps (run record 2026-12-24-clock-tree, section 4). The
slice's ports and every channel are timed whole in the top's sign-off
runs and in flat timing, which are the proof. The clock skew check
guards the means of the levels against the bound above.

9.4 The 1 GHz grade
-------------------

From release 2.3 each outline's one layout is closed at 1000 MHz and
signed off at 900 and 800 MHz. The 1000 MHz grade is configured but not
yet signed off. Signed off there, nine slices would carry the four 53 GBd
lanes (6.0 GBd a slice). The function, latency in cycles, throughput per
cycle, registers, pins, outlines and partition footprints are the same at
every grade. The 1000 MHz grade has its own limits, with the corners,
uncertainty, OCV, SLVT share, IR limits and cell ceilings of the other
grades.

The table below gives the budgets of the three grades. The slice's port
budgets are the neighbours' own delays and keep their values, so the
slice's west and east port paths lose the whole 111 ps against 900 MHz,
and the AXI ports, on a clock of twice the period, 222 ps.

+------------------------------------------+------------+------------+------------+
| Item                                     | 800 MHz    | 900 MHz    | 1000 MHz   |
+==========================================+============+============+============+
| ``clk`` period (functional)              | 1.25 ns    | 1.111 ns   | 1.0 ns     |
+------------------------------------------+------------+------------+------------+
| ``axi_clk`` period (``clk`` / 2)         | 2.5 ns     | 2.222 ns   | 2.0 ns     |
+------------------------------------------+------------+------------+------------+
| ``in_*``, ``out_*``, ``s_axi_*`` delays  | 0.56, 0.5 and 1.25 ns at every grade |
+------------------------------------------+------------+------------+------------+
| ``rst_n`` maximum delay                  | 1.25 ns    | 1.111 ns   | 1.0 ns     |
+------------------------------------------+------------+------------+------------+
| Partition channel side, (*T* + 0.15) / 2 | 0.70 ns    | 0.631 ns   | 0.575 ns   |
+------------------------------------------+------------+------------+------------+
| Window former ``in_*`` outside           | 0.64 ns    | 0.64 ns    | 0.64 ns    |
+------------------------------------------+------------+------------+------------+
| Window former ``in_*`` inside            | 575 ps     | 436 ps     | 325 ps     |
+------------------------------------------+------------+------------+------------+
| Top's AXI inputs inside                  | 1,215 ps   | 937 ps     | 715 ps     |
+------------------------------------------+------------+------------+------------+
| Partition ``scan_in*`` outside (func)    | 0.76 ns    | 0.76 ns    | 0.76 ns    |
+------------------------------------------+------------+------------+------------+
| Partition ``scan_out*`` outside (func)   | 0.70 ns    | 0.70 ns    | 0.70 ns    |
+------------------------------------------+------------+------------+------------+
| 128x64 and 64x64 power for IR drop       | 2.0 mW     | 2.25 mW    | 2.5 mW     |
+------------------------------------------+------------+------------+------------+
| 256x32 power for IR drop                 | 1.5 mW     | 1.69 mW    | 1.875 mW   |
+------------------------------------------+------------+------------+------------+
| Skew bound, partitions to top            | 54.5 ps    | 47.6 ps    | 42.0 ps    |
+------------------------------------------+------------+------------+------------+
| Slice power at the workload              | 154 mW     | 125 mW     | 139 mW     |
+------------------------------------------+------------+------------+------------+

The inside figures are the period less the outside delay and the 35 ps of
setup uncertainty. Each side of a channel loses 55.5 ps against 900 MHz.
The memory powers taken for IR drop and the 1 GHz power goal are 900 MHz's
scaled with the clock, and the skew bound is 5% of the period less the
8 ps of hold uncertainty (section 9.3).

A partition's scan pins are not read in functional mode, since scan_en is
low, but their paths are timed there like any other. The slice gives its
own scan pins the data ports' budgets in that mode, and the top's route
from its south edge to a partition's scan pin takes up to 193 ps at SS
(group 0 of revision A, release 2.2). Each partition therefore takes
0.56 + 0.2 ns outside on ``scan_in*`` and 0.5 + 0.2 ns on ``scan_out*`` in
functional mode, at every grade, and the layout starts and ends each chain
at the flops nearest its scan pins. With the channel budget the top kept
15 ps for that route at 1 GHz, and release 2.2's tops failed by 23.8 ps
(sign-off) and 33.2 ps (flat timing). Shift mode keeps 4 ns on the scan
pins.

The window former's sample inputs keep a hold margin of 5 ps of their own
in its repairs, beyond the 10 ps of every partition path, in place of
release 2.1's 30 ps. On release 2.2's top tree the slice reads their hold
at FF 0 to 23 ps better than the window former alone, on every ``in_*``
port, and the 5 ps cover the tolerance with which the top's clock stage
places the window former's clock. The 30 ps had put 1,078 (A) and 1,177
(B) hold buffers on them (run record 2026-12-24-grade-1000mhz, section 1).

10 Size
=======

The plan estimated 9,000 cells for the top, 19,000 for the window former
and 22,000 for each group, 116,000 in all, with 21 macros. The first
placement of every level at ``SLOTS = 2`` gives the figures below (placed
cells include taps and the scan enable tree, before the clock tree).

+----------------+-------------+--------------+--------------------+---------+
| Level          | Plan cells  | Placed cells | Cell area (um2)    | Flops   |
+================+=============+==============+====================+=========+
| mlse_group     | 22,000      | 21,351       | 3,057              | 3,206   |
+----------------+-------------+--------------+--------------------+---------+
| mlse_window    | 19,000      | 12,268       | 2,026              |         |
+----------------+-------------+--------------+--------------------+---------+
| mlse_slice     | 9,000       | 6,007        | 850                | 1,407   |
+----------------+-------------+--------------+--------------------+---------+
| Slice in all   | 116,000     | 103,679      |                    |         |
+----------------+-------------+--------------+--------------------+---------+

The count is 11% under the plan, mostly in the window former and the top,
whose logic is smaller than estimated. The cell area is larger than planned,
because a cell averages 0.143 um\ :sup:`2` against the plan's 0.11 and
about a sixth of the cells are scan flops of 0.36 um\ :sup:`2`. The group
outline of the plan (140 x 46 um) would place at 61%, so the floorplan of
section 11 is sized from these figures.

11 Floorplan
============

The data flows west to east through three columns: the window former as a
tall strip on the west edge, the four groups stacked north to south in the
middle, and the top's merge strip on the east edge. The top's register strip
runs along the north edge under the AXI4-Lite pins.

The partitions are sized for 50% utilization after routing in revision A.
Routed at 170 x 52 um and 48 x 220 um, a group held 4,024 um\ :sup:`2` of
cells, taps and macros and the window former 4,950 um\ :sup:`2`, which at
exactly 50% need 8,050 and 9,900 um\ :sup:`2` of core. The shapes below
allow for the inset of each partition's core (one row and two sites at
every edge) and for the spare cells. Revision B keeps the widths, and its
die is at most 92% of revision A's height.

+----------------+---------------------+------------------+------------------+
| Region         | Cells + macros (um2)| Rev A shape (um) | Rev B shape (um) |
+================+=====================+==================+==================+
| u_window       | 2,368 + 2,598       | 48 x 210         | 48 x 192         |
+----------------+---------------------+------------------+------------------+
| u_group (each) | 3,239 + 796         | 170 x 48.6       | 170 x 43.8       |
+----------------+---------------------+------------------+------------------+
| West strip     | sample pin buffers  | 3 x 210          | 3 x 192          |
+----------------+---------------------+------------------+------------------+
| West channel   |                     | 9 wide           | 9 wide           |
+----------------+---------------------+------------------+------------------+
| East channel   |                     | 12 wide          | 10 wide          |
+----------------+---------------------+------------------+------------------+
| East strip     | about 300           | 7 x 206.4        | 9 x 187.2        |
+----------------+---------------------+------------------+------------------+
| North channel  |                     | 12 tall          | 10 tall          |
+----------------+---------------------+------------------+------------------+
| North strip    | about 550           | 249 x 8          | 249 x 11         |
+----------------+---------------------+------------------+------------------+
| Die            |                     | 249 x 226.4      | 249 x 208.2      |
+----------------+---------------------+------------------+------------------+

The group column stands on the south edge and is 4 x 48.6 + 3 x 4 =
206.4 um tall in revision A and 4 x 43.8 + 3 x 4 = 187.2 um in revision B.
Groups are 4 um apart, since no top-level signal runs between them. The
die keeps its width of 3 + 48 + 9 + 170 + 12 + 7 = 249 um in revision A and
3 + 48 + 9 + 170 + 10 + 9 = 249 um in revision B, so the east pins keep
their x. The die is 56,380 um\ :sup:`2` in revision A (the limit is
57,000 um\ :sup:`2`, about 1% above the 56,300 um\ :sup:`2` that exactly
50% gives), and revision B's 208.2 um are 91.96% of revision A's 226.4 um.
The west strip of the top's own rows holds a buffer for every sample pin,
since a port of the slice must be buffered and the window former would
otherwise abut the die edge. Partition edges stand on the 0.048 um track
pitch, so the strip is 3.024 um and the west channel 8.976 um.

West and east pins stay below 170 um, inside the window former's and the
east strip's span in both outlines, so they keep their exact places. The
sample channel of group *g* leaves the window former at the height of group
*g*, so its wires only cross the west channel. The group column stands on
the die's south edge, so a group's clock, reset and scan pins are on its
north edge.

After routing, a group holds 4,035 um\ :sup:`2` of cells, taps and macros
(49.5% of its core) and the window former 4,966 um\ :sup:`2` (49.7%) in
revision A, and 54.7% and 54.0% in revision B (Layout of the three levels,
section 12).

Every partition and the top hold four regions of spare cells for
metal-only changes. A region is one tie-low cell, two each of INVx2,
NAND2x1 and NOR2x1, one each of BUFx2, AND2x2, OR2x2, NAND3x1, AOI21x1 and
OAI21x1, and one SDFHx1 flop, placed after global placement and counted in
the utilization. The gates' inputs are on the region's tie cell and their
outputs are open. The flop's data, scan input and scan enable are tied
low and its clock is on the level's clock root, so the clock tree reaches
it. A metal-only change disconnects a spare's inputs from the tie net and
routes the new connections on the existing metal layers, and leaves the
base layers as they are. The regions are at mid-height of a group's
trellis band (two), its traceback band and its decision channel band, in
the window former's lane logic beside each lane's banks, and in the top's
register strip (two) and merge strip (two).

Macros face their pin edge (all pins on one vertical edge, on M4) toward
the logic that uses them. In the window former the lane buffers stand in
two columns with the lane logic between them, and the 256x32 sits in the
middle band beside the LMS estimator. In a group the two survivor macros
face each other across the traceback logic, and the reorder macro faces the
decision channel logic at the east edge. Partitions route on M1 to M6 with
their supply pins on M6, and the top routes on M1 to M7 and joins the
partitions' M6 grid from M7 straps.

The chip feeds the slice from its grid above M7. The slice assumes an M8
strap of each rail crossing every M7 strap of that rail at most every
21.6 um: a chip mesh of that pitch, with a 0.544 um strap of each rail,
takes about 5% of M8. The top's M7 straps stand every 3.6 um, so that the
current of a partition, which the drop analysis takes at the middle of its
M6 pins, is shared by several straps, also at the bottom group, which
has feeds on one side only. Each partition is fed at the points where the
top's M7 straps cross its M6 pins. With these feeds the static drop at the
workload is 0.20% in a group, 0.15% in the window former and 0.96% at the
top of revision A, and 1.04% at the top of revision B, on the worse rail
(release 1.2's sign-off runs), against shares of 1%, 1% and 2%.

12 RTL freeze
=============

The RTL is frozen at commit 67ebb6d, after the first whole sign-off runs of
every level. From there on an RTL change needs a reason from a report, a
review or a failing test, and is recorded in the run records. Release 1.2
changes the SRAM wrappers and the units that instantiate them, for the
reason given in section 9.2 (run record 2026-12-23-power). Release 2.0
changes no RTL. Release 2.1 changes the register file, the merge and the
package as a patch on a copy of release 2.0's RTL (section 13).

13 Revisions
============

Release 1.0 reset ``LANE_CFG[l].ADAPT`` to 0 and read 0x4D4C0102 from
``ID``. Release 1.1 sets ``ADAPT`` on a core reset and reads 0x4D4C0103, so
that software can tell the metal revision. The change is made in the top's
register file alone, by a metal-only change of the released layouts
through the top's spare cells (integration notes, section 5.2). The frozen
RTL of release 1.0 stays as it is, and the RTL, model and testbench of 1.1
are a patch on a copy of it. Latency, throughput and every port are
unchanged.

Release 1.2 keeps the registers, ports, pins, outlines and latency of
release 1.1 and carries its change in the RTL. It adds a clock gate in
front of every SRAM clock pin (section 9.2), which brings the slice from
171.0 to about 106 mW at the workload.

Release 2.0 keeps the RTL, registers, ports, pins, outlines and latency of
release 1.2. Every level is synthesized and laid out again at 1.111 ns, and
the same layouts are signed off at 800 and at 900 MHz (section 9.3).

Release 2.1 adds ``LANE_CFG[l].GRAY``, which Gray-codes the decisions of
lane *l* on ``out_data``, and reads 0x4D4C0104 from ``ID`` (interface
description, sections 3.4 and 5). The mapping is a gate and an XOR a
symbol between the merge and the east output register, so latency stays
290 cycles and throughput 6,000 lane decisions per 1,000 cycles. The
change is made on release 2.0's routed top of each outline by a functional
change script, which places 98 new cells in free sites and leaves the
partitions, pins, outline and every other cell where they are (integration
notes, section 5.3). In revision A the same script removes two of the
eight hold buffers in front of ``u_regs.d_mapped``, which the AXI crossing
did not need, and in revision B, where that path already kept its setup
room, it removes none (design review, section 7). Release 2.0's RTL, bench
and model stay as they are, and those of 2.1 are a patch on a copy of them.

Release 2.3 keeps the function, registers, ports, pins, outlines,
latency and throughput of release 2.2 and changes how the core reset
meets the AXI port (section 7.2). The AXI slave sees the core reset from
the synchronizer's output, raises a ready signal only a cycle after its
valid and never while the core is in reset, and the register file answers
every access passed to it, OKAY when it executed it. The window former
starts no table access in its own reset. Every level of both outlines is
laid out again at 1000 MHz (section 9.4).
