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

Revision A is **signed off**: the whole sign-off runs `mlse_group-A` and
`mlse_window-A` of commit 29b4341 (whose partition layouts and RTL are
unchanged since, and whose power and drop checks were run again with the
feed points of commit b962f07) and `mlse_slice-A` of commit b962f07 each end
SIGNOFF PASS (27, 27 and 30 checks), with `signoff/pending` empty. Revision
B is laid out to GDS from the same netlists, passes `check-revision`, and is
signed off too: `mlse_group-B` and `mlse_window-B` of commit 29b4341 (power
and drop run again with the new feed points) and `mlse_slice-B` of commit
b962f07 each end SIGNOFF PASS (top setup +151.9 ps, hold +14.2 ps, drop
1.67% on VSS).

The table below compares the specification's targets with the figures of
revision A. Figures come from those whole runs (recorded in
`runs/signoff.csv`, run record runs/2026-12-22-closure-revA.rst), the final
stage reports of the layouts of commit b962f07, and the project's own
scripts named in the last column.

| Target (revision A) | Measured | Source |
|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | setup slack +55.0 ps group, +150.1 ps window, +68.9 ps top | whole sign-off runs |
| hold at FF with 8 ps uncertainty | +13.6 ps group, +14.3 ps window, +10.7 ps top | the same runs |
| flat timing of the whole slice, both modes | func SS setup +47.7 ps, FF hold +11.2 ps, shift met; partition skew means −28.6 to +25.0 ps against the 54.5 ps bound | `make flat-timing clock-skew` |
| six decisions per lane per cycle | 6000 lane decisions per 1000 cycles | bench run `workload` (sign-off bench figures) |
| fixed latency, at most 300 cycles | 290 cycles on every symbol of every lane | bench run `workload` |
| about 116,000 placed cells, 21 SRAMs | 116,249 cells (4 x 22,927 + 15,963 + 8,578), 21 SRAMs | final stage reports |
| SLVT at most 32% of cells | 0.1% group, 0.6% window, 0.1% top | `scripts/vt_share.py` on the final netlists |
| utilization 50% per partition | 49.5% group, 49.7% window | `make check-final-group`, `check-final-window` |
| die of the 50% outline, at most 57,000 um2 | 249 x 226.4 um, 56,374 um2 | goal `die_area_um2` of mlse_slice-A |
| channels at most 12 um | west 8.976 um (plus a 3.024 um buffer strip), east 12.000, north 8.400 | `make check-final-top` |
| scan chains of at most 600 flops | longest 401 group, 428 window, 446 top | `make check-final-*` |
| static IR drop within 3% per rail (1% partition, 2% top) | 0.50% group, 0.29% window, 1.54% top, worse rail | sign-off check `ir` (partitions: `--only power,ir` with the feed points of commit b962f07) |
| DRC and LVS clean | pass at every level | sign-off checks `drc`, `lvs` |
| revision B: same west, east, south pins; north pins in order; height at most 92% of A; partitions at most 56%; channels at most 10 um | `check-revision` passes: 334 pins kept, 114 north pins in order, height 91.96%, utilization 54.7% group and 54.0% window, channels east 10.000 and north 5.200 um | `make check-revision` |

What is open: no sign-off item. The hand-off views, the integration notes
and release 1.0 are the next work. Two mutants of the top (98 and 110)
survive the bench; each changes nothing at any port, as the testbench notes
(section 6) argue. Every level holds four regions of spare cells for metal-
only changes (specification, section 11).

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
