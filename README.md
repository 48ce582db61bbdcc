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

The picture is the routed top of revision A in version 1.2, made by `make picture-top`.

## Status

Version 1.2, built from commit fdc346e (release notes in doc/release_notes.rst).
It keeps the function, registers, ports, pins, outlines and latency of
version 1.1 and cuts the slice's power at the workload from 171.0 to
105.8 mW in revision A and from 170.9 to 105.5 mW in revision B. Every SRAM clock pin has a clock gate of its own, enabled by its
port's enable, because the macros' views charge every clock edge and
these charges were 91 mW of 1.1's figure (specification, section 9.2; run
record runs/2026-12-23-power.rst). Version 1.1's reset values (`ADAPT` 1,
`ID` 0x4D4C0103) are part of the RTL.

Both outlines are **signed off** at every level. `make signoff`, run from
a clean checkout of commit fdc346e with an empty build folder in 58
minutes on 15 cores, ended with SIGNOFF PASS in all six whole runs
(`mlse_group`, `mlse_window` and `mlse_slice` of each outline: 27, 27 and
30 checks; the lock check needs the released bench beside the checkout and
passed in the working copy), and every project check of both outlines
passed. `make release` then applied the release bars to the same layouts,
and every level of both outlines passed them (28, 28 and 31 checks). CI
(`.ci/run`) passed from a clean clone with an empty HOME (24 steps, 15
minutes).

The table below compares the specification's targets with both outlines
of version 1.2, from the runs and checks of that build (figures in
`runs/signoff.csv`). Timing is the worst functional slack at SS (setup) and
FF (hold) with 5% OCV, and drop the worse rail at the workload.

| Target | Revision A | Revision B | Source |
|---|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup +59.5 ps group, +194.2 ps window, +110.4 ps top | +55.5 ps, +186.7 ps, +51.5 ps | whole sign-off runs |
| hold at FF with 8 ps uncertainty | +15.0 ps group, +13.9 ps window, +12.4 ps top | +13.3 ps, +14.0 ps, +12.7 ps | the same runs |
| power at the workload: slice at most 154 mW, no partition above 1.1 | 105.8 mW (1.1: 171.0); group 16.58 (26.54), window 37.50 (62.85) | 105.5 mW (170.9); 16.56 (26.55), 37.35 (62.77) | sign-off figure `power_mw`, goals |
| setup at least +20 ps at every level, for later metal-only changes | lowest +59.5 ps | lowest +51.5 ps | goal `setup_slack_ns` |
| flat timing of the whole slice, both modes | func SS setup +42.0 ps, FF hold +13.2 ps, shift met | +34.3 ps, +13.2 ps, shift met | `make flat-timing` |
| clock skew between partitions and top | means −28.5 to +1.5 ps against the 54.5 ps bound | −16.7 to +8.2 ps | `make clock-skew` |
| six decisions per lane per cycle | 6000 lane decisions per 1000 cycles | 6000 | bench run `workload` of each run |
| fixed latency, at most 300 cycles | 290 cycles on every symbol of every lane | 290, cycle for cycle the same | bench run `workload` of each run |
| about 116,000 placed cells, 21 SRAMs | 117,012 cells (4 x 22,889 + 15,906 + 8,550), 21 SRAMs | 115,005 (4 x 22,822 + 15,762 + 7,955) | sign-off figure `placed_cells` |
| SLVT at most 32% of cells | 0.1% group, 1.3% window, 0.0% top | 0.1%, 0.7%, 0.0% | `scripts/vt_share.py` on the final netlists |
| utilization 50% per partition (B: at most 56%) | 49.5% group, 49.7% window | 55.0%, 54.1% | sign-off figure `utilisation_pct` |
| near-square die, 50% outline at most 57,000 um2 | 249 x 226.4 um, 56,374 um2 | 249 x 208.2 um (91.96% of A's height) | goal `die_area_um2`; `make check-revision` |
| channels at most 12 um (B: 10 um) | west 8.976 um (plus a 3.024 um buffer strip), east 12.000, north 8.400 | east 10.000, north 5.200 | `make check-final-top`, `check-revision` |
| scan chains of at most 600 flops | longest 401 group, 428 window, 446 top | the same | `make check-final-*`, `scan-shift-all` |
| static IR drop within 3% per rail (1% partition, 2% top) | 0.20% group, 0.15% window, 0.96% top | 0.20%, 0.15%, 1.04% | sign-off check `ir` |
| DRC, LVS, antennas, routing | clean at every level | clean | sign-off checks |
| revision B: west, east and south pins at A's places, north pins in order | | 334 pins kept, 114 north pins in order | `make check-revision` |
| outlines and pins as in 1.1 | 3 outlines and 1,273 pins, shape for shape | the same | `make check-release-pins` |
| hand-off views read back | LEF, Liberty and GDS of every level agree; top on its partitions' views met | the same | `make check-handoff` |

What is open: no sign-off item. The limits of the work are listed in the
release notes (section 5): the power saving rests on the SRAMs' abstract,
typical-only views, which charge every clock edge, so it and every figure
that involves the SRAMs is an estimate; the equivalence tool cannot prove
the gated SRAM wrappers equal to version 1.1's, so they rest on the locked
bench, its coverage and mutants; two top mutants (98 and 110) survive the
bench, each changing nothing at any port (testbench notes, section 6);
sign-off's DRC samples each level's GDS; capture mode is not timed as a
mode of its own; the congestion maps are estimates from the global route's
guides. Every level keeps its four regions of free spare cells
(integration notes, section 5.2).

Earlier releases are built from their own commits: version 1.0 from
5733773 and version 1.1 from 4efc9b6 (`make signoff` there), whose
runs/signoff.csv and release notes hold their figures. The tags v1.0 and
v1.1 do not travel with a clone.

## Use

| Command | What it does |
|---|---|
| `make check` | the checks of every landing, as CI runs them (`.ci/run` calls it) |
| `make signoff` | both outlines from RTL to GDS, the sign-off command on every level and outline (figures recorded), and the project's own checks on both |
| `make release` | the sign-off command with its release bars on every level and outline |
| `make power-units` | the power of each level's last sign-off run by class, unit and widest register |
| `make check-release-pins` | every level's abstract against version 1.1's outline and pin shapes (`REVISION=B` for revision B) |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of every level under `build/handoff/` (`REVISION=B`: `build/handoff-B/`), with a manifest of the commit |
| `make check-handoff` | reads the hand-off views back: LEF against Liberty and GDS, each model timed alone, the top timed on its partitions' views |
| `make bench` | the slice testbench on the RTL, every run |

The project needs the sign-off command `signoff` (version 1.6d), which
judges every level, and the tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` may be a link to a
cache folder, and every result can be rebuilt from the committed files:
`make signoff` from an empty build took 58 minutes on 15 cores, most of it
in the six sign-off runs, of which each top's takes about 20 minutes.

## Contents

| Folder | Contents |
|---|---|
| `eco/` | the hand-off checksums of versions 1.0 and 1.1, and 1.1's outlines and pin shapes |
| `doc/` | specification, interface (ports, registers, ordering rules), design review, floorplan, integration notes, release notes |
| `rtl/`, `macros/` | the RTL, one module per file, and the SRAM models with the macros' LEF pins |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `constraints/` | the constraints of each level in functional and scan shift modes |
| `flow/` | the layout flow: setup, floorplan, clock and ECO files per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their good and bad cases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, hooks and tool versions |
