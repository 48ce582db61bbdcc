# gonolek-mlse

One slice of a four-lane crosstalk-aware MLSE detector for a 400G WDM PAM4
optical DSP, built in ASAP7 and signed off at 800 and 900 MHz from one layout
of each outline. Every cycle the slice takes six 8-bit
equalized samples per lane on the west edge and delivers six 2-bit decisions
per lane on the east edge, exactly 290 cycles later. Each lane is cut into
overlapping 128-symbol windows, and each window is decoded by a 4-state
Viterbi trellis whose branch metrics subtract a crosstalk term chosen by the
neighbor lanes' tentative decisions. An LMS estimator adapts the level and
crosstalk tables, and a 32-bit AXI4-Lite port on the north edge reaches the
configuration, the tables and the statistics.

The slice is hardened as a top (`mlse_slice`) over two partitions: the window
former (`mlse_window`, 9 macros) and four copies of the lane group
(`mlse_group`, 3 macros each), 21 SRAM macros in all.

![Routed slice, revision A](doc/slice_layout.png)

The picture is the routed top of revision A in version 2.1, made by `make eco-picture` in the build of commit f7b3d81.

## Status

The main line is working towards version 2.2, which keeps version 2.1's
function, partitions, pins and outline and lays the top out again with a
designed clock trunk and branches, to recover most of its 2,546 (A) and
2,440 (B) hold buffers (design review, section 8; run record
runs/2026-12-24-clock-tree.rst). Version 2.1's Gray coding is folded into
the sources, and its bench and model are those of 2.1. In a trial build of
the main line the final tops hold 1,204 (A) and 1,076 (B) hold buffers
(targets at most 1,528 and 1,464) with no DRC marker, and 7,957 and 7,701
cells against 9,161 and 8,997. A whole run of the trial top of revision A
at 900 MHz passed 30 checks with setup at +124.8 ps (2.1: +59.4 ps), and
missed the power goal by 0.15 mW (118.97 mW against 2.1's 118.82 mW). The
scan class (439 and 210, targets 170 and 164) misses its target, the
balance is made on placement estimates only, and no clean `make signoff`
of version 2.2 has run. **Version 2.2 is not signed off**, and signoff/pending lists what
stands open. Version 2.1, below, is the last signed-off release.

Version 2.1, built from commit f7b3d81 (release notes in doc/release_notes.rst).
It adds `LANE_CFG[l].GRAY`, which makes a lane deliver Gray codes, and
reads 0x4D4C0104 from `ID` (interface description, section 3.4). The change
is made on version 2.0's routed top of each outline by one script
(eco/release_2_1.tcl), which adds 98 cells, removes 19 dead gates and, in
revision A, two surplus hold buffers on the AXI crossing, and leaves the
partitions, pins, outline, clock tree and every other cell as they were
(run record runs/2026-12-24-gray.rst). Latency (290 cycles) and throughput
are those of version 2.0. In commit f7b3d81 the RTL, model and bench of 2.1
are the patch eco/release_2_1.patch on a copy of version 2.0's; the main
line holds them in the sources.

Both outlines are **signed off** at every level and both grades. `make
signoff`, run from a clean checkout of commit f7b3d81 with an empty build
folder, rebuilt version 2.0's layouts, made the change on both outlines
and ended with SIGNOFF PASS in all twelve whole runs (the partitions and
the changed tops, two outlines, two grades: 28, 28 and 31 checks), and
every project check passed on the changed tops, flat timing with at least
+20 ps of setup and clock skew at both grades. Version 2.0's tops were
built but not run whole, since 2.1 ships the changed tops. `make
release` then applied the release bars to the same layouts, and all
twelve passed (29, 29 and 32 checks). `make power-sustained` ran on both
outlines at both grades.
CI (`.ci/run`) passed from a clean clone of that commit with an empty
HOME (35 steps, beside the sign-off runs).

The table below compares the targets with both outlines of version 2.1,
from the runs and checks of that build (figures in `runs/signoff.csv`).
Timing is the worst functional slack at SS (setup) and FF (hold) with 5%
OCV, and drop the worse rail at the workload. Where a row gives two grades,
900 MHz comes first.

| Target | Revision A | Revision B | Source |
|---|---|---|---|
| 900 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup +32.2 ps group, +137.6 ps window, +59.4 ps top | +41.8 ps, +153.4 ps, +63.0 ps | whole runs NAME_900mhz, top mlse_slice_eco_900mhz |
| 800 MHz, the same conditions | +171.2 ps, +256.4 ps, +198.4 ps | +180.8 ps, +254.6 ps, +202.0 ps | whole runs NAME, top mlse_slice_eco |
| hold at FF with 8 ps uncertainty (both grades) | +10.5 ps group, +8.6 ps window, +9.7 ps top | +12.2 ps, +14.9 ps, +12.2 ps | the same runs |
| setup at least +20 ps at every level and grade | lowest +32.2 ps | lowest +41.8 ps | goal `setup_slack_ns` |
| flat timing of the whole slice, setup at least +20 ps, hold met | func SS setup +20.8 / +159.8 ps, hold +28.2 (SS), +9.6 ps (FF) | +31.3 / +170.3 ps, +27.3, +12.3 ps | `make eco-grade-checks CHECK_GRADE=...` |
| power at the workload: slice at most 125 mW (900) and 154 mW (800) | 118.82 / 105.97 mW; group 18.69 / 16.67, window 41.86 / 37.35 | 119.11 / 106.23 mW; 18.76 / 16.73, 41.80 / 37.30 | goal `power_mw` |
| Gray coding from cycle x + 2 of the write, GRAY cleared by a core reset and kept over an AXI reset | every beat as the model, 20 writes in traffic at x + 2 exactly | the same bench | bench runs `gray`, `gray_reset` on RTL and the changed netlists |
| change: cells added, moved, resized; nets rerouted | 98, 0, 0; 249 | 98, 0, 0; 250 | goals and `frozen` of the changed top's runs |
| clock skew between partitions and top, bound 47.6 ps (900) and 54.5 ps (800) | means -44.5 to -10.9 ps | -32.5 to +5.4 ps | `make eco-grade-checks` |
| six decisions per lane per cycle (4.8 and 5.4 GBd per lane) | 6000 lane decisions per 1000 cycles | 6000 | bench run `workload` of each run |
| fixed latency, at most 300 cycles | 290 cycles on every symbol of every lane, GRAY set or clear | 290, cycle for cycle the same | bench runs `workload`, `gray`, `gray_reset` |
| about 116,000 placed cells, 21 SRAMs | 115,513 cells (4 x 22,771 + 15,268 + 9,161), 21 SRAMs | 115,856 (4 x 22,787 + 15,711 + 8,997) | sign-off figure `placed_cells` |
| SLVT at most 32% of cells | 2.6% group, 0.7% window, 0.8% top | 5.1%, 1.1%, 3.3% | `scripts/vt_share.py` on the final netlists |
| utilization 50% per partition (B: at most 56%) | 49.3% group, 49.3% window | 54.8%, 54.1% | sign-off figure `utilisation_pct` |
| near-square die, 50% outline at most 57,000 um2 | 249 x 226.4 um, 56,374 um2 | 249 x 208.2 um (91.96% of A's height) | goal `die_area_um2`; `make check-revision` |
| channels at most 12 um (B: 10 um) | west 8.976 um (plus a 3.024 um buffer strip), east 12.000, north 8.400 | east 10.000, north 5.200 | `make eco-checks`, `eco-check-revision` |
| full scan, chains of at most 600 flops | top chains 450, 446, 446 and 86 | the same | `make eco-checks` (scan shift through every chain) |
| static IR drop within 3% per rail (1% partition, 2% top) | 0.23% group, 0.17% window, 1.08% top at 900 MHz | 0.23%, 0.17%, 1.18% | sign-off check `ir` |
| DRC, LVS, antennas, routing | clean at every level | clean | sign-off checks |
| outlines, pins and north order as in 1.1 | 3 outlines and 1,273 pins, shape for shape | the same | `make eco-check-release-pins` |
| hand-off views read back, and refused when damaged | LEF, Liberty and GDS of every level agree; top on its partitions' views met; every damaged view fails | the same | `make eco-check-handoff`, `eco-check-handoff-bad` |

What is open: no sign-off item. The limits of the work are listed in the
release notes (sections 1 and 7): the window former's west input budget
still rests on spare slack (design review, row V1) and waits for its next
layout, as do the top's share of a channel and the skew bound (V2, V3);
flat setup at 900 MHz in revision A is +20.8 ps, inside a group's
add-compare-select loop that the change cannot reach; revision A's window
former is 44.5 ps before the top at SS against the 47.6 ps bound; every
figure that involves the SRAMs' abstract, typical-only views is an
estimate; two top mutants survive the bench without changing any port;
sign-off's DRC samples each level's GDS; capture mode is not timed as a
mode of its own.

Earlier releases are built from their own commits: version 1.0 from
5733773, version 1.1 from 4efc9b6, version 1.2 from fdc346e and version 2.0
from 71430c7 (`make signoff` there), whose
runs/signoff.csv and release notes hold their figures. The tags v1.0 and
v1.1 do not travel with a clone.

## Use

| Command | What it does |
|---|---|
| `make check` | the checks of every landing, as CI runs them (`.ci/run` calls it) |
| `make signoff` | both outlines from RTL to GDS, release 2.1's change on both tops, the sign-off command on the partitions and the changed tops at every outline and grade (figures recorded), and the project's own checks on both |
| `make eco-gds`, `make eco-picture` | the patched copy, its top's synthesis and the change of the routed top with its GDS and pictures (`REVISION=B` for revision B) |
| `make eco-handoff`, `make eco-checks`, `make eco-grade-checks` | the changed top's hand-off, its scan and floorplan checks, and flat timing and clock skew at `CHECK_GRADE` |
| `make release` | the sign-off command with its release bars on every level, outline and grade |
| `make power-sustained` | each level's power over the workload's steady stretch at both grades (`REVISION=B` for revision B) |
| `make timing-classes` | a level's endpoint slacks of its last sign-off run grouped by path class (`CHECK_GRADE=800mhz` for the slower grade) |
| `make power-units` | the power of each level's last sign-off run by class, unit and widest register |
| `make check-release-pins` | every level's abstract against version 1.1's outline and pin shapes (`REVISION=B` for revision B) |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of every level under `build/handoff/` (`REVISION=B`: `build/handoff-B/`), with a manifest of the commit |
| `make check-handoff` | reads the hand-off views back: LEF against Liberty and GDS, each model timed alone, the top timed on its partitions' views |
| `make bench` | the slice testbench on the RTL, every run |

The project needs the sign-off command `signoff` (version 1.6d), which
judges every level, and the tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` may be a link to a
cache folder, and every result can be rebuilt from the committed files:
`make signoff` builds both outlines' layouts and changes in about 10 minutes
on 15 cores and then runs the twelve sign-off runs one at a time, each
changed top's taking about 15 minutes and each partition's about 5 (2 hours
10 minutes in all for the build of version 2.1).

## Contents

| Folder | Contents |
|---|---|
| `eco/` | release 2.1's patch, change script and frozen-layout exceptions, the hand-off checksums of versions 1.0 to 2.1, and 1.1's outlines and pin shapes |
| `doc/` | specification, interface (ports, registers, ordering rules), design review, floorplan, integration notes, release notes |
| `rtl/`, `macros/` | the RTL, one module per file, and the SRAM models with the macros' LEF pins |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `constraints/` | the constraints of each level in functional and scan shift modes, and the speed grades' periods and budgets |
| `flow/` | the layout flow: setup, floorplan, clock and ECO files per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their good and bad cases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, hooks and tool versions |
