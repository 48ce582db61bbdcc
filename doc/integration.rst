==============================================================================
 integration.rst  Notes for the chip integration of the slice
==============================================================================

1 Placement in the chip
=======================

The slice abuts the equalizer on the west and the slice recombiner on the
east. The sample bus enters on the west edge and the decision bus leaves on
the east edge, both below 170 um from the south edge, so the same pin
places serve revision A and revision B. The AXI4-Lite port is on the north
edge, and the clocks, the core reset and the scan and test pins are on the
south edge.

In revision B the equalizer slice to the north takes the northmost 8% of
revision A's height. Only the north edge and the AXI4-Lite pins move, and
the AXI4-Lite pins keep their order along the new edge.

2 Clocks
========

``axi_clk`` must be ``clk`` divided by two, with its rising edges on rising
edges of ``clk``. The slice times the two as one synchronous pair, with at
most 20 ps of skew between the ``clk`` and ``axi_clk`` pins in either
direction. The chip's clock tree must hold that skew at the slice's
boundary, since a larger skew breaks hold on the crossing between the AXI
slave and the register file.

In test mode the chip's clock unit must bypass its divider, so both clock
pins carry the 100 MHz shift clock. A chain on ``axi_clk`` would otherwise
receive half the shift pulses.

3 Resets
========

``rst_n`` is asynchronous and may be of any width. The slice synchronizes
it and stretches it to at least four ``clk`` cycles. ``axi_rst_n`` must
follow the AXI rule for ARESETn and be synchronous to ``axi_clk``. Either
reset may be applied alone, with the effects given in the specification
(section 7).

4 Traffic
=========

The slice accepts a beat in every cycle while it runs and returns no ready
signal. Beats presented while it is in reset, idle, starting or draining are
dropped. ``out_valid`` is ``in_valid`` of the accepted beat delayed by
exactly 290 cycles on every lane, which the slice recombiner can rely on in
both outlines. Software reads the figure from the ``LATENCY`` register.

After a core reset the slice loads its default table in about 260 cycles.
Software then writes the start-up tables (``TABLE`` words 128 to 255), the
thresholds and the per-lane step sizes, and sets ``CTRL.ENABLE``. The
start-up copy takes under 300 cycles, after which ``STATUS.RUNNING`` is
set.

5 Views
=======

Each level is delivered with its GDS, routed database, abstract LEF,
Liberty views at the slow, typical and fast corners, netlist, SPEF and the
constraints of both modes. A group's Liberty view is written for one corner
per session, so the fast view carries the fast clock-to-output delays. The
four groups are one hardened block placed four times.
