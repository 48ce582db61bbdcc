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

The picture is the routed top of revision A in version 2.3, made by `make picture-top` in the build of commit 44df755.

## Status

Version 2.3 is built from commit 8f3d835 (release notes in
doc/release_notes.rst, run record runs/2026-12-25-core-reset.rst). It
repairs how a core reset meets the AXI4-Lite port: the slave sees the core
reset from the synchronizer's output, raises no ready signal while any part
of the core is in reset, holds an access taken as the reset begins until it
ends, and answers every access once, OKAY when it was executed
(specification, section 7.2; design review, section 10). Function,
registers, ports, pins, outlines, latency (290 cycles) and throughput are
those of version 2.2. Every level of both outlines is laid out again,
closed at the 1000 MHz layout grade and signed off at 900 and 800 MHz. The
1000 MHz grade is configured but not signed off, and the slice is not
released for it.

Both outlines are **signed off** at every level and both grades. The
twelve whole runs of commit 8f3d835 ended SIGNOFF PASS (partitions 28
checks, tops 31), with their figures recorded in `runs/signoff.csv`, and
every project check of `make signoff` passed on both outlines: flat timing
with at least +20 ps of setup and clock skew at both grades, scan shift
through every chain, the reset check on the routed netlists, floorplan,
pins, hand-off read-back and its bad case, and the census. The layouts
were made by `make signoff` of commit 44df755 from an empty build folder.
Its first top run failed on the bench's run count and an outdated fault
patch, which commit ce04ba1 mended without touching a layout input, and
the runs and checks were then made at commit 8f3d835 on the same layouts
(run record, section 5). `make release` at commit 44a5d41, which changes
documents only, then passed the release bars on all twelve runs of the
same layouts (29 checks for each partition, 32 for each top). CI
(`.ci/run`) passed from a clone of commit 8f3d835 with an empty HOME (34
steps, 31 minutes beside the sign-off runs).

Since version 2.3 the bench's run `enable` also clears `CTRL.ENABLE`
during the start-up copy (specification, section 6.4), and the top's
sign-off plants a fault of the window former that only this case shows
(run record runs/2026-12-26-startup-cancel.rst). No layout input changed.
Both outlines were laid out again by make from an empty build folder at
commit 794c399, and their views equal version 2.3's manifests. The twelve
whole runs of commit 794c399 on these layouts, with the two 900 MHz tops
run again at commit e91feb4 so that they plant the new fault as well,
ended SIGNOFF PASS with the figures recorded for version 2.3. CI
(`.ci/run`) passed from a clone of commit 3a974d4 with an empty HOME (34
steps, 20 minutes).

The table below compares the targets with both outlines of version 2.3,
from the runs and checks of that build (figures in `runs/signoff.csv`).
Timing is the worst functional slack at SS (setup) and FF (hold) with 5%
OCV, and drop the worse rail at the workload. Where a row gives two grades,
900 MHz comes first.

| Target | Revision A | Revision B | Source |
|---|---|---|---|
| 900 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup +154.7 ps group, +143.9 ps window, +194.5 ps top | +150.4 ps, +155.5 ps, +193.9 ps | whole runs NAME_900mhz |
| 800 MHz, the same conditions | +244.3 ps, +213.9 ps, +333.5 ps | +242.8 ps, +254.1 ps, +332.9 ps | whole runs NAME |
| hold at FF with 8 ps uncertainty (both grades) | +12.9 ps group, +10.5 ps window, +11.9 ps top | +10.2 ps, +14.7 ps, +10.9 ps | the same runs |
| setup at least +20 ps at every level and grade | lowest +143.9 ps | lowest +150.4 ps | goal `setup_slack_ns` |
| flat timing of the whole slice, setup at least +20 ps, hold met | func SS setup +159.6 / +298.6 ps, hold +29.0 (SS), +10.9 ps (FF) | +157.0 / +296.0 ps, +25.1, +10.2 ps | `make flat-timing CHECK_GRADE=...` |
| power at the workload: slice at most 125 mW (900) and 154 mW (800) | 117.41 / 104.71 mW (2.2: 118.78 / 105.93) | 117.40 / 104.71 mW (2.2: 119.08 / 106.21) | goal `power_mw` |
| top hold buffers by cause | 747: 262 on partition outputs, 227 on the AXI crossing, 211 between top registers, 36 on ports, 11 on scan (2.2: 662) | 596: 221, 165, 144, 60, 6 (2.2: 916) | `make census` |
| partitions' register means within 20 ps of the top's at SS and FF (own aim); skew bound 47.6 ps (900) and 54.5 ps (800) | +0.2 to +22.4 ps: group 0 over the aim at every corner, bound met | +3.1 to +22.1 ps: group 0 over the aim at TT and FF, bound met | `make clock-skew` |
| deepest top register at SS (aim below 550 ps) | 491.3 ps | 489.4 ps | `make clock-skew` |
| six decisions per lane per cycle (4.8 and 5.4 GBd per lane) | 6000 lane decisions per 1000 cycles | 6000 | bench run `workload` of each run |
| fixed latency, at most 300 cycles | 290 cycles on every symbol of every lane, GRAY set or clear | 290, cycle for cycle the same | bench runs `workload`, `gray`, `gray_reset` |
| about 116,000 placed cells, 21 SRAMs | 113,678 cells (4 x 22,937 + 14,435 + 7,495), 21 SRAMs | 113,849 (4 x 22,993 + 14,587 + 7,290) | sign-off figure `placed_cells` |
| SLVT at most 32% of cells | 3.4% group, 0.9% window, 5.8% top | 3.6%, 1.0%, 4.9% | `scripts/vt_share.py` on the final netlists |
| utilization 50% per partition (B: at most 56%) | 49.6% group, 48.6% window | 55.2%, 53.2% | sign-off figure `utilisation_pct` |
| near-square die, 50% outline at most 57,000 um2 | 249 x 226.4 um, 56,374 um2 | 249 x 208.2 um (91.96% of A's height) | goal `die_area_um2`; `make check-revision` |
| channels at most 12 um (B: 10 um) | west 8.976 um (plus a 3.024 um buffer strip), east 12.000, north 8.400 | east 10.000, north 5.200 | `make check-final-top`, `check-revision` |
| full scan, chains of at most 600 flops | top chains 448, 448, 448 and 85 | the same | `make scan-shift-all` |
| static IR drop within 3% per rail (1% partition, 2% top) | 0.23% group, 0.17% window, 1.07% top at 900 MHz | 0.23%, 0.17%, 1.17% | sign-off check `ir` |
| DRC, LVS, antennas, routing | clean at every level | clean | sign-off checks |
| outlines, pins and north order as in 1.1 | 3 outlines and 1,273 pins, shape for shape | the same | `make check-release-pins` |
| core reset at the AXI port (specification, section 7.2) | no ready signal in reset, one response per access, OKAY exactly when executed, first access after a reset served | the same RTL | bench runs `core_reset`, `reset_access` (RTL and netlists) |
| partitions as released | 14 views other than GDS and SPEF equal release 2.3's manifest, also in a second build of the same layouts | the same | `make check-partitions` |
| hand-off views read back, and refused when damaged | LEF, Liberty and GDS of every level agree; top on its partitions' views met; every damaged view fails | the same | `make check-handoff`, `check-handoff-bad` |

What is open: no sign-off item, and signoff/pending is empty. Group 0's
register mean lies up to 22.4 ps after the top's at FF, over the project's
own aim of 20 ps, and `axi_clk` comes 15 to 22 ps before the top's `clk`
registers at FF (design review, section 8, row K4). The top's hold buffers
rose to 747 in revision A (version 2.2: 662). Every figure that involves
the SRAMs' abstract, typical-only views is an estimate. Two top mutants
survive the bench without changing any port. Sign-off's DRC samples each
level's GDS, and capture mode is not timed as a mode of its own. Both
resets must be applied at power-up (integration notes, section 4.1).
`make check-partitions` compares the partitions' views but for GDS and
SPEF, whose files hold the time they were written. The release notes
(sections 1 and 9) list the rest.

Earlier releases are built from their own commits: version 1.0 from
5733773, version 1.1 from 4efc9b6, version 1.2 from fdc346e, version 2.0
from 71430c7, version 2.1 from f7b3d81 and version 2.2 from a13f087 (`make
signoff` there), whose runs/signoff.csv and release notes hold their
figures. The tags v1.0 and v1.1 do not travel with a clone. Version 2.3
is a new layout run and needs no change script. The change scripts of
versions 1.1 and 2.1 left the main line and run at commits 4efc9b6 and
f7b3d81.

## Use

| Command | What it does |
|---|---|
| `make check` | the checks of every landing, as CI runs them (`.ci/run` calls it) |
| `make signoff` | both outlines from RTL to GDS, the sign-off command on every level at every outline and released grade (figures recorded), and the project's own checks on both |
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
`make signoff` builds both outlines' layouts in about 11 minutes on 15
cores and then runs the twelve sign-off runs one at a time, each top's
taking about 35 minutes and each partition's about 8 (about 3 hours 10
minutes of runs for version 2.3).

## Contents

| Folder | Contents |
|---|---|
| `eco/` | the hand-off checksums of versions 1.0 to 2.3, and 1.1's outlines and pin shapes |
| `doc/` | specification, interface (ports, registers, ordering rules), design review, floorplan, integration notes, release notes |
| `rtl/`, `macros/` | the RTL, one module per file, and the SRAM models with the macros' LEF pins |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `constraints/` | the constraints of each level in functional and scan shift modes, and the speed grades' periods and budgets |
| `flow/` | the layout flow: setup, floorplan, clock and ECO files per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their good and bad cases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, hooks and tool versions |
