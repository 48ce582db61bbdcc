==============================================================================
 2026-12-22-mutants.rst  First mutant runs of the three levels
==============================================================================

The mutant check ran on each level once every bench run passed on the RTL
(commit f2afcd5). The partitions passed their bars at once. The top's runs
stalled before any mutant was drawn, until the testbench was changed.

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
netlist that depends only on inputs which the testbench's class drives
through its interface. The simulator never re-evaluated it, so it kept its
random start value. The RTL hid this, because its decode sits in a process
that also reads registers. The gate-level runs of the top's netlists failed
the same way. The testbench now copies every input of the design from a
module process one picosecond after the falling edge at which the class
drives it. After that change the flattened netlist passed, and the top's
mutant check met its bars (run at commit a4ad0ae, 492 s).

+-------------+-----------+-------------------------------------------------+
| Level       | Survivors | Verdict                                         |
+=============+===========+=================================================+
| mlse_group  | 25, 27    | not visible at the ports (below)                |
+-------------+-----------+-------------------------------------------------+
| mlse_window | 98        | not visible at the ports (below)                |
+-------------+-----------+-------------------------------------------------+
| mlse_slice  | 98, 110   | not visible at the ports (below); 3, 103 and    |
|             |           | 105 killed by new tests                         |
+-------------+-----------+-------------------------------------------------+

Two partition survivors were answered with better tests. A one-cycle core
reset is now swept across the end of a forward pass in the ``core_reset``
run, which catches the traceback start that ignored the forward-pass
pipeline (group 92). The drain is timed through ``STATUS`` from the last
accepted beat, which catches a drain counter bit stuck at 0 (window 100).

Three partition survivors change nothing that a port can see. The
traceback's read phase held open (group 25) adds reads at addresses 12 to 9
whose data is never taken, since the state register steps only during the
read phase. The reorder write enable held high (group 27) repeats the last
completed write with the same address and data. The 256x32 chip enable held
high (window 98) adds reads in idle cycles whose data no register samples.

Three faults planted in the top's own modules (a flushed read answered
OKAY, the merge losing group 3, the histogram counting under the wrong
value) are kept as faults that the bench must catch, and all three are
caught (check ``faults``, 88 s).

The top's five survivors of the rebuild of 2951260 were traced, and three
got a test that kills each. Survivor 3 inverts bit 1 of path metric 1 of
group 0, slot 0, lane 0 as the traceback reads it for its best-state
choice. The ``startup`` run now ends with a segment in which symbol 107 of
every window lies halfway between the default levels -96 and -32, so path
metrics 0 and 1 tie, and symbols 108 to 127 are gaps, so the chosen state
is delivered (the mutant gives 1 for 0 on lane 0, symbol 5, in windows 24,
72 and 80). Survivor 103 turns the slave's flushed-read answer into OKAY
with data 0 where the bench expected DECERR; the ``reset_access`` run now
sweeps a register read over eight positions around a one-cycle core reset
edge, and at offsets 3 and 4 the slave takes the address handshake while
it sees the reset. Survivor 105 makes the slave forget write data taken
ahead of its address; the ``registers`` run now writes with address and
data one to three ``axi_clk`` cycles apart in both orders and reads each
back. The AXI reset with only write data taken, added to ``axi_reset``,
does not catch 105 alone.

Survivors 98 and 110 change nothing at a port. With the read phase of
group 1's traceback held at 1 (98), the survivor bank is read in every
cycle at address 0 after reset and address 9 between tracebacks, and the
bank register loads in every cycle, but the state registers take read data
only in the step phase, where reads and bank are those of the design. The
crosstalk entry write enable of group 2, lane 3 held at 1 (110) sits behind
a clock gate that the reset or the same enable opens, so outside reset the
gated clock rises only when the enable is 1 anyway; only ``scan_en`` opens
the gate otherwise, and functional mode holds it at 0. The testbench notes
(section 6) keep both arguments.

The mutants check of the top then caught 30 of 30 drawn mutants and 18 of
20 in control logic, against bars of 26 and 14 (run of the bench at commit
e9c139b, 334 s), and the whole run mlse_slice-A of commit 6c26f7b passed
it with survivors 98 and 110.
