==============================================================================
 2026-12-22-mlse_slice-cts.rst  axi_clk balanced against the clk tree
==============================================================================

The first clock tree of the slice met hold only after 1,311 hold buffers,
and the repair that made room for them took setup to -14.9 ps:

::

  [INFO CTS-0901]  Latency 336.6 - 673.7 ps, skew 337.1 ps, ...        (clk)
  [INFO CTS-0901]  Latency 113.3 - 114.9 ps, skew 1.6 ps, ...          (axi_clk)
          0 |       0 |       0 |            0 |    +0.0% | -508.273 | -25459.383 | u_regs.p_wdata\[4\]$_DFFE_PP_/D
  [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from 92.736 to -14.855.

The clk tree waits for the partitions' own latency (about 262 ps at SS
behind their clock pins), so the top's clk registers are clocked near
600 ps. The axi_clk tree, which drives only top registers, was built alone
and ended at 114 ps. The two clocks are one synchronous pair (Resets and
clocks, section 7.1), and every path between them missed hold by up to
half a nanosecond.

The builder balances no tree against another. After the tree, a chain of
BUFx4 cells now goes in at the root of axi_clk, one at a time, until the
mean arrival at its registers at SS meets that of clk. The port budgets are
read again behind it.

+-------------------------------------+------------------+------------------+
| Figure                              | Trees apart      | axi_clk follows  |
+=====================================+==================+==================+
| axi_clk ahead of clk, mean at SS    | 537.3 ps         | 3.1 ps (17 cells)|
+-------------------------------------+------------------+------------------+
| Hold WNS ahead of repair (ps)       | -508.3           | -62.0            |
+-------------------------------------+------------------+------------------+
| Hold buffers of the repair          | 1,311            | 628              |
+-------------------------------------+------------------+------------------+
| Setup WNS at SS after repair (ps)   | +14.8            | +68.1            |
+-------------------------------------+------------------+------------------+
| Hold WNS at FF after repair (ps)    | +1.4             | +9.9             |
+-------------------------------------+------------------+------------------+

The remaining hold buffers sit on the paths between the clocks, which share
no clock path at all and so carry the full 5% OCV of both trees on top of
the 28 ps of hold uncertainty. The skew between the two clock pins outside
the slice is the constraints' business and was not looked at.
