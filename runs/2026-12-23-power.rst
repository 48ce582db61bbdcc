==============================================================================
 2026-12-23-power.rst  Power recovery of release 1.2
==============================================================================

1 Breakdown of release 1.1
==========================

Release 1.1 drew 171.0 mW at the workload (run ``test=workload``,
functional mode, TT). The sign-off power check was run alone
(``signoff run ... --only power``) on release 1.1's layouts of revision A,
rebuilt from the folded sources of commit a7a10e5. The partitions'
netlists of synthesis have release 1.0's checksums, so their layouts are
the released ones. The top was synthesized again with the folded register
file, since 1.1's top was a metal-only change. ``make power-units`` turned
each run's instance report and activity into the tables below.

By class, in mW:

=============  ======  =====  ==========  =============  ======  =======
Level          Total   Clock  Sequential  Combinational  Macro   Leakage
=============  ======  =====  ==========  =============  ======  =======
mlse_group     26.54   0.93   2.99        3.30           19.31   0.39
mlse_window    62.85   1.39   4.01        2.05           55.41   1.16
mlse_slice     1.95    0.73   0.89        0.33           0       0.00
=============  ======  =====  ==========  =============  ======  =======

The top's row is its own cells. Leakage is also counted in the other
columns. By unit, the largest in mW, with the macros' view power apart from
the specification's assumed power (6.0 mW a group, 17.5 mW in the window
former), which is added on top:

=========================================  ======  =========  ==========
Unit                                       Cells   Logic mW   Macros mW
=========================================  ======  =========  ==========
mlse_window u_buffer (8 x 128x64)          511     0.000      35.614
mlse_window u_lms (256x32)                 498     0.368      2.293
mlse_window clock tree                     88      1.391
mlse_window u_input                        676     0.981
mlse_window readers, g_group[0..3]         2,048   2.437
mlse_window hold buffers                   3,246   0.746
mlse_group u_survivors (2 x 128x64)        128     0.001      8.875
mlse_group u_reorder (64x64)               262     0.197      4.437
mlse_group trellises, g_slot[0..1]         1,592   2.228
mlse_group logic of synthesis (flattened)  17,603  2.920
mlse_group clock tree                      97      0.929
=========================================  ======  =========  ==========

The widest registers are the readers' shift registers (2,048 bits, 0.19
toggles a cycle, 2.44 mW), the input stage's word, beat and previous beat
(256, 192 and 192 bits at 0.30, 0.50 and 0.30 toggles) and a group's branch
metric registers (1,024 bits, 0.26 toggles, 1.37 mW).

The macros draw 132.7 of the 171.0 mW. Their Liberty views charge 1.345 pJ
for each edge of every clock pin, whatever the enables do: 4.45 mW for a
two-port macro with leakage and data pins, 2.29 mW for the 256x32. These
views add 91.2 mW beside the 41.5 mW that the specification assumes. The
issue's first reading, 45 mW of logic in the window former, counted only
the assumed memory power; its logic is 7.4 mW.

2 Change
========

Each SRAM clock pin now has a clock gate of its own in the SRAM wrapper,
enabled by that port's enable (41 gates in the slice). The macro models act
only when the enable is high at the edge, so no access is added or lost.
The tree stage hangs each gate where the macro's own buffer hung before, on
the net that feeds the nearest leaf buffer.

3 Attempts
==========

The first layout kept the synthesized ICGx1. It drove the 25 fF clock pin
in 201.7 ps at SS (86.6 ps at FF) against 55.8 ps for a leaf buffer, so
the macros were clocked about 175 ps after the flops, and the hold repair
added buffers in front of every macro input:

==============  ================  =================  ================
Window former   Release 1.1       ICGx1, beside pin  ICGx5, as placed
==============  ================  =================  ================
Cells           15,963            17,895             15,906
Hold buffers    3,246             5,288              3,277
Utilization     49.7%             51.5%              49.7%
Setup (ps)      +138.8            +175.1             +178.6
Router markers  0                 3                  0
==============  ================  =================  ================

The tree stage now sizes these gates to ICGx5, which takes 72 ps at SS
into the pin. It first also moved each gate beside its pin edge, as it did
with the buffers; in revision B the two larger gates then crowded the write
data pins of one window buffer macro and the router left three spacing
markers on ``wdata_in`` (M4, next to a VSS strap). Setup in this table is
the layout flow's own figure at the final stage. The gates now stay where
the placer put them, 2.1 to 2.2 um from the pin edge, and every level of
both outlines routes without a marker.

4 Result
========

Whole sign-off runs of the clean ``make signoff`` of commit fdc346e,
against release 1.1 (its recorded runs):

=============  ===  ==========  ==========  ===========  ===========  =====  ======
Level          Rev  1.1 (mW)    1.2 (mW)    Setup 1.1    Setup 1.2    Hold   Cells
=============  ===  ==========  ==========  ===========  ===========  =====  ======
mlse_group     A    26.54       16.58       +55.0        +59.5        +15.0  22,889
mlse_window    A    62.85       37.50       +150.1       +194.2       +13.9  15,906
mlse_slice     A    171.01      105.80      +52.4        +110.4       +12.4  8,550
mlse_group     B    26.55       16.56       +60.4        +55.5        +13.3  22,822
mlse_window    B    62.77       37.35       +202.8       +186.7       +14.0  15,762
mlse_slice     B    170.91      105.53      +103.1       +51.5        +12.7  7,955
=============  ===  ==========  ==========  ===========  ===========  =====  ======

The slice's figure counts each partition at its own run's power. By
class, revision A's group went from 19.31 to 9.38 mW of macro power and the
window former's from 55.41 to 30.15 mW, while clock, sequential and
combinational power moved by 0.13 mW at most. The top's own cells draw
1.97 mW (A).

Setup and hold are in ps. The macros' view power fell from 4.45 to 1.38 mW
for a survivor macro, from 4.44 to 0.62 mW for the reorder macro, from 4.45
to 1.47 mW for a window buffer bank and from 2.29 to 0.93 mW for the
256x32. The rest of each level is within 0.1 mW of release 1.1. The saving
at the workload (about 65 mW in the slice) is larger than the plan's
estimate for steady traffic (about 50 mW), because the detector runs in
only 60% of the workload and the macros are idle in the rest.

The flat clock skew check then failed on revision B: the window former's
registers were clocked 60.2 ps before the top's at SS (bound 54.5 ps),
against -33.4 ps in release 1.1. Its own tree had come out shallower (clock
tree paths of 162 to 248 ps in its slow view, against 239 to 298 ps in
revision A), and the top's tree builder takes a partition's clock pin as
one sink. The top's tree stage now estimates each partition's mean
register arrival as its pin's arrival plus the middle of its view's
shortest and longest clock tree paths, and puts BUFx4 delay buffers in
front of a partition's clock pin while that lies more than half a buffer
before the top's own registers. Revision B's window former got one buffer:

==========  ===========  ===========  ===========  ===========  ===========  =======
Revision B  u_group0     u_group1     u_group2     u_group3     u_window     Check
==========  ===========  ===========  ===========  ===========  ===========  =======
Before      -15.6        -11.9        -1.9         -13.1        -60.2        FAIL
After       -16.7        -13.1        -5.7         -13.2        -14.4        PASS
==========  ===========  ===========  ===========  ===========  ===========  =======

These are the mean skews at SS in ps (``make clock-skew``). In revision A
no partition was early by half a buffer, and the top's layout came out
byte for byte as before.

5 Equivalence
=============

The equivalence tool compared release 1.1's RTL of the group with release
1.2's netlist of synthesis, with clock gates read as enables. It failed
with a difference at ``u_reorder.u_ram.u_macro.rclk``: the SRAMs are black
boxes compared at their pins, and the gated clock pins are not the ungated
ones. The change therefore rests on the locked bench, its coverage and
mutants, and the review's side-by-side simulation of the macro models.
Release 1.2's own netlists are proved equal to release 1.2's RTL by the
sign-off ``equiv`` and ``rtl`` checks.

6 Not done
==========

The readers' shift registers (about 1.5 mW) and the other logic savings of
the specification's section 9.2 were not tried. Glitch power is not
counted, and every figure rests on the macros' abstract, typical-only
views, so all are estimates.
