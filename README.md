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

The picture is the routed top of revision A in version 2.0, made by `make picture-top`.

## Status

Version 2.0, built from commit 71430c7 (release notes in doc/release_notes.rst).
Each outline has one layout, closed at 900 MHz, and the same layout is
signed off at the 900 MHz grade and at the specification's 800 MHz. Function,
registers, ports, pins, outlines and latency are those of version 1.2, and
the RTL is unchanged: every level was synthesized and laid out again at
1.111 ns, which closed release 1.2's misses at 900 MHz (up to -87.5 ps) in
every path class (specification, section 9.3; run record
runs/2026-12-23-speed-grade.rst).

Both outlines are **signed off** at every level and both grades. `make
signoff`, run from a clean checkout of commit 71430c7 with an empty build
folder, ended with SIGNOFF PASS in all twelve whole runs (three levels, two
outlines, two grades: 27, 27 and 30 checks; the lock check needs the
released bench beside the checkout and passed in the working copy), and
every project check passed, flat timing and clock skew at both grades.
`make release` then applied the release bars to the same layouts, and all
twelve passed (28, 28 and 31 checks). CI (`.ci/run`) passed from a clean
clone with an empty HOME (31 steps).

The table below compares the targets with both outlines of version 2.0,
from the runs and checks of that build (figures in `runs/signoff.csv`).
Timing is the worst functional slack at SS (setup) and FF (hold) with 5%
OCV, and drop the worse rail at the workload. Where a row gives two grades,
900 MHz comes first.

| Target | Revision A | Revision B | Source |
|---|---|---|---|
| 900 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup +32.2 ps group, +137.6 ps window, +45.2 ps top | +41.8 ps, +153.4 ps, +63.0 ps | whole runs NAME_900mhz |
| 800 MHz, the same conditions | +171.2 ps, +256.4 ps, +184.2 ps | +180.8 ps, +254.6 ps, +202.0 ps | whole runs NAME |
| hold at FF with 8 ps uncertainty (both grades) | +10.5 ps group, +8.6 ps window, +9.7 ps top | +12.2 ps, +14.9 ps, +12.4 ps | the same runs |
| setup at least +20 ps at every level and grade | lowest +32.2 ps | lowest +41.8 ps | goal `setup_slack_ns` |
| power at the workload: slice at most 125 mW (900) and 154 mW (800) | 118.81 / 105.96 mW; group 18.69 / 16.67, window 41.86 / 37.35 | 119.10 / 106.22 mW; 18.76 / 16.72, 41.80 / 37.30 | goal `power_mw` |
| flat timing of the whole slice, both modes | func SS setup +13.8 / +152.8 ps, shift met | +31.3 / +170.3 ps, shift met | `make flat-timing CHECK_GRADE=...` |
| clock skew between partitions and top, bound 47.6 ps (900) and 54.5 ps (800) | means -43.7 to -10.5 ps | -32.3 to +5.5 ps | `make clock-skew CHECK_GRADE=...` |
| six decisions per lane per cycle (4.8 and 5.4 GBd per lane) | 6000 lane decisions per 1000 cycles | 6000 | bench run `workload` of each run |
| fixed latency, at most 300 cycles | 290 cycles on every symbol of every lane | 290, cycle for cycle the same | bench run `workload` of each run |
| about 116,000 placed cells, 21 SRAMs | 115,436 cells (4 x 22,771 + 15,268 + 9,084), 21 SRAMs | 115,777 (4 x 22,787 + 15,711 + 8,918) | sign-off figure `placed_cells` |
| SLVT at most 32% of cells | 2.6% group, 0.7% window, 0.8% top | 5.1%, 1.1%, 3.3% | `scripts/vt_share.py` on the final netlists |
| utilization 50% per partition (B: at most 56%) | 49.3% group, 49.3% window | 54.8%, 54.1% | sign-off figure `utilisation_pct` |
| near-square die, 50% outline at most 57,000 um2 | 249 x 226.4 um, 56,374 um2 | 249 x 208.2 um (91.96% of A's height) | goal `die_area_um2`; `make check-revision` |
| channels at most 12 um (B: 10 um) | west 8.976 um (plus a 3.024 um buffer strip), east 12.000, north 8.400 | east 10.000, north 5.200 | `make check-final-top`, `check-revision` |
| static IR drop within 3% per rail (1% partition, 2% top) | 0.23% group, 0.17% window, 1.08% top at 900 MHz | 0.23%, 0.17%, 1.18% | sign-off check `ir` |
| DRC, LVS, antennas, routing | clean at every level | clean | sign-off checks |
| outlines, pins and north order as in 1.1 | 3 outlines and 1,273 pins, shape for shape | the same | `make check-release-pins` |
| hand-off views read back | LEF, Liberty and GDS of every level agree; top on its partitions' views met | the same | `make check-handoff` |

What is open: no sign-off item. The limits of the work are listed in the
release notes (sections 1 and 6): three budgets rest on spare slack rather
than on their derivation (the window former's west input allowance, the
top's share of a channel, the skew bound); the slice's thinnest margin is
13.8 ps of flat setup on the AXI crossing at 900 MHz, behind 19 hold
buffers; flat timing in `make signoff` ran with the script that release
2.0's build carried, and its correction was run on revision A at 900 MHz
only; `make check-handoff-bad` was not run on the 2.0 hand-offs; sustained
power was measured on revision A only; every figure that involves the
SRAMs' abstract, typical-only views is an estimate; two top mutants
survive the bench without changing any port; sign-off's DRC samples each
level's GDS; capture mode is not timed as a mode of its own.

Earlier releases are built from their own commits: version 1.0 from
5733773, version 1.1 from 4efc9b6 and version 1.2 from fdc346e (`make
signoff` there), whose
runs/signoff.csv and release notes hold their figures. The tags v1.0 and
v1.1 do not travel with a clone.

## Use

| Command | What it does |
|---|---|
| `make check` | the checks of every landing, as CI runs them (`.ci/run` calls it) |
| `make signoff` | both outlines from RTL to GDS, the sign-off command on every level, outline and grade (figures recorded), and the project's own checks on both |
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
`make signoff` builds both outlines' layouts in about 20 minutes on 15
cores and then runs the twelve sign-off runs one at a time, each top's
taking about 20 minutes.

## Contents

| Folder | Contents |
|---|---|
| `eco/` | the hand-off checksums of versions 1.0 to 2.0, and 1.1's outlines and pin shapes |
| `doc/` | specification, interface (ports, registers, ordering rules), design review, floorplan, integration notes, release notes |
| `rtl/`, `macros/` | the RTL, one module per file, and the SRAM models with the macros' LEF pins |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `constraints/` | the constraints of each level in functional and scan shift modes, and the speed grades' periods and budgets |
| `flow/` | the layout flow: setup, floorplan, clock and ECO files per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their good and bad cases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, hooks and tool versions |
