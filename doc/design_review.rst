==============================================================================
 design_review.rst  Faults found in the slice plan and their fixes
==============================================================================

The plan of the slice was reviewed twice against the requirements, by
readers who had no part in it. They worked concrete cases through the plan
for normal operation, limits, errors, resets and mode changes, and
recomputed its budgets. Each fault below was shown with a failing case, and
the fix is now part of the specification. The last column names the
testbench run, assertion or check that covers it. Bench runs are named by
their ``+test`` plusarg (see the testbench notes).

1 First review
==============

The table below lists the faults of the first review.

+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| No. | Failing case                                 | Severity | Fix                                          | Covered by                  |
+=====+==============================================+==========+==============================================+=============================+
| R1  | One LMS update is two reads and two writes   | serious  | An 8-cycle frame with four LMS phases and    | bench run ``table_access``  |
|     | every 4 cycles, so the single-port 256x32 is |          | four AXI phases. An AXI write to a word      |                             |
|     | busy in every cycle: an AXI table read never |          | between its LMS read and write-back waits    |                             |
|     | answers, and an AXI write landing between an |          | for phase 6, so the AXI value remains.       |                             |
|     | LMS read and its write-back is lost.         |          |                                              |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| R2  | Entries were broadcast only when their       | serious  | Every accumulator write is broadcast,        | bench run ``startup``;      |
|     | integer part changed, and gated table        |          | changed or not. Group tables reset to the    | four-state reset check      |
|     | registers never saw the reset, so a group    |          | default table with their gates forced open.  |                             |
|     | could keep a stale entry after start-up or   |          | Beats are accepted only after the start-up   |                             |
|     | after a core reset.                          |          | copy and its broadcast.                      |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| R3  | A read accepted just after rst_n fell is     | serious  | The slave answers every access that a core   | bench runs ``core_reset``,  |
|     | flushed by the core reset and RVALID never   |          | reset flushed with SLVERR. axi_rst_n is      | ``axi_reset``,              |
|     | rises. With a synchronized axi_rst_n, RVALID |          | synchronous to axi_clk.                      | ``reset_access``            |
|     | stays high for two cycles of reset.          |          |                                              |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| R4  | Buffer words hold 8 samples of 8 bits, so an | serious  | The input stage writes the reserved code     | bench run ``erasures``      |
|     | erased beat had no marker and was decoded    |          | -128 for an erased sample and clips a valid  |                             |
|     | and delivered as valid.                      |          | -128 to -127. out_valid is in_valid delayed  |                             |
|     |                                              |          | by the latency.                              |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| R5  | At SLOTS = 1 every odd window had no slot.   | serious  | The schedule is written in SLOTS. At         | specification 2.4; the RTL  |
|     |                                              |          | SLOTS = 1 the slice would take a beat every  | stops at elaboration for    |
|     |                                              |          | second cycle. The throughput target needs    | SLOTS other than 2          |
|     |                                              |          | SLOTS = 2, which is built.                   |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| R6  | Groups 32 cycles apart fetch in the same     | serious  | Group g starts 2g cycles later. The pair     | window-buffer assertions in |
|     | cycle modulo 8, so four readers hit one read |          | start counts from the completion of the      | every bench run             |
|     | port together.                               |          | later window's first word.                   |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| R7  | The latency budget was inconsistent (277 to  | minor    | One budget table, 290 cycles, at most 300.   | latency measured on every   |
|     | 298 cycles in different places).             |          |                                              | symbol in every bench run   |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| R8  | The two windows of a pair complete a reorder | minor    | The earlier window's word is written first   | reorder assertion; bench    |
|     | word in the same cycle, and the 64x64 has    |          | and the later one a cycle after.             | run ``workload``            |
|     | one write port.                              |          |                                              |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| R9  | Revision B did not add up: with a 176 um     | serious  | Revision B coordinates are given with a      | floorplan check on both     |
|     | group column and an 8 um north strip the     |          | 12.3 um north strip and an 11 um east strip. | outlines                    |
|     | north channel is 14.7 um against 10.         |          |                                              |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| R10 | 139 x 46 um gives 50.3% utilization and      | minor    | Groups are 140 um wide, 46 um tall in        | utilization check on each   |
|     | 139 x 41 um gives 56.4%, both over target.   |          | revision A and 41.04 um in revision B.       | placed partition            |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| R11 | axi_clk is divided outside, so in shift it   | minor    | In test mode the chip's clock unit bypasses  | scan shift simulation of    |
|     | would run at 20 ns and its chain would get   |          | its divider, and both pins carry the 100 MHz | every chain                 |
|     | half the pulses.                             |          | shift clock.                                 |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| R12 | Edge lanes have one neighbor, but the        | minor    | The missing neighbor's field is 0, so an     | bench run ``workload`` with |
|     | crosstalk table is indexed by two.           |          | edge lane uses and adapts 4 of its 16        | crosstalk on every lane     |
|     |                                              |          | entries.                                     |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| R13 | A phase counter restarted by the core reset  | minor    | Requests cross as levels held for a whole    | bench run ``reset_access``, |
|     | can come back out of phase with axi_clk, and |          | axi_clk period or with a phase from an       | reset released on each clk  |
|     | a one-cycle strobe is missed.                |          | axi_clk register.                            | phase                       |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+

2 Second review
===============

The table below lists the cases of the second review. Each held for the
plan, and each is fixed in the specification.

+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| No. | Failing case                                 | Severity | Fix                                          | Covered by                  |
+=====+==============================================+==========+==============================================+=============================+
| S1  | A gap in in_valid carries no symbol, but     | serious  | An erased sample holds the path metrics and  | bench runs ``workload`` and |
|     | zero branch metrics for six erased symbols   |          | stores every state as its own predecessor.   | ``erasures``, whose channel |
|     | make every state equally likely, so the      |          | The LMS keeps the last valid symbol as its   | stops during gaps           |
|     | previous symbol is forgotten at every gap,   |          | previous symbol.                             |                             |
|     | and the LMS adapts the entry of code -128.   |          |                                              |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| S2  | After an AXI reset alone, the reply to an    | serious  | After an AXI reset the ready signals stay    | bench run ``axi_reset``     |
|     | old table read still in the core answers the |          | low until the core side holds no pending     |                             |
|     | next access.                                 |          | access. The old reply is discarded, and a    |                             |
|     |                                              |          | write already passed to the core completes.  |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| S3  | The clk and axi_clk pins arrive through      | serious  | The skew between the pins is specified at    | constraints of the top in   |
|     | different branches of the chip's tree, but   |          | 20 ps at most, and added as inter-clock      | both modes                  |
|     | the crossing was timed with no skew, so a    |          | uncertainty for setup and hold in both       |                             |
|     | 40 ps late axi_clk breaks hold.              |          | directions.                                  |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| S4  | Clearing the enable in traffic stranded      | serious  | The time base continues with erased beats    | bench run ``enable``        |
|     | accepted beats, and enabling again changed   |          | until every accepted beat has left. The      |                             |
|     | tables under pairs still in progress.        |          | start-up and the new time base wait for the  |                             |
|     |                                              |          | drain to end.                                |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| S5  | Enabling after power-up copied random SRAM   | serious  | After a core reset the window former writes  | bench run ``startup``       |
|     | words into the master tables, so the default |          | the default table into every word of the     | (random memory at start)    |
|     | table was never used.                        |          | 256x32 before it accepts a table access or a |                             |
|     |                                              |          | start-up.                                    |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+
| S6  | A core reset one clk cycle long is missed by | serious  | The synchronized core reset is stretched to  | bench run ``reset_access``  |
|     | the AXI slave, which then waits forever for  |          | at least 4 clk cycles.                       |                             |
|     | the reply to a flushed access.               |          |                                              |                             |
+-----+----------------------------------------------+----------+----------------------------------------------+-----------------------------+

3 Closure of revision A
=======================

The faults below were found in the layouts and sign-off runs of revision A
after the outline change, each from a failing run or check.

+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| No. | Failing case                                 | Severity | Fix                                          | Covered by                      |
+=====+==============================================+==========+==============================================+=================================+
| C1  | The limits gave every level a power for      | serious  | Each partition lists its own memories'       | sign-off checks ``power`` and   |
|     | every memory kind of the slice, so the power |          | powers and the top none. The top takes each  | ``ir`` of every level (run      |
|     | check refused each level (a power for a      |          | partition's power from its own run. Feed     | record 2026-12-22-              |
|     | macro that the layout does not hold), and    |          | points follow the chip's M8 straps every     | closure-revA)                   |
|     | the drop was never judged by sign-off.       |          | 21.6 um over the top's M7 straps, and the    |                                 |
|     |                                              |          | top's M7 crossings of each partition's M6    |                                 |
|     |                                              |          | pins.                                        |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| C2  | The partitions ended at 46.2% and 47.3%      | serious  | Groups 170 x 48.6 um, window former          | ``make check-final-*``; goal    |
|     | after routing, so the die was 249 x 240 um   |          | 48 x 210 um: 49.5% and 49.7% after routing,  | ``die_area_um2`` of the top;    |
|     | (59,760 um2) against the 56,300 um2 that 50% |          | die 249 x 226.4 um. Revision B is 91.96% of  | ``make check-revision``         |
|     | gives.                                       |          | that height.                                 |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| C3  | Where an M5 supply strap crossed the window  | serious  | Macros in the window former stand where      | the kit's M4.S.2 rule run on    |
|     | former's east bank pin column, the grid put  |          | every pin column keeps 0.21 um from each M5  | the whole GDS of the window     |
|     | an M4-M5 via on the SRAM's supply rail       |          | strap centre; the east bank column moved     | former and of the top (none     |
|     | 31 nm from the signal wire on the pin        |          | 0.384 um west.                               | left); sign-off ``drc`` of      |
|     | (M4.S.2, 48 places in the window's GDS). The |          |                                              | the top                         |
|     | window's own DRC run sampled 36 of its       |          |                                              |                                 |
|     | windows and missed them; the top's run hit   |          |                                              |                                 |
|     | 34 of them.                                  |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| C4  | With the shorter die the top's last row      | minor    | The top's rows end at least 0.3 um below     | router check of the top's       |
|     | ended 0.164 um under the north edge, and the |          | the north edge.                              | final stage (0 markers);        |
|     | AXI pins' M5 stubs broke M5 spacing to its   |          |                                              | sign-off ``routing``            |
|     | rail vias (ten router markers).              |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| C5  | The revision check did not hold revision B's | minor    | ``check-revision`` compares the heights.     | ``make check-revision-case``    |
|     | die to 92% of revision A's height.           |          |                                              | (a die at 92.08% fails)         |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| C6  | No spare cells, so a metal-only change had   | minor    | Four regions of tied spare gates and a       | ``make check-final-*``          |
|     | no gate to reach.                            |          | spare flop in every partition and the top.   | (``spare_flops``);              |
|     |                                              |          |                                              | specification, section 11       |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| C7  | Top mutants 3, 103 and 105 survived every    | minor    | Bench tests: a path metric tie at symbol     | bench runs ``startup``,         |
|     | bench run (a path metric bit, the flushed    |          | 107, a read swept across a core reset edge,  | ``reset_access`` and            |
|     | read branch, the early write data flag).     |          | writes with address and data apart. 98 and   | ``registers``; sign-off         |
|     |                                              |          | 110 change nothing at a port (testbench      | ``mutants`` of the top          |
|     |                                              |          | notes, section 6).                           |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| C8  | The top of revision B read 2.06% of static   | serious  | The top's M7 straps stand every 3.6 um in    | ``ir`` of mlse_slice-A and -B;  |
|     | drop on VSS at the bottom group (the top's   |          | both revisions: 1.67% on VSS in revision B   | 2026-12-22-closure-revA         |
|     | share is 2%), whose feeds lie on one side.   |          | and 1.54% in revision A.                     |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| C9  | The top's south row put its rails and the    | minor    | No top row on the south edge, and supply     | ``make check-handoff`` of both  |
|     | supply vias on them 23 nm below the die, and |          | shapes that reach past the die are cut back  | outlines: GDS outline equal to  |
|     | its M7 strap pins 9 nm, so the abstract's    |          | to it after the grid is built.               | the LEF, no LEF pin shape past  |
|     | supply pins lay outside its size and would   |          |                                              | its size                        |
|     | meet a block abutting on the south. Found by |          |                                              |                                 |
|     | the hand-off read-back.                      |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+

4 Release 1.1
=============

The faults below were found in the review of release 1.0 and in the work on
release 1.1, each with the case that shows it.

+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| No. | Failing case                                 | Severity | Fix                                          | Covered by                      |
+=====+==============================================+==========+==============================================+=================================+
| D1  | The top's synthesis read the partitions'     | serious  | The top's synthesis reads committed copies   | ``make check-synth-frozen`` in  |
|     | slow views only where the build folder       |          | of the partitions' revision A slow views,    | CI and ``make signoff`` (fails  |
|     | already held them, and did not depend on     |          | a declared input; ``make synth-views``       | on the 5,383-cell netlist);     |
|     | them. An earlier build gave 5,383 cells and  |          | renews them and sign-off's ``rebuilt``       | sign-off ``rebuilt`` of         |
|     | a mean top insertion of 439 ps, the clean    |          | check compares them with the views just      | mlse_slice; run record          |
|     | build 5,288 cells and 609 ps, and CI a       |          | built. An empty build, CI and make signoff   | 2026-12-23-eco                  |
|     | third netlist without views.                 |          | give the clean build's netlist (sha256       |                                 |
|     |                                              |          | 249851c5).                                   |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| D2  | The top's cells picture showed only the      | minor    | The picture draws the top's cells, its clock | the pictures                    |
|     | partitions' abstracts: the top's 8,600 cells |          | tree and its spare regions in colours of     | ``mlse_slice-A-cells`` and      |
|     | and its spare regions were under a pixel     |          | their own, and the spares that a metal-only  | ``-B-cells`` in doc/layout, the |
|     | each and were not drawn.                     |          | change used in red.                          | ``picture:`` lines of its log   |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| D3  | The bench took the expected ``ID`` from the  | minor    | The bench of release 1.1 writes out the      | bench runs ``reset_access``,    |
|     | RTL package, so a wrong ``ID`` in the RTL    |          | expected ``ID`` and ``LANE_CFG`` reset       | ``registers`` and               |
|     | passed every run. A copy of the 1.1 RTL with |          | values.                                      | ``reset_adapt`` of the patched  |
|     | the old ``ID`` passed the 1.0 bench.         |          |                                              | copy                            |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+

5 Release 1.2
=============

Release 1.2 gates the SRAM clock pins to cut the slice's power
(specification, section 9.2). The plan was reviewed by a reader who had no
part in it and had the statement of work, the specification and the plan.
The reader simulated the gated and ungated macro models side by side, ran
the four-state reset bench with a monitor on the gates, and worked the
gates' delay, hold and enable timing from the Liberty tables and the routed
layouts. These cases showed no fault: every enabled cycle gets its gated
edge and no other (6,714 writes and 6,859 reads in 20,000 random cycles, no
read data mismatch), no gate enable is unknown after the reset, scan shift
clocks the macros as release 1.1 did, hold into the macros is at least
+16.5 ps at FF, and the clock-gating setup checks at SS pass with at least
+457 ps. The table below lists the faults that it showed, and those found
while building the release.

+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| No. | Failing case                                 | Severity | Fix, or the reason for none                  | Covered by                      |
+=====+==============================================+==========+==============================================+=================================+
| E1  | The top's power check, run alone on release  | serious  | None needed. In a whole run the top counts   | goal ``power_mw`` of the whole  |
|     | 1.1's layouts, gave 1.95 mW, the top's own   |          | each partition at its own run's power (its   | runs mlse_slice-A and -B; run   |
|     | cells only. The slice's goal of 154 mW would |          | notes say so), and release 1.1's whole run   | record 2026-12-23-power         |
|     | then pass 1.1 itself, and the partitions'    |          | recorded 171.01 mW. ``make signoff`` judges  |                                 |
|     | goals allow 171 mW.                          |          | the goal only in whole runs.                 |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| E2  | The plan gave the reorder macro a read duty  | minor    | The table gives 0.19 and 2.15 mW a clock     | run record 2026-12-23-power     |
|     | of 1/4 (it reads 24 words in 128 cycles) and |          | pin, and about 50 mW in all.                 |                                 |
|     | estimated with 4.45 mW a macro, of which     |          |                                              |                                 |
|     | leakage and data pins (0.14 mW) are not      |          |                                              |                                 |
|     | gated.                                       |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| E3  | The plan put the slice's leakage at 1.9 mW;  | minor    | Corrected to 2.7 mW, nearly all the macros'  | power runs of release 1.1 and   |
|     | the runs give 2.72 mW, 2.71 of it the 21     |          | own.                                         | 1.2                             |
|     | macros' views.                               |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| E4  | The partitions' goals were 1.1's figures     | minor    | The goals are 1.1's figures as recorded,     | goals of mlse_group and         |
|     | rounded: 62.85 mW lies below the window      |          | 26.537 and 62.854 mW. The run record of the  | mlse_window; run record         |
|     | former's own 62.854 mW. The plan cited a run |          | change is committed.                         | 2026-12-23-power                |
|     | record that did not exist yet.               |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| E5  | The synthesized ICGx1 drives a macro clock   | serious  | The tree stage sizes the 41 SRAM gates to    | sign-off runs of every level;   |
|     | pin of 25 fF in 200 ps at SS, so the macros  |          | ICGx5 (72 ps at SS): 3,277 hold buffers and  | run record 2026-12-23-power     |
|     | were clocked 175 ps after the flops. The     |          | no marker.                                   |                                 |
|     | window former took 5,288 hold buffers        |          |                                              |                                 |
|     | (3,247 in 1.1) and kept 3 router markers.    |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| E6  | Moved beside the macro's pin edge, the       | minor    | Each gate stays where the placer put it,     | ``routing`` of mlse_window-B;   |
|     | larger gates crowded the write data pins:    |          | 2.1 to 2.2 um from the pin edge.             | run record 2026-12-23-power     |
|     | 3 spacing markers at ``wdata_in`` of a       |          |                                              |                                 |
|     | window buffer macro in revision B.           |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| E7  | Revision B's window former, whose own tree   | serious  | The top's tree stage delays a partition's    | ``make clock-skew`` of both     |
|     | came out 75 ps shorter than in 1.1, had its  |          | clock pin by buffers while its registers'    | outlines; run record            |
|     | registers clocked 60.2 ps before the top's   |          | mean arrival (pin arrival plus the view's    | 2026-12-23-power                |
|     | at SS, beyond the 54.5 ps bound of the clock |          | insertion) lies more than half a buffer      |                                 |
|     | skew check. The tree builder sees only the   |          | before the top's registers: one BUFx4 in B,  |                                 |
|     | partitions' clock pins.                      |          | -14.4 ps; none in A.                         |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| E8  | The breakdown behind the plan: in release    | serious  | Every SRAM clock pin is gated by its port's  | goals ``power_mw`` of every     |
|     | 1.1 every SRAM clock pin toggles in every    |          | enable in the SRAM wrappers (41 gates). The  | level; locked bench, coverage   |
|     | cycle, and the macros' views charge each     |          | units changed are the three SRAM wrappers    | and mutants of every level; run |
|     | edge, enabled or not: 91 of the slice's      |          | and the units that pass ``scan_en`` to them. | record 2026-12-23-power         |
|     | 171.0 mW, against a target of 154 mW.        |          | 105.8 mW (A) and 105.5 mW (B).               |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+

6 Release 2.0
=============

Release 2.0 closes each outline's layout at 900 MHz and signs it off at
800 and 900 MHz (specification, section 9.3). The grade's plan was
reviewed twice by readers who had no part in it. The first had the
statement of work, the plan of the grade and release 1.2's figures, and
recomputed the gap (rows G1 to G3). The second had the statement of work,
the specification and the constraints, and worked hold at FF with more
SLVT cells, the skew bound at the new period, the clock gate enables, the
AXI crossing, the channel budgets, and power and drop at 900 MHz from the
sign-off reports of release 1.2's layouts timed at 900 MHz and of the
trial layouts of 2.0 (rows V1 to V8). These cases showed no fault: the
grade table's periods and absolute port budgets, the channel sum of
480 + 150 + 480 ps within 1111 ps, no multicycle path on the AXI crossing
(the ``clk`` side changes and samples on every edge), the power goals
against the way sign-off counts the memories, and drop at 1.125 times the
current within each level's share. The table below lists the faults that
they showed.

+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| No. | Failing case                                 | Severity | Fix, or the reason for none                  | Covered by                      |
+=====+==============================================+==========+==============================================+=================================+
| G1  | The period falls by 139 ps, so every path    | serious  | Measure first. Release 1.2's layouts timed   | 900 MHz timing of 1.2's         |
|     | between registers loses 139 ps. From release |          | at 900 MHz gave -79.5 ps (group A), -83.5 ps | layouts, then the whole 900 MHz |
|     | 1.2's figures the group's add-compare-select |          | (group B), -28.6 ps (top A) and -97.0 ps in  | runs of 2.0; run record         |
|     | loop lands near -80 ps, revision B's top     |          | flat timing (A). Synthesis at 1.111 ns       | 2026-12-23-speed-grade          |
|     | near -88 ps and flat timing near -100 ps,    |          | closed every class with the RTL unchanged    |                                 |
|     | and the loop cannot be pipelined.            |          | (specification, section 9.3).                |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| G2  | Port budgets scaled with the period (498 and | serious  | The grade keeps 0.56, 0.5 and 1.25 ns, the   | port budget items of the sdc    |
|     | 444 ps) let the slice use time that the      |          | neighbours' own delays, in the one grade     | check of every 900 MHz whole    |
|     | equalizer and the recombiner spend, so a     |          | table that every level's constraints read.   | run                             |
|     | chip path fails by 62 ps on the west and 56  |          |                                              |                                 |
|     | ps on the east.                              |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| G3  | The project's skew bound of 54.5 ps is 5% of | minor    | The clock skew check derives its bound from  | make clock-skew at both grades; |
|     | 1250 ps less 8 ps. Left as it is, it passes  |          | the period of the constraints it read.       | make clock-skew-case fails a    |
|     | a partition clocked 50 ps early at 1111 ps,  |          |                                              | partition 50 ps early at 1111   |
|     | where the same rule gives 47.6 ps.           |          |                                              | ps and passes it at 1250 ps     |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| V1  | The window former's 640 ps on in_* counts    | serious  | None in release 2.0, since the slice's in_*  | in_* paths of the top's whole   |
|     | from its own registers' mean, the slice's    |          | paths are timed whole in the top's runs      | runs at both grades; make flat- |
|     | 560 ps from the top's. In revision A the     |          | through the window former's view (+114.7 ps  | timing                          |
|     | window former is clocked 43.7 ps before the  |          | in A) and in flat timing. Closed in release  |                                 |
|     | top at SS, so the top's part of in_data[64]  |          | 2.2: the window former takes no lead (row    |                                 |
|     | is 80 + 137.6 - 114.7 = 102.9 ps (in_valid   |          | I3), and the top's part of every in_* path   |                                 |
|     | 121.4 ps) against the 80 ps kept. A window   |          | is at most 59.3 ps in A and 69.2 ps in B at  |                                 |
|     | former closed exactly to its budget would    |          | 900 MHz.                                     |                                 |
|     | fail at the slice's pins.                    |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| V2  | The skew bound is derived from sign-off's    | minor    | The specification names flat timing as the   | make flat-timing of both        |
|     | rule for registers within one level, which   |          | proof of every boundary path and the skew    | outlines at both grades         |
|     | says nothing about two levels' means. The    |          | check as a guard on the levels' means. No    |                                 |
|     | check compares each partition with the top,  |          | check between partitions was added.          |                                 |
|     | so two partitions at +47 and -47 ps both     |          |                                              |                                 |
|     | pass and differ by 94 ps on a sample         |          |                                              |                                 |
|     | channel.                                     |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| V3  | With both sides of a channel at 631 ps, the  | minor    | None in release 2.0: every channel is timed  | make flat-timing; port paths of |
|     | top keeps 2 x 631 + 35 - 1111 = 186 ps, but  |          | whole in flat timing (over 55 ps) and the    | the partitions' whole runs      |
|     | its buffers, wire, load and tree variation   |          | partitions keep over 148 ps on their ports.  |                                 |
|     | take 191 ps from the window former to group3 |          | The specification states the measured share. |                                 |
|     | (tbl_lane[1]). The same held at 800 MHz.     |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| V4  | The plan claimed 10 ps of hold in the        | minor    | The specification gives sign-off's range,    | hold items of every whole run   |
|     | partitions. Sign-off reads 8.6 ps in the     |          | 8.6 to 15 ps. Every hold slack is positive.  |                                 |
|     | window former A (scan_in[5] to               |          |                                              |                                 |
|     | u_lms.xacc_q[3]) after its own extraction.   |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| V5  | Flat timing took the port budgets' reference | minor    | The flat timing script chooses the reference | make flat-timing at both grades |
|     | from the mean over all 17,628 clk registers, |          | register from the top's registers alone      |                                 |
|     | 16.5 ps later at FF than the top's own       |          | (+9.6 ps at FF in revision A).               |                                 |
|     | 1,342. scan_in[41] hold read +3.9 ps flat    |          |                                              |                                 |
|     | against +19.8 ps in the top's run.           |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| V6  | The plan said the clock gates sample their   | minor    | Text corrected. The SRAM gates keep 448 to   | setup items of every whole run  |
|     | enables with half a period. The kit's ICG    |          | 507 ps, the table and top gates over 300 ps. |                                 |
|     | cells time ENA as setup to the rising edge   |          |                                              |                                 |
|     | over a full period: every ENA endpoint lost  |          |                                              |                                 |
|     | exactly 139 ps from 800 to 900 MHz.          |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| V7  | The thin AXI crossing in flat timing (13.8   | minor    | Text corrected. The buffers stay in release  | make flat-timing                |
|     | ps) was put down to the axi_clk tree. It     |          | 2.0, since the path meets timing; removing   |                                 |
|     | comes from 19 hold buffers on u_axi.addr_q   |          | six would give back about 170 ps at SS.      |                                 |
|     | to u_regs.d_mapped, whose hold keeps 104.6   |          |                                              |                                 |
|     | ps at FF.                                    |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| V8  | The specification cited a run record that    | minor    | Record committed with the release's figures; | runs/2026-12-23-speed-grade.rst |
|     | did not exist yet, and two 900 MHz           |          | comments corrected.                          |                                 |
|     | configurations still said 0.70 ns in a       |          |                                              |                                 |
|     | comment.                                     |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+

7 Release 2.1
=============

Release 2.1 adds ``LANE_CFG[l].GRAY`` to release 2.0's routed tops as a
functional change (specification, section 13). The plan of the change
carried four known faults, rows H1 to H4 below. One reader who had no part
in the change then had the statement of work, the change's requirements,
its plan, the specification change, the RTL change and the change script
in progress, and worked the beat of a GRAY write cycle by cycle through the
RTL, the reset of the low ``out_data`` bit through the new gates for both
polarities of the D nets, the scan chains, equivalence, the hold trim, the
frozen table and goals against the sign-off's own rules, and the new
paths' transition (rows Q1 to Q10). These cases showed no fault: the beat
at *x* + 2 with the address and data handshakes apart, the stranded write,
the reset value through the mapping gates, ``HISTOGRAM`` under GRAY, the
new registers' names and clocks, the trim's margins and the timing of the
GRAY paths. The hold of the new registers' D paths and scan links was not
worked by the reader; the sign-off runs time it. The table below lists the
faults.

+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| No. | Failing case                                 | Severity | Fix, or the reason for none                  | Covered by                      |
+=====+==============================================+==========+==============================================+=================================+
| H1  | Copying the fan-in cone of an out_data       | minor    | The script puts the mapping gates on each    | cells_added goal (98) and       |
|     | register to add the mapping brings the whole |          | low out_data register's D net, with the high | equivalence of the ECO top's    |
|     | merge with it, because a cone can only be    |          | bit's D net as its level bit, and copies     | whole runs                      |
|     | cut at registers: about 9 cells a bit, 216   |          | cones only for the GRAY registers and read   |                                 |
|     | cells and some 200 nets, against a change of |          | data bits 0, 1, 2 and 9 (38 cells).          |                                 |
|     | 60 to 100 cells.                             |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| H2  | GRAY loads at the end of the write's         | minor    | Interface section 3.4 states cycle x + 2     | bench runs gray (20 writes in   |
|     | execution cycle x and the first coded beat   |          | counted from the handshake edge, and section | traffic, each at x + 2 exactly) |
|     | leaves in cycle x + 2, while BVALID rises in |          | 4 states the stranded write.                 | and gray_reset (3 stranded      |
|     | cycle x + 4. A rule counted from the         |          |                                              | writes)                         |
|     | response, like the one for MU and ADAPT, is  |          |                                              |                                 |
|     | false by two beats.                          |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| H3  | A new cell placed under the east strip's     | minor    | On such a stop the script takes up the wires | nets_rerouted goal and the      |
|     | wiring can leave the router without access   |          | of the nets on the cells within 2 um of the  | routing and drc checks of the   |
|     | to a pin of an untouched net, which then     |          | new ones, clock nets excepted, and routes    | ECO top's runs                  |
|     | stops the detailed route.                    |          | them again, counted with the changed nets.   |                                 |
|     |                                              |          | In both outlines the router did not stop.    |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| H4  | The ECO top's own run read +45.2 ps at 900   | minor    | Flat timing fails when setup is below +20 ps | make flat-timing on both ECO    |
|     | MHz in revision A before the change, so a    |          | at either grade.                             | tops at both grades; make flat- |
|     | release bar on the runs alone passes while   |          |                                              | timing-margin-case fails on     |
|     | flat setup on the AXI crossing stays at      |          |                                              | 2.0's revision A top at 900 MHz |
|     | +13.8 ps.                                    |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| Q1  | The exceptions listed FILLER_* for the       | serious  | FILLER_* dropped, and the configurations say | frozen check of the ECO top's   |
|     | fillers that make way for new cells. The     |          | that fillers are not compared.               | runs                            |
|     | frozen check does not compare fillers, so    |          |                                              |                                 |
|     | the entry matches no change and the check    |          |                                              |                                 |
|     | fails.                                       |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| Q2  | The nets goal of 200 lies below the plan's   | serious  | The goal is the trial's figure, 249 in       | goals of the ECO top's runs     |
|     | own count of new, removed and rewired nets   |          | revision A and 250 in B, and cells_added is  |                                 |
|     | (at least 217).                              |          | the trial's 98.                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| Q3  | A write that a core reset flushed after its  | minor    | Section 3.4 states that a flushed write      | bench run ``core_reset``        |
|     | data handshake completes later with SLVERR   |          | loads nothing, and the bench expects no      | (GRAY writes with ``rst_n``     |
|     | and loads nothing, while section 3.4         |          | coded beat after a write answered SLVERR     | falling in cycles *x* - 4 to    |
|     | predicted the coded beat for every accepted  |          | (section 10, row M2).                        | *x*)                            |
|     | write. The bench would expect GRAY set after |          |                                              |                                 |
|     | such a write.                                |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| Q4  | Each GRAY register joins a top clk chain.    | minor    | The integration notes give each top chain's  | make eco-checks (scan shift     |
|     | SDFH flops invert, so a chain that gains an  |          | length after the change, from the scan shift | through every chain)            |
|     | odd number of flops returns its pattern      |          | trace of the ECO netlists.                   |                                 |
|     | inverted, and 2.0's test patterns would      |          |                                              |                                 |
|     | fail.                                        |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| Q5  | Each lane's GRAY runs about 200 um from the  | minor    | A driver beside each GRAY register and a     | electrical check of the ECO     |
|     | register strip to six gates. An INVx4 alone  |          | repeater where the register strip meets the  | top's runs                      |
|     | gives about 325 ps of transition on M2, over |          | merge strip.                                 |                                 |
|     | the 320 ps limit. The first trial read 408   |          |                                              |                                 |
|     | ps at SS on eco_gray_nor_24/A.               |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| Q6  | The plan said the mapping adds one XOR2      | minor    | Text corrected. Run record 2026-12-24-gray   | timing of the ECO top's runs    |
|     | level (25 ps). The path through the high     |          | gives the measured slack of both bits before |                                 |
|     | bit's D net gets an AND2 (or NOR2) and an    |          | and after.                                   |                                 |
|     | XOR2.                                        |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| Q7  | The partitions' views are said to stay byte  | minor    | make eco-check-partitions compares the       | make eco-check-partitions on    |
|     | for byte as in 2.0, but no target compared   |          | partitions' 18 hand-off files with release   | both outlines                   |
|     | them.                                        |          | 2.0's manifest.                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| Q8  | The frozen table named no routing layer, so  | minor    | The GRAY trunks run on M7, so no signal      | frozen check of the ECO top's   |
|     | routing was bounded by the nets goal alone.  |          | layer holds. The supply grid's V7 to M9 is   | runs                            |
|     |                                              |          | kept.                                        |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| Q9  | A spare flop on the clk root loads every     | minor    | The change uses new registers named as in    | equiv check of the ECO top's    |
|     | cycle and carries a spare's name, while the  |          | the patched netlist, on their lanes' gated   | runs                            |
|     | patched netlist's GRAY register loads        |          | clocks.                                      |                                 |
|     | through its lane's clock gate. Equivalence   |          |                                              |                                 |
|     | would fail.                                  |          |                                              |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| Q10 | The trim's start of +13.8 ps is the flat     | minor    | The change's session reads the same +13.8 ps | make flat-timing at both grades |
|     | figure, while the top's own run read +45.2   |          | on u_regs.d_mapped as flat timing did. The   |                                 |
|     | ps WNS, so the rule's 50 ps target had no    |          | run record gives the session's and flat      |                                 |
|     | stated relation to the +20 ps flat goal.     |          | timing's figures before and after.           |                                 |
+-----+----------------------------------------------+----------+----------------------------------------------+---------------------------------+


8 Release 2.2
=============

Release 2.2 replaces the top's stock clock tree with a designed trunk and
branches (floorplan description, section 7) to recover the top's hold
buffers. The plan of the change carried five known faults, rows I1 to I5
below. One reader who had no part in the change then had the statement of
work, the plan, those rows, the clock stage's script and settings, its
reports of both outlines and the hold buffer census at the clock stage,
and worked the balance rounds, the window former's lead, the trunk's
wires, axi_clk against the north branch at SS and FF, the hold of paths
between branches and the scan junctions through them (rows K1 to K8). The
reader did not have the route stages, the port constraints or the scan
chain order, and did not check the view lookups against the views, power,
cell counts or the deepest latency. The table below lists the faults with
the fix that release 2.2 carries, and the figures are those of the
release build (run 2026-12-24-clock-tree, section 4).

+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| No.  | Failing case                                 | Severity | Fix, or the reason for none                  | Covered by                      |
+======+==============================================+==========+==============================================+=================================+
| I1   | axi_clk enters at the north pin and clk at   | serious  | The crossing keeps both trees. axi_clk is    | census of the final tops; make  |
|      | the south, so a crossing path shares no      |          | strung with the branches' balance stages     | flat-timing, hold at FF         |
|      | clock cell in the slice and OCV acts on both |          | along the north channel, balanced to the     |                                 |
|      | whole trees. A top at 520 ps needs about 58  |          | north branch at SS and trimmed again on      |                                 |
|      | ps of hold at FF against 69 ps in 2.1, a     |          | extracted wires. Targets are set per census  |                                 |
|      | sixth fewer buffers. A BUFx4 chain scales    |          | class.                                       |                                 |
|      | 1.93 from FF to SS against 1.73 for the clk  |          |                                              |                                 |
|      | trunk.                                       |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| I2   | In B a group's internal tree is 277.2 to     | serious  | The clock stage balances each partition's    | clock_structure and clock_trim  |
|      | 295.6 ps and the window former's 245.3 to    |          | pin arrival plus its view's mean internal    | reports; make clock-skew at     |
|      | 255.7 ps at SS. Pins reached together leave  |          | latency at the pin's transition, not the pin | both grades                     |
|      | the partitions about 38 ps apart.            |          | arrival.                                     |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| I3   | The top's part of in_valid is 121.4 ps at a  | serious  | The window former takes no lead. With a lead | make flat-timing; in_* paths of |
|      | 43.7 ps lead, so V1 closes only below a lead |          | of 15 ps its channels to the groups kept     | the top's whole runs            |
|      | of 2.3 ps, while the window-to-group         |          | over 470 ps of setup but only 33 ps of hold  |                                 |
|      | channels need a lead of about 9 ps to keep   |          | at FF in B, and the skew check read it 26.8  |                                 |
|      | +20 ps.                                      |          | ps before the top. With none, flat timing    |                                 |
|      |                                              |          | keeps over 145 ps of setup on the west       |                                 |
|      |                                              |          | inputs and over 470 ps on the channels, and  |                                 |
|      |                                              |          | over 44 ps of hold at FF on the channels, at |                                 |
|      |                                              |          | 900 MHz. The top's part of every in_* path   |                                 |
|      |                                              |          | is within the 80 ps kept (59.3 ps in A, 69.2 |                                 |
|      |                                              |          | ps in B), so V1 closes (run                  |                                 |
|      |                                              |          | 2026-12-24-clock-tree, section 4).           |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| I4   | A group's add-compare-select loop reads      | serious  | The cause was found in the parasitics: the   | run 2026-12-24-clock-tree,      |
|      | +20.8 ps flat against +32.2 ps in the        |          | group alone under its own constraints with   | section 1                       |
|      | group's own run (A, 900 MHz), and both ends  |          | the hand-off's SPEF reads the same +20.79 ps |                                 |
|      | hang from one group pin.                     |          | as flat timing, and +28.20 ps with the sign- |                                 |
|      |                                              |          | off's own extraction. The view's pin         |                                 |
|      |                                              |          | transition moves the arrivals, not the       |                                 |
|      |                                              |          | slack. Nothing in the top mends it.          |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| I5   | Three top clk chains cannot each stay in one | minor    | The chains are stitched again after the tree | clock_structure report; census; |
|      | branch. The east strip's registers lie on    |          | by branch and by leaf, the latest leaf       | make scan-shift-all; hold in    |
|      | four group branches and the chain crosses    |          | first, and the clock stage reports each      | shift mode of the whole runs    |
|      | between them.                                |          | chain's links to a later leaf: one in A      |                                 |
|      |                                              |          | (15.5 ps at FF) and two in B (6.5 ps at      |                                 |
|      |                                              |          | most), against hundreds before.              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| K1   | Balance stages are whole BUFx12 (about 29 ps | serious  | Mended. The stages are BUFx2 in LVT (about   | clock_structure and clock_trim  |
|      | at SS, 15.5 ps at FF), and a stage is added  |          | 18 ps at SS), added one a round, and trimmed | reports; make clock-skew        |
|      | where the rest exceeds half a stage. Means   |          | by swaps to SLVT or RVT to within 3 ps of    |                                 |
|      | end up to 14 ps over the target and the      |          | the target where the stages allow, within 5  |                                 |
|      | spread of the clk register means at the      |          | ps after the route stage.                    |                                 |
|      | clock stage is 24.8 ps at SS in A and 25.5   |          |                                              |                                 |
|      | ps in B.                                     |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| K2   | The window former's lead is fixed at 15 ps   | serious  | Mended: the lead is now none (I3), and the   | clock_trim report; make         |
|      | and is delivered as 8.7 ps in A and 1.2 ps   |          | route stage's trim brings the window former  | flat-timing; make clock-skew    |
|      | in B, since the coarse stages of K1 decide   |          | within 5 ps of the target in both outlines.  |                                 |
|      | it.                                          |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| K3   | The clock stage balances on placement        | serious  | Mended. The route stage measures the means   | clock_trim report of the route  |
|      | estimates of every clock wire as single-     |          | on extracted wires and trims the stages      | stage; census; make clock-skew  |
|      | width M5, while the trunk is routed double-  |          | again by flavor swaps, which move no cell    |                                 |
|      | width on M6 and M7. Routing then moves the   |          | and no wire, ahead of the repair on those    |                                 |
|      | groups' branches against their groups, and   |          | wires. The estimate differed by up to 40 ps  |                                 |
|      | no later stage balances again. At the final  |          | on the north branch and axi_clk, and         |                                 |
|      | top of A the partition-output class rose     |          | set_wire_rc could not correct it.            |                                 |
|      | from 16 buffers at the clock stage to 401.   |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| K4   | axi_clk is balanced at SS only: 4.4 ps early | serious  | Partly mended. axi_clk's stages are trimmed  | make clock-skew (axi_clk line); |
|      | at SS and 18.6 ps early at FF in A against   |          | on extracted wires to within 3 ps of the     | census (AXI crossing)           |
|      | the north branch. About 11 to 13 BUFx12      |          | north branch at SS, but the string of small  |                                 |
|      | stand in series at its root, the form that   |          | stages scales more from FF to SS than the    |                                 |
|      | I1 asked to avoid.                           |          | branches, so axi_clk comes 16 to 20 ps       |                                 |
|      |                                              |          | before the top's clk registers at FF.        |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| K5   | Top-to-top paths between the north branch    | minor    | Open. Report the hold need per pair of       | census (top registers 93 in A,  |
|      | and a group branch share only the trunk      |          | branches and put registers fed from several  | 346 in B at the final tops of   |
|      | root, so about 25 ps of OCV acts on their    |          | branches on the one that shortens their      | release 2.2)                    |
|      | hold at FF.                                  |          | unshared clock.                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| K6   | The scan class is 174 buffers in A at the    | serious  | Mended. The chains are stitched again in     | census; make scan-shift-all     |
|      | clock stage against the target of 170, and   |          | clock order (I5), which took the class to 10 |                                 |
|      | 439 at the final top, 265 of them on 1,015   |          | in A and 6 in B at the final tops of release |                                 |
|      | links inside the north branch, whose tree    |          | 2.2 (2.1: 339 and 327).                      |                                 |
|      | has 49.7 ps of skew. Junctions between group |          |                                              |                                 |
|      | branches need up to 36 ps at FF.             |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| K7   | The trunk's slew is not bounded: the stage   | minor    | Open. Report and bound the slew at the east  | clock_structure report          |
|      | across the 178 um crossing wire takes 84 ps  |          | buffer and each tap, and size the crossing   |                                 |
|      | against 29 ps for a short stage.             |          | driver.                                      |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| K8   | The trunk's middle took the groups in        | minor    | The groups are sorted north to south by      | clock stage of both outlines    |
|      | database order, and clock gates behind       |          | place, and registers are found below each    |                                 |
|      | another gate are not traced.                 |          | branch root through buffers, inverters and   |                                 |
|      |                                              |          | clock gates. Gates behind a gate get no tree |                                 |
|      |                                              |          | of their own yet.                            |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+


9 Release 3.0
=============

Release 3.0 closes each outline's one layout at 1 GHz and signs it off at
1000, 900 and 800 MHz (specification, section 9.4). The grade's plan
carried four known faults, rows J1 to J4 below. One reader who had no part
in the work then had the statement of work, the plan, the measurements of
release 2.2 at 1 GHz and the closure plan by class (run
2026-12-24-grade-1000mhz, sections 1 and 3), and worked the budgets across
the boundaries and corners, the scan port budgets, the window former's
hold margin, the groups' area and power headroom, the SLVT share, the
clock structure's slew bound and the two-cycle neighbour rule (rows L1 to
L5). The reader found no fault in the grade's arithmetic, the register
means, shift mode or the SLVT share, and did not check the causes of the
flat-timing gap, RTL options for the loop, routing, IR drop or revision
B's channels after growth. The table below lists the faults with the fix
that release 3.0 takes.

+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| No.  | Failing case                                 | Severity | Fix, or the reason for none                  | Covered by                      |
+======+==============================================+==========+==============================================+=================================+
| J1   | A group closed to +20 ps in its own run      | serious  | Found and mended in the flow. The layout     | run 2026-12-24-grade-1000mhz,   |
|      | reads less flat: at 900 MHz in A the branch- |          | flow's extraction prices the metal on the    | sections 2 and 5; make flat-    |
|      | metric path reads +46.6 ps in the group's    |          | layers above and below a wire higher than    | timing at the three grades; the |
|      | run and +20.8 ps flat, the add-compare-      |          | the sign-off's and reads 10.3% more          | group's whole runs              |
|      | select loop +32.2 and +24.2 ps. Closed to    |          | capacitance (8.1 ps on the loop); the hand-  |                                 |
|      | +20 ps at 1 GHz, the branch metrics would    |          | off's SPEF now comes from the extraction     |                                 |
|      | read about -6 ps flat.                       |          | that the sign-off times and equals it net    |                                 |
|      |                                              |          | for net. The layout's timer adds 17.4 ps to  |                                 |
|      |                                              |          | an OA33x2 whose three inputs share one net,  |                                 |
|      |                                              |          | which the sign-off's timer reads by the      |                                 |
|      |                                              |          | library arc; synthesis now maps cells with   |                                 |
|      |                                              |          | joined inputs to smaller cells of the same   |                                 |
|      |                                              |          | function (1,358 in a group). The trial       |                                 |
|      |                                              |          | layouts read +44.1 ps (A) and +47.4 ps (B)   |                                 |
|      |                                              |          | flat at 1 GHz.                               |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| J2   | The starting point quoted release 2.0's top  | minor    | Release 2.2's layouts of both outlines were  | run 2026-12-24-grade-1000mhz,   |
|      | and left out revision B, whose top reads     |          | timed at 1 GHz by class before any change.   | section 1                       |
|      | about +5 ps and group about -69 ps at 1 GHz. |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| J3   | Not every port budget loses 111 ps: the AXI  | minor    | The grade table gives the inside figures of  | port paths of the 1000 MHz      |
|      | ports lose 222 ps (937 ps inside becomes 715 |          | every port class (specification, section     | whole runs                      |
|      | ps) and each side of a channel 55.5 ps.      |          | 9.4).                                        |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| J4   | The grade table left out the reset bound,    | minor    | Row of the rst_n maximum delay added; the    | max-delay item of the top's     |
|      | and the window former's 30 ps margin was     |          | in_* margin measured against release 2.2's   | 1000 MHz runs; the window       |
|      | read as one on clk, while it is on the in_*  |          | tree (row L2).                               | former's hold repair report     |
|      | ports against clk.                           |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| L1   | Budgets of 0.64 and 0.58 ns on a partition's | serious  | Each chain starts and ends at the flops      | scan paths of the top's whole   |
|      | scan pins change no path that the top or     |          | nearest its scan pins, which shortens the    | runs at 1000 MHz; make flat-    |
|      | flat timing measures: the top's route from   |          | partition's side of the path, and the        | timing                          |
|      | its south scan pin to a group's scan pin     |          | partitions' scan pins take 0.56 + 0.2 ns and |                                 |
|      | takes 193.1 ps (A) and 195.0 ps (B), and the |          | 0.5 + 0.2 ns outside in functional mode, the |                                 |
|      | group's own scan paths keep over +90 ps      |          | measured share of the top, and 25 ps of it   |                                 |
|      | under either budget. The top's -23.8 ps      |          | for hold. The scan paths of the trial tops   |                                 |
|      | stays.                                       |          | keep over +64.8 ps flat.                     |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| L2   | The in_* margin was to be set from 2.2's     | serious  | The measured difference is floored at zero   | make flat-timing at FF; census  |
|      | top, which the new clock stage replaces. In  |          | and the trim's tolerance of 5 ps added, so   | of the final top                |
|      | B the window former may land 11.7 ps later   |          | the in_* ports keep a margin of 5 ps beyond  |                                 |
|      | than measured, leaving about -1.7 ps of flat |          | the 10 ps of every partition path. Their     |                                 |
|      | hold at FF on up to 193 ports, and the top   |          | hold is timed flat at FF again on the        |                                 |
|      | has room for only 66 (A) and 92 (B) more     |          | rebuilt top, and any hold cell behind the    |                                 |
|      | hold buffers. The count was also overstated: |          | west port buffers is counted in the top's    |                                 |
|      | the in_* ports hold 1,078 and 1,177 of the   |          | census.                                      |                                 |
|      | port class, the cfg_* inputs the rest.       |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| L3   | The group's growth has no source of area:    | serious  | The group's hold cells are cut instead:      | utilisation of the group's      |
|      | the hold buffers that the in_* margin frees  |          | chains stitched again in the order of the    | whole runs; make check-final-   |
|      | are in the window former. Group A has 100.3  |          | tree's leaves (287 scan hold cells to 21)    | group                           |
|      | um2 below 50.0%, and synthesis at 1.0 ns     |          | and the kit's delay cells freed for hold     |                                 |
|      | already takes 23.5 um2 of it; B has 122.8    |          | repair (836 hold cells to 393). The trial    |                                 |
|      | um2 below 56%.                               |          | group of A stands at 49.66%, B at 55.11%.    |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| L4   | The groups' own power goals bind before the  | serious  | Each trial is judged against the levels' own | power goals of every level's    |
|      | slice's: 2.2's groups read 18.69 and 18.76   |          | goals. The trial groups draw 20.74 and 20.79 | whole runs at the three grades  |
|      | mW at 900 MHz against 19.6 mW, about 1 mW of |          | mW at 1 GHz against 21.8 mW, the window      |                                 |
|      | room a group at 1 GHz, while the plan        |          | formers 45.93 and 45.95 mW against 49.2 mW.  |                                 |
|      | allowed the slice 7 mW.                      |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| L5   | A bound of 60 ps on the trunk buffers and    | minor    | The clock stage sizes every clock cell of    | clock_structure and clock_trim  |
|      | taps misses clock nets that exceed it: the   |          | the top up to the partitions' pins, balance  | reports of the top              |
|      | window former's pin in B reads 73.7 ps       |          | stages included, and repeats a branch root   |                                 |
|      | behind a small balance stage, and group 0's  |          | that its largest size cannot bring within    |                                 |
|      | tap 63.2 ps behind the east trunk buffer.    |          | the bound. The crossing between the groups,  |                                 |
|      |                                              |          | which no cell can stand under, stays over    |                                 |
|      |                                              |          | the bound (63.4 ps in A and 63.7 ps in B at  |                                 |
|      |                                              |          | best) and is listed.                         |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+

10 Core reset and the AXI slave
===============================

The AXI slave learned of a core reset later than the logic behind it,
which gave the faults M1 to M3 at the AXI port, and the bench's reset-edge
checks could not fail on them (M4). The repair gives the slave its own view
of the core reset from the synchronizer's output and lets the register file
answer every access passed to it (specification, section 7.2). One reader
who had no part in the repair then had the requirements, the reset timing
of section 7.2 and the RTL, and worked handshakes from S - 4 to S + 4 on
both clk phases beside core resets of 1 and 3 cycles, AXI resets alone and
overlapping a core reset, split writes and table accesses through directed
simulation (rows M5 and M6). The reader found the reset window, the held
accesses, the first access after a reset, the split write and the request
handshake without fault, and did not check gate-level simulation, the
static timing of the slave's view, the synchronizer's metastable case or
scan mode. The table below lists the faults with their fixes.

+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| No.  | Failing case                                 | Severity | Fix, or the reason for none                  | Covered by                      |
+======+==============================================+==========+==============================================+=================================+
| M1   | The slave saw the core reset on the same     | serious  | The slave's view of the core reset rises     | ready check of every bench run; |
|      | edge as the register file and set its ready  |          | with the synchronizer's output in cycle S +  | bench run core_reset            |
|      | signals an axi_clk cycle ahead. With the     |          | 1 and falls a cycle after the partitions'    |                                 |
|      | slave idle in gap-free traffic and rst_n     |          | reset ends, and a ready signal is set only   |                                 |
|      | first sampled low at edge S, AWREADY and     |          | while the view is low. Every ready signal is |                                 |
|      | WREADY stayed high in cycles S + 3 and S +   |          | low from S + 3 to T + 7 (specification,      |                                 |
|      | 4, and a LANE_THR write presented at S + 3   |          | section 7.2).                                |                                 |
|      | was taken at S + 5, inside the reset, and    |          |                                              |                                 |
|      | answered SLVERR.                             |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| M2   | A write whose EXEC cycle x came before the   | serious  | The register file's request handshake runs   | bench run core_reset (GRAY      |
|      | register file's reset, with rst_n falling in |          | on through a core reset and answers every    | writes with rst_n falling in    |
|      | cycle x - 1 or x - 2, loaded GRAY, two beats |          | access passed to it, OKAY when it executed   | cycles x - 4 to x)              |
|      | left with the new coding, and the reset then |          | it. The slave's response follows core_ack    |                                 |
|      | cleared core_ack, so the slave answered      |          | alone.                                       |                                 |
|      | SLVERR.                                      |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| M3   | After a core reset of 1 to 3 cycles the      | serious  | A ready signal is set a cycle after its      | bench run reset_access (core    |
|      | register file's reset begins only after      |          | valid is seen and not while the slave's view | resets of 1 to 10 cycles on     |
|      | rst_n has risen, so a write presented in the |          | of the reset is high, so the access is taken | both clk phases, LANE_THR and   |
|      | first axi_clk cycle after the rise met it    |          | 5 axi_clk cycles after it is presented and   | table writes)                   |
|      | and was answered SLVERR, and the register    |          | served. An access taken at edge S + 2 or S + |                                 |
|      | kept its reset value.                        |          | 3 is held and passed on after the reset.     |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| M4   | The bench's reset-edge read counted SLVERR   | serious  | The sweep predicts the handshake edge, the   | bench run reset_access          |
|      | as a flushed read at every offset, also for  |          | response, the data and the read-back of an   |                                 |
|      | reads presented after rst_n had risen, and   |          | ID read, a LANE_THR write and a table write  |                                 |
|      | its first-access sweep used core resets of 6 |          | from S - 7 to S + 5, with SLVERR only where  |                                 |
|      | to 9 cycles only, so no outcome could fail   |          | section 7.2 gives it.                        |                                 |
|      | M3.                                          |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| M5   | Review of the repair: a table write that the | serious  | The window former starts no table access in  | bench run reset_access (table   |
|      | window former served in the last cycles      |          | its own reset, and the register file drops a | writes beside core resets of 1  |
|      | before its own reset, with the write taken   |          | waiting table access only from the third     | to 3 cycles)                    |
|      | at S - 2 or S - 1, had loaded the 256x32 but |          | cycle of the reset, when the last            |                                 |
|      | was answered SLVERR, since the register file |          | acknowledge has arrived. A table write       |                                 |
|      | dropped a waiting table access as soon as    |          | answered SLVERR loads nothing.               |                                 |
|      | its reset rose.                              |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
| M6   | Review of the repair: a slice powered up     | minor    | None in the design, since each reset clears  | four-state reset check (both    |
|      | with one reset alone can start the slave or  |          | its own side of the handshake. The           | resets at power-up)             |
|      | the register file with half a request        |          | integration notes (section 4.1) require both |                                 |
|      | handshake, and the slave then never raises a |          | resets at power-up.                          |                                 |
|      | ready signal.                                |          |                                              |                                 |
+------+----------------------------------------------+----------+----------------------------------------------+---------------------------------+
