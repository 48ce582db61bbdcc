==============================================================================
 2026-12-22-ir-drop.rst  Static IR drop of every level, revision A
==============================================================================

Why
===

The sign-off command's power and static drop checks stopped at every level
with "power.macro_mw: fakeram7_256x32 must be a macro of the layout": the
locked limits then gave a power for every SRAM kind of the slice, while
each level holds only some of them. That was a misstated limit, not a
fault of the command. The project's own drop check (``make ir-drop-all``)
stood in until the limits were corrected, and is retired since the
sign-off checks run (run record 2026-12-22-closure-revA). This record is
kept as history.

Method
======

Run on the final databases of the rebuild of commit 2951260, 2026-12-22.
The RTL bench's workload run gives the activity; each level's netlist plays
it at its own instances at TT, 0.7 V, 25 C. Every SRAM takes the
specification's power (2 mW for a 128x64 or 64x64 register file, 1.5 mW
for the 256x32), each partition at the top the power of its own run. A
partition is fed over its whole M6 supply pins; the top is fed on its M7
straps every 21.6 um, where the chip's M8 straps cross them (specification,
section 11). The share of each level comes from its locked limits: 1% per
partition, 2% at the top, 3% per rail in all.

Results
=======

+-------------+-----------+-----------+-----------+-----------+--------+
| Level       | Power mW  | VDD drop  | VSS drop  | Share     | Verdict|
+=============+===========+===========+===========+===========+========+
| mlse_group  | 13.32     | 0.175%    | 0.167%    | 1%        | pass   |
| (u_group1)  |           | (1.23 mV) | (1.17 mV) |           |        |
+-------------+-----------+-----------+-----------+-----------+--------+
| mlse_window | 25.05     | 0.175%    | 0.181%    | 1%        | pass   |
+-------------+-----------+-----------+-----------+-----------+--------+
| mlse_slice  | 80.72     | 0.269%    | 0.263%    | 2%        | pass   |
+-------------+-----------+-----------+-----------+-----------+--------+

The group's figure is that of its instance of highest power (u_group1,
13.32 mW; u_group0 13.28). The top's worst pins are the partitions' supply
pins nearest the middle of the die (u_group0 at 145, 194 um; u_window at
27, 110 um). Stacked, the worst rail drops 0.269% + 0.181% = 0.45% of the
supply, against 3%.

The bad case (``make ir-drop-bad``) held the group to a share of 0.1%; the
check reported both rails as FAIL and exited non-zero, as it must.

What this does not show
=======================

The analysis uses the router's own grid solver, not the sign-off command's,
and the SRAMs are fakes with the specification's powers, not models of
their own. No electromigration limit was checked (the kit's technology
file gives none). Revision B was not run through this check.
