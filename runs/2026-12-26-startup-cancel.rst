==============================================================================
 2026-12-26-startup-cancel.rst  ENABLE cleared during the start-up copy
==============================================================================

1 Fault
=======

A copy of commit 15f6223 with one line of the window control removed
(``n_idle = ~en`` in the branch that ends the start-up copy,
``rtl/mlse_window_control.sv``, line 68) passed all twelve bench runs.
With ``CTRL.ENABLE`` still set at the end of the copy the next state is
RUN, as in the design. With ``CTRL.ENABLE`` cleared during the copy the
state machine is then left in no state. ``STATUS`` reads TABLE_READY alone,
as it does in idle, but no AXI table access gets a slot and no later enable
starts a time base (specification, section 6.4). No bench run cleared
``CTRL.ENABLE`` during the copy.

2 Test
======

Run ``enable`` now begins with that case (testbench notes, section 3).
``CTRL.ENABLE`` is set with the table ready and cleared 0 to 127 cycles
after ``STATUS`` first shows STARTING, while beats arrive with about 8%
gaps. A ``STATUS`` read executed at least 8 cycles after the clearing
write must still show STARTING, which places the write inside the copy.
``STATUS`` is then read back to back until STARTING falls, and must never
show RUNNING or DRAINING and must then read 0x8. No beat may be accepted
or leave, the statistics must not change, words 0 to 127 must hold the
start-up words 128 to 255, and every table read with the detector idle
must be answered within the 16-cycle table bound. The next enable must
start a time base that matches the model, followed by the run's earlier
cut in traffic and restart in the drain.

Over seeds 1 to 15 the clearing write is taken 42 to 150 cycles after the
enable, and STARTING reads low 282 to 294 cycles after it. On the copy
with the fault the RTL's one-hot state assertion (``a_onehot_state``)
stops the run at the end of the copy. With the RTL's assertions off, the
bench's own check fires at the first table read:

::

  BENCH ERROR [cycle 2821] TABLE[0] read with the detector idle: no RVALID within 32 axi_clk cycles of the handshake (bound 16)
  BENCH FAIL

The change is kept as the fault ``startup_cancel_no_idle`` of the top's
configuration, which its ``faults`` check plants in a copy and which must
fail the bench. A failing run now prints BENCH FAIL before it raises
``$error``, since the simulator stops at the first ``$error`` and the
verdict line was lost (commit 794c399).

3 Results
=========

The table below gives the checks before and after the change.

+------------------------------------+--------------------+--------------------+
| Check                              | Commit 15f6223     | Commit 794c399     |
+====================================+====================+====================+
| Bench on the copy with the fault   | 12 of 12 pass      | run ``enable``     |
|                                    |                    | fails              |
+------------------------------------+--------------------+--------------------+
| Bench on the RTL                   | 12 of 12 pass      | 12 of 12 pass      |
+------------------------------------+--------------------+--------------------+
| Cycles of run ``enable`` (seed 1)  | 10,685             | 14,025             |
+------------------------------------+--------------------+--------------------+
| Top's ``faults`` check             | 3 of 3 caught      | 4 of 4 caught      |
+------------------------------------+--------------------+--------------------+
| Window former's mutants            | survivors 5 and 98 | 29 of 30 and 19 of |
|                                    | (runs of 8f3d835)  | 20 caught,         |
|                                    |                    | survivors 5 and 98 |
+------------------------------------+--------------------+--------------------+
| CI (``make check``)                | 34 steps pass      | 34 steps pass      |
|                                    |                    | (21 minutes)       |
+------------------------------------+--------------------+--------------------+

No layout input changed. Both outlines were laid out again by make from
an empty build folder at commit 794c399 (under 10 minutes), and ``make
check-partitions`` of each outline found the partitions' 14 views equal to
release 2.3's manifests. The top's netlist, abstract, three Liberty views
and two SDC files of each outline match the same manifests by their
SHA-256 sums. The twelve whole runs of commit 794c399 on these layouts
gave the results below (grade in MHz, checks passed).

===========  =====  ===  =========  ==========  =========  ==========
Level        Grade  Rev  Whole run  Setup (ps)  Hold (ps)  Power (mW)
===========  =====  ===  =========  ==========  =========  ==========
mlse_group   900    A    PASS (28)  +154.7      +12.9      18.53
mlse_window  900    A    PASS (28)  +143.9      +10.5      41.10
mlse_slice   900    A    PASS (31)  +194.5      +11.9      117.41
mlse_group   900    B    PASS (28)  +150.4      +10.2      18.54
mlse_window  900    B    PASS (28)  +155.5      +14.7      41.09
mlse_slice   900    B    PASS (31)  +193.9      +10.9      117.40
mlse_group   800    A    PASS (28)  +244.3      +12.9      16.52
mlse_window  800    A    PASS (28)  +213.9      +10.5      36.67
mlse_slice   800    A    PASS (31)  +333.5      +11.9      104.71
mlse_group   800    B    PASS (28)  +242.8      +10.2      16.53
mlse_window  800    B    PASS (28)  +254.1      +14.7      36.67
mlse_slice   800    B    PASS (31)  +332.9      +10.9      104.71
===========  =====  ===  =========  ==========  =========  ==========

Every figure equals the whole run of release 2.3 at the same level, grade
and outline, and ``runs/signoff.csv`` did not change. The top's runs at
800 MHz planted four faults. The two 900 MHz tops first ran with a
configuration that still listed three, and were run again at commit
e91feb4, which adds the fourth, with the same result and four faults
caught. The project's own checks of ``make signoff`` (flat timing, clock
skew, scan shift, reset check, floorplan, pins, hand-off and census) were
not run again, since none reads the bench or a changed file.

4 Not checked
=============

``CTRL.ENABLE`` set again while a cut copy still runs is not simulated.
Whether a cut copy still broadcasts the thresholds cannot be seen at the
ports, because the next start-up broadcasts them again. The restart of the
time base at 0 is seen only through the model's match of the next
segment. A hung access elsewhere in the bench ends through the AXI
master's general 2,000-cycle waits, with a message that does not name the
case.
