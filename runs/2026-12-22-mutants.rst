==============================================================================
 2026-12-22-mutants.rst  First mutant runs of the three levels
==============================================================================

The mutant check ran on each level once every bench run passed on the RTL
(commit f2afcd5). The partitions pass their bars. The top's runs stall
before any mutant is drawn.

+-------------+----------------+-----------+----------------------------------+
| Level       | Verdict        | Survivors | Survivor places                  |
+=============+================+===========+==================================+
| mlse_group  | bars met       | 3         | traceback read phase and word    |
|             |                |           | pending flag, forward-pass start |
+-------------+----------------+-----------+----------------------------------+
| mlse_window | bars met       | 2         | 256x32 chip enable held high,    |
|             |                |           | bit 3 of the drain counter       |
+-------------+----------------+-----------+----------------------------------+
| mlse_slice  | no mutant run  |           |                                  |
+-------------+----------------+-----------+----------------------------------+

The top's mutation flow reads the RTL through Yosys into one flattened
netlist and simulates it with the testbench. With no mutant on, every run
stopped at the first AXI read:

::

  BENCH ERROR [cycle 4024] read 0x004: no ARREADY
  BENCH ERROR [cycle 8026] read: no RVALID

The same netlist was rebuilt outside the check and traced. The slave's
ARREADY decode (``awvalid || wvalid || !arvalid``) is one net of that
netlist that depends only on the testbench's inputs. The simulator's
generated code never assigns it, so it keeps its random start value. The
net is computed when the netlist is compiled as a top of its own, and the
same testbench passes on the RTL, with the clock gate model from Liberty and
with random start values. Driving the inputs through extra testbench
processes, removing ``unique`` from the case statements and replacing the
clock gate model changed nothing.

The item stays open as a fault of the tool. Three faults planted in the
top's own modules (a flushed read answered OKAY, the merge losing group 3,
the histogram counting under the wrong value) stand in, and each fails the
bench in the check ``faults`` (3 of 3 caught, 88 s).

The five survivors of the partitions are not answered yet. The chip enable
of the 256x32 held high changes only reads whose data is not used, so no
test can catch it. The drain counter survivor shortens the drain by 8
cycles, which the bench does not time exactly.
