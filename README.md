# gonolek-mlse

One slice of a four-lane crosstalk-aware MLSE detector for a 400G WDM PAM4
optical DSP, built in ASAP7 at 800 MHz. Every cycle the slice takes six 8-bit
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

The picture is the routed top of revision A in version 1.1, made by `make eco-picture`.

## Status

Version 1.1, tagged `v1.1` (release notes in doc/release_notes.rst). It changes
two reset values of version 1.0 by a metal-only change of the top:
`LANE_CFG[l].ADAPT` resets to 1, so the estimator adapts from the first
start-up, and `ID` reads 0x4D4C0103 (specification, section 13). Two spare
gates of the top are reconnected and seven nets rerouted on M1 to M6 in
each outline; no cell is added, removed or moved. The partitions are those
of version 1.0.

Both outlines are **signed off** at every level. `make signoff`, run from a
clean checkout of commit 822e380 with an empty build folder, rebuilt
version 1.0's layouts (its netlists of synthesis and the start of the
change equal 1.0's checksums) and the change of both tops, and ended with
SIGNOFF PASS in all eight whole runs (`mlse_group`, `mlse_window`,
`mlse_slice` and the changed top `mlse_slice_eco` of each outline: 27, 27,
31 and 31 checks), and every project check of both outlines, version 1.0's
and the changed tops', passed. `make release RELEASE_RUNS=mlse_slice_eco` then applied the
release bars to both changed tops, and both passed (32 checks each);
version 1.0's partitions and tops passed them in version 1.0's build. The
figures below are those of that build, recorded in `runs/signoff.csv`
(run record runs/2026-12-23-eco.rst).

The table below compares the specification's targets with both outlines
of version 1.1. Timing is the worst functional slack at SS (setup) and FF
(hold) with 5% OCV, and drop the worse rail at the workload.

| Target | Revision A | Revision B | Source |
|---|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup +55.0 ps group, +150.1 ps window, +52.4 ps top | +60.4 ps, +202.8 ps, +103.1 ps | whole sign-off runs |
| hold at FF with 8 ps uncertainty | +13.6 ps group, +14.3 ps window, +11.0 ps top | +11.9 ps, +14.9 ps, +9.0 ps | the same runs |
| flat timing of the whole slice, both modes | func SS setup +39.9 ps, FF hold +11.0 ps, shift met | +45.4 ps, +9.3 ps, shift met | `make eco-checks` |
| clock skew between partitions and top | means −43.9 to +6.3 ps against the 54.5 ps bound | −33.5 to +1.4 ps | `make eco-checks` |
| six decisions per lane per cycle | 6000 lane decisions per 1000 cycles | 6000 | bench run `workload` of each run |
| fixed latency, at most 300 cycles | 290 cycles on every symbol of every lane | 290, cycle for cycle the same | bench run `workload` of each run |
| about 116,000 placed cells, 21 SRAMs | 116,269 cells (4 x 22,927 + 15,963 + 8,598), 21 SRAMs | 114,878 (4 x 22,639 + 15,648 + 8,674) | sign-off figure `placed_cells` |
| SLVT at most 32% of cells | 0.1% group, 0.6% window, 0.1% top | 0.1%, 1.4%, 0.0% | `scripts/vt_share.py` on the final netlists |
| utilization 50% per partition (B: at most 56%) | 49.5% group, 49.7% window | 54.7%, 54.0% | sign-off figure `utilisation_pct` |
| near-square die, 50% outline at most 57,000 um2 | 249 x 226.4 um, 56,374 um2 | 249 x 208.2 um (91.96% of A's height) | goal `die_area_um2`; `make check-revision` |
| channels at most 12 um (B: 10 um) | west 8.976 um (plus a 3.024 um buffer strip), east 12.000, north 8.400 | east 10.000, north 5.200 | `make check-final-top`, `eco-checks` |
| scan chains of at most 600 flops | longest 401 group, 428 window, 446 top | the same | `make check-final-*`, `scan-shift-all`, `eco-checks` |
| static IR drop within 3% per rail (1% partition, 2% top) | 0.50% group, 0.29% window, 1.54% top | 0.50%, 0.29%, 1.67% | sign-off check `ir` |
| DRC, LVS, antennas, routing | clean at every level | clean | sign-off checks |
| revision B: west, east and south pins at A's places, north pins in order | | 334 pins kept, 114 north pins in order | `make check-revision`, `eco-check-revision` |
| metal-only change of 1.1 | 0 cells added, removed, moved or sized; 7 nets rerouted; V6, M7 and base layers as in 1.0 | the same | sign-off checks `frozen` and `goals` of `mlse_slice_eco` |
| hand-off views read back | LEF, Liberty and GDS of every level agree; top on its partitions' views met | the same | `make eco-check-handoff` |

What is open: no sign-off item. The limits of the work are listed in the
release notes (section 4): two top mutants (98 and 110) survive the bench,
each changing nothing at any port (testbench notes, section 6); the SRAMs
are the kit's abstract models, typical-only and without layout, so every
figure that involves them is an estimate; sign-off's DRC samples each
level's GDS, and the kit's whole deck on a whole partition GDS did not
finish in 50 minutes; capture mode is not timed as a mode of its own; the
congestion maps are estimates from the global route's guides. The top has
54 free spare cells left and every partition its four regions (integration
notes, section 5.2).

## Use

| Command | What it does |
|---|---|
| `make check` | the checks of every landing, as CI runs them (`.ci/run` calls it) |
| `make signoff` | both outlines from RTL to GDS, the sign-off command on every level and outline (figures recorded), and the project's own checks on both |
| `make release` | the sign-off command with its release bars on every level and outline |
| `make eco-gds`, `make eco-checks` | version 1.1's metal-only change of the released top (`REVISION=B` for revision B), and the scan, flat timing, clock skew and floorplan checks on it; `eco-handoff` and `eco-check-handoff` write and read back its views under `build/handoff-eco/` |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of every level under `build/handoff/` (`REVISION=B`: `build/handoff-B/`), with a manifest of the commit |
| `make check-handoff` | reads the hand-off views back: LEF against Liberty and GDS, each model timed alone, the top timed on its partitions' views |
| `make bench` | the slice testbench on the RTL, every run |

The project needs the sign-off command `signoff` (version 1.6d), which
judges every level, and the tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` may be a link to a
cache folder, and every result can be rebuilt from the committed files:
`make signoff` from an empty build took three hours and twenty minutes on
15 cores, most of it in the eight sign-off runs, and each whole run of a
top takes about 35 minutes.

## Contents

| Folder | Contents |
|---|---|
| `eco/` | version 1.1: the patch of the RTL, model and bench, the layout change, and version 1.0's checksums |
| `doc/` | specification, interface (ports, registers, ordering rules), design review, floorplan, integration notes, release notes |
| `rtl/`, `macros/` | the RTL, one module per file, and the SRAM models with the macros' LEF pins |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `constraints/` | the constraints of each level in functional and scan shift modes |
| `flow/` | the layout flow: setup, floorplan, clock and ECO files per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their good and bad cases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, hooks and tool versions |
