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

The picture is the routed top of revision A in version 2.2, made by `make picture-top` in the build of commit a13f087.

## Status

The main line is working towards version 3.0, which closes each outline's
one layout at 1 GHz and signs it off at 1000, 900 and 800 MHz
(specification, section 9.4; design review, section 9; run record
runs/2026-12-24-grade-1000mhz.rst). It is not signed off yet. The trial
layouts of both outlines meet timing at 1000 MHz in flat timing (setup
+49.1 and +43.4 ps, hold met at FF). In earlier rounds the partitions'
whole runs at 1000 MHz passed every check but the record of the new
grade, and a top of revision A every check but those that wait on that
record. Open: the last round's window former of revision A keeps three
router violations at one SRAM pin; the top's clock crossing between the
groups reads 63 to 69 ps at SS against the aim of 60 ps; the 900 and
800 MHz grades were not run on the new layouts. Version 3.0 rebuilds the
partitions, so `make check-partitions` no longer compares their views with
version 2.0's manifest; from version 3.0 on it holds them to 3.0's own
manifest, and it stays out of `make signoff` until that manifest is
committed. The released version is 2.2, described below.

Version 2.2, built from commit a13f087 (release notes in doc/release_notes.rst).
It keeps version 2.1's function, partitions, pins, outline and floorplan,
and lays the top out again with a designed clock trunk and branches, so
that the top holds 662 (A) and 916 (B) hold buffers against version 2.1's
2,546 and 2,440 (run record runs/2026-12-24-clock-tree.rst; design review,
section 8). Version 2.1's Gray coding (`LANE_CFG[l].GRAY`, `ID` 0x4D4C0104)
is now part of the sources. Latency (290 cycles) and throughput are those
of version 2.0. The clock structure of each outline is drawn in
doc/layout/mlse_slice-A-clock.png and mlse_slice-B-clock.png (`make
clock-picture-top`).

Both outlines are **signed off** at every level and both grades. `make
signoff`, run from a clean checkout of commit a13f087 with an empty build
folder, built both outlines and ran the twelve whole runs and every
project check. Ten runs ended SIGNOFF PASS (partitions 28 checks, tops at
900 MHz 31). The two 800 MHz tops passed 30 checks each and failed goals
and record only on two rows of signoff/pending that nothing failed under
any more; the rows were removed (commit 0080dee, no layout input changed).
`make release` then applied the release bars to the same layouts, and
all twelve passed (29 checks each partition, 32 each top). Every project check passed on both outlines: flat timing with
at least +20 ps of setup and clock skew at both grades, scan shift through
every chain, the reset check on the routed netlists, pins, hand-off
read-back and its bad case, the partitions' views against version 2.0's
manifest, and the census. `make power-sustained` ran on both outlines at
both grades. CI (`.ci/run`) passed from clones of commits a13f087 and 5c90627 with an
empty HOME (31 steps, 20 and 30 minutes, beside the sign-off and release
runs, so over its 20-minute aim in the second).

The table below compares the targets with both outlines of version 2.2,
from the runs and checks of that build (figures in `runs/signoff.csv`).
Timing is the worst functional slack at SS (setup) and FF (hold) with 5%
OCV, and drop the worse rail at the workload. Where a row gives two grades,
900 MHz comes first.

| Target | Revision A | Revision B | Source |
|---|---|---|---|
| 900 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup +32.2 ps group, +137.6 ps window, +87.2 ps top | +41.8 ps, +153.4 ps, +115.7 ps | whole runs NAME_900mhz |
| 800 MHz, the same conditions | +171.2 ps, +256.4 ps, +226.2 ps | +180.8 ps, +254.6 ps, +254.7 ps | whole runs NAME |
| hold at FF with 8 ps uncertainty (both grades) | +10.5 ps group, +8.6 ps window, +7.7 ps top | +12.2 ps, +14.9 ps, +7.0 ps | the same runs |
| setup at least +20 ps at every level and grade | lowest +32.2 ps | lowest +41.8 ps | goal `setup_slack_ns` |
| flat timing of the whole slice, setup at least +20 ps, hold met | func SS setup +20.8 / +159.8 ps, hold +28.2 (SS), +9.4 ps (FF) | +31.3 / +170.3 ps, +5.7, +7.4 ps | `make flat-timing CHECK_GRADE=...` |
| power at the workload: slice at most 125 mW (900) and 154 mW (800), and no higher than 2.1's | 118.78 / 105.93 mW (2.1: 118.82 / 105.97) | 119.08 / 106.21 mW (2.1: 119.11 / 106.23) | goal `power_mw` |
| top hold buffers: partition outputs at most a quarter of 2.1's, scan at most half, all at most 60% | 279, 10, 662 (limits 358, 170, 1,528) | 235, 6, 916 (342, 164, 1,464) | `make census` |
| partitions' register means within 20 ps of the top's at SS and FF; skew bound 47.6 ps (900) and 54.5 ps (800) | -16.9 to +8.4 ps | -13.5 to +9.2 ps | `make clock-skew` |
| deepest top register at SS (aim below 550 ps) | 522.2 ps (2.1: 652.8) | 515.0 ps (2.1: 594.4) | `make clock-skew` |
| six decisions per lane per cycle (4.8 and 5.4 GBd per lane) | 6000 lane decisions per 1000 cycles | 6000 | bench run `workload` of each run |
| fixed latency, at most 300 cycles | 290 cycles on every symbol of every lane, GRAY set or clear | 290, cycle for cycle the same | bench runs `workload`, `gray`, `gray_reset` |
| about 116,000 placed cells, 21 SRAMs | 113,769 cells (4 x 22,771 + 15,268 + 7,417), 21 SRAMs | 114,464 (4 x 22,787 + 15,711 + 7,605) | sign-off figure `placed_cells` |
| SLVT at most 32% of cells | 2.6% group, 0.7% window, 2.3% top | 5.1%, 1.1%, 5.7% | `scripts/vt_share.py` on the final netlists |
| utilization 50% per partition (B: at most 56%) | 49.3% group, 49.3% window | 54.8%, 54.1% | sign-off figure `utilisation_pct` |
| near-square die, 50% outline at most 57,000 um2 | 249 x 226.4 um, 56,374 um2 | 249 x 208.2 um (91.96% of A's height) | goal `die_area_um2`; `make check-revision` |
| channels at most 12 um (B: 10 um) | west 8.976 um (plus a 3.024 um buffer strip), east 12.000, north 8.400 | east 10.000, north 5.200 | `make check-final-top`, `check-revision` |
| full scan, chains of at most 600 flops | top chains 447, 447, 448 and 86 | the same | `make scan-shift-all` |
| static IR drop within 3% per rail (1% partition, 2% top) | 0.23% group, 0.17% window, 1.08% top at 900 MHz | 0.23%, 0.17%, 1.18% | sign-off check `ir` |
| DRC, LVS, antennas, routing | clean at every level | clean | sign-off checks |
| outlines, pins and north order as in 1.1 | 3 outlines and 1,273 pins, shape for shape | the same | `make check-release-pins` |
| partitions as released | 16 views other than GDS equal version 2.0's | the same | `make check-partitions` |
| hand-off views read back, and refused when damaged | LEF, Liberty and GDS of every level agree; top on its partitions' views met; every damaged view fails | the same | `make check-handoff`, `check-handoff-bad` |

What is open: no sign-off item, and signoff/pending is empty. The limits
of the work are listed in the release notes (sections 1 and 8): `axi_clk`
comes 16 to 20 ps before the top's `clk` registers at FF and the top
registers' hold buffers rose on paths between branches (design review,
section 8, rows K4 and K5); the slice's power is below version 2.1's by only 0.03 to
0.04 mW; flat setup at 900 MHz in revision A is +20.8 ps, on a
branch-metric path inside the groups that the top cannot reach; the top's
share of a channel and the skew bound rest on spare slack (V2, V3); every
figure that involves the SRAMs' abstract, typical-only views is an
estimate; two top mutants survive the bench without changing any port;
sign-off's DRC samples each level's GDS; capture mode is not timed as a
mode of its own; no bench run makes a `LANE_CFG` write that a core reset
flushes (design review, section 7, row Q3).

Earlier releases are built from their own commits: version 1.0 from
5733773, version 1.1 from 4efc9b6, version 1.2 from fdc346e, version 2.0
from 71430c7 and version 2.1 from f7b3d81 (`make signoff` there), whose
runs/signoff.csv and release notes hold their figures. The tags v1.0 and
v1.1 do not travel with a clone.

## Use

| Command | What it does |
|---|---|
| `make check` | the checks of every landing, as CI runs them (`.ci/run` calls it) |
| `make signoff` | both outlines from RTL to GDS, the sign-off command on every level at every outline and grade (figures recorded), and the project's own checks on both |
| `make picture-top`, `make clock-picture-top` | the top's layout pictures and the picture of its clock trunk and branches (`REVISION=B` for revision B) |
| `make flat-timing`, `make clock-skew`, `make census` | flat timing and clock skew of the slice at `CHECK_GRADE`, and the top's hold buffers by cause |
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
`make -j3 signoff` builds both outlines' layouts in about 12 minutes on
15 cores and then runs the twelve sign-off runs one at a time, each top's
taking about 25 minutes and each partition's about 5 (2 hours 6 minutes in
all for the build of version 2.2).

## Contents

| Folder | Contents |
|---|---|
| `eco/` | the hand-off checksums of versions 1.0 to 2.2, and 1.1's outlines and pin shapes |
| `doc/` | specification, interface (ports, registers, ordering rules), design review, floorplan, integration notes, release notes |
| `rtl/`, `macros/` | the RTL, one module per file, and the SRAM models with the macros' LEF pins |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `constraints/` | the constraints of each level in functional and scan shift modes, and the speed grades' periods and budgets |
| `flow/` | the layout flow: setup, floorplan, clock and ECO files per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their good and bad cases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, hooks and tool versions |
