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
| mlse_slice  | 3, 98,    | open: no test kills them yet (below)            |
|             | 103, 105, |                                                 |
|             | 110       |                                                 |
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

The top's five survivors stand open, seen again in the whole run
mlse_slice-A of the rebuild of 2951260. Survivor 103 answers a read
accepted while the core is held in reset with DECERR in place of SLVERR:
the bench checks the SLVERR of a table read flushed by a core reset, but
no read of the bench has its address handshake taken while the slave sees
the core reset active, which is the only way into that branch.
Survivors 3 (a path metric bit of group 0, lane 0 inverted at a memory
read), 98 (group 1's traceback read phase held at 1), 105 (the slave's
write-data flag under AXI reset) and 110 (group 2, lane 3 crosstalk entry
write enable held at 1) were not traced; each is a listed weakness of the
bench until a test kills it or a trace shows it invisible at the ports.
