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

The picture is the routed top of revision A, made by `make picture-top`.

## Status

The slice is **not signed off**. Every level is routed to GDS in both
outlines, and the items that still fail stand in `signoff/pending` with
their reasons. The table below compares the specification's targets with
the figures measured on revision A.

Figures come from the rebuild of commit 2951260 on 2026-12-22: the final
stage reports of the layout flow (`build/LEVEL/reports/final_metrics.json`),
the whole sign-off runs `mlse_group-A`, `mlse_window-A` and `mlse_slice-A` (recorded in `runs/signoff.csv` and runs/2026-12-22-signoff-revA.rst) and
the project's own scripts named in the last column.

| Target (revision A) | Measured | Source |
|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup slack +82.5 ps group, +198.5 ps window, +69.4 ps top | whole sign-off runs mlse_group-A, mlse_window-A, mlse_slice-A |
| hold at FF with 8 ps uncertainty | +11.2 ps group, +14.1 ps window, +12.0 ps top | the same runs |
| six decisions per lane per cycle | 6000 lane decisions per 1000 cycles | bench run `workload` (sign-off bench figures) |
| fixed latency, at most 300 cycles | 290 cycles on every symbol of every lane | bench run `workload` |
| about 116,000 placed cells, 21 SRAMs | 114,827 cells (4 x 22,621 + 15,795 + 8,548), 21 SRAMs | final stage reports |
| SLVT at most 32% of cells | 0.1% group, 1.0% window, 0.0% top | `scripts/vt_share.py` on the final netlists |
| utilization 50% per partition | 46.2% group, 47.3% window | `make check-final-group`, `check-final-window` |
| channels at most 12 um | west 8.976 um (plus a 3.024 um buffer strip), east 12.000, north 11.952 | `make check-final-top` |
| scan chains of at most 600 flops | longest 401 group, 428 window, 446 top | `make check-final-*` |
| static IR drop within 3% per rail | worst rail 0.175% group, 0.181% window, 0.269% top (own stand-in check; the sign-off power and drop checks stop on the macro power entries, pending tool row) | `make ir-drop-all`, run record 2026-12-22-ir-drop |
| DRC clean | group and window pass; top: 34 markers of M4.S.2 in the window former's SRAM pin column | run mlse_slice-A, `signoff/pending` |
| revision B: same west, east, south pins; north pins in order; partitions at most 56%, channels at most 10 um | `check-revision` passes: pins match, utilization 53.6% group and 54.0% window, channels east 10.000 and north 9.976 um; setup +55.0/+253.1/+69.5 ps and FF hold +13.2/+15.2/+9.7 ps (group/window/top) | `make check-revision` and final stage reports of the revision B rebuild; whole sign-off runs mlse_group-B and mlse_window-B open only on power and ir; the top's run of revision B was not made |

What is closed: RTL, bench, coverage, mutants, equivalence, timing in both
modes, placement, routing, LVS and electrical checks pass the whole
sign-off run of every level of revision A (26, 25 and 26 checks for group, window and top). What is open stands in `signoff/pending`: the power and
static drop checks at every level (a fault of the command with the locked
macro power entries), the top's M4 spacing markers, and the top's levels
item, which waits on the partitions' runs. Five mutants of the top survive the bench and stand as open bench weaknesses (runs/2026-12-22-mutants.rst).

## Use

| Command | What it does |
|---|---|
| `make check` | the checks of every landing, as CI runs them (`.ci/run` calls it) |
| `make signoff` | every level from RTL to GDS, both partitions' views, the sign-off command on each level and the project's own checks |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC of every level under `build/handoff/` |
| `make bench` | the slice testbench on the RTL, every run |

The project needs the sign-off command `signoff` (version 1.6d), which
judges every level, and the tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` may be a link to a
cache folder, and every result can be rebuilt from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, registers, ordering rules), design review, floorplan, integration notes |
| `rtl/`, `macros/` | the RTL, one module per file, and the SRAM models with the macros' LEF pins |
| `model/`, `tb/` | the bit-exact reference model and the self-checking testbench |
| `constraints/` | the constraints of each level in functional and scan shift modes |
| `flow/` | the layout flow: setup, floorplan, clock and ECO files per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/` | the project's own checks and their good and bad cases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, hooks and tool versions |
