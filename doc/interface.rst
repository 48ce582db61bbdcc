==============================================================================
 interface.rst  Ports, registers and ordering rules of the slice
==============================================================================

1 Top-level ports
=================

The slice's ports are listed below. Times refer to section 3 of the
specification, and widths are in bits.

+---------------+-----+-------+---------+-------+------------------------------------+
| Port          | Dir | Width | Clock   | Side  | Use                                |
+===============+=====+=======+=========+=======+====================================+
| clk           | in  | 1     |         | south | core clock, 800 MHz                |
+---------------+-----+-------+---------+-------+------------------------------------+
| rst_n         | in  | 1     | async   | south | core reset, active low             |
+---------------+-----+-------+---------+-------+------------------------------------+
| in_valid      | in  | 1     | clk     | west  | beat valid                         |
+---------------+-----+-------+---------+-------+------------------------------------+
| in_data       | in  | 192   | clk     | west  | lane l, sample i at [(6l+i)*8 +: 8]|
+---------------+-----+-------+---------+-------+------------------------------------+
| out_valid     | out | 1     | clk     | east  | decision beat valid                |
+---------------+-----+-------+---------+-------+------------------------------------+
| out_data      | out | 48    | clk     | east  | lane l, symbol i at [(6l+i)*2 +: 2]|
+---------------+-----+-------+---------+-------+------------------------------------+
| axi_clk       | in  | 1     |         | north | AXI clock, 400 MHz, clk / 2        |
+---------------+-----+-------+---------+-------+------------------------------------+
| axi_rst_n     | in  | 1     | axi_clk | north | AXI reset, active low              |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_awaddr  | in  | 12    | axi_clk | north | write address                      |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_awprot  | in  | 3     | axi_clk | north | ignored                            |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_awvalid | in  | 1     | axi_clk | north |                                    |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_awready | out | 1     | axi_clk | north |                                    |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_wdata   | in  | 32    | axi_clk | north |                                    |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_wstrb   | in  | 4     | axi_clk | north | byte strobes                       |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_wvalid  | in  | 1     | axi_clk | north |                                    |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_wready  | out | 1     | axi_clk | north |                                    |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_bresp   | out | 2     | axi_clk | north | OKAY (0) or SLVERR (2)             |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_bvalid  | out | 1     | axi_clk | north |                                    |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_bready  | in  | 1     | axi_clk | north |                                    |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_araddr  | in  | 12    | axi_clk | north | read address                       |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_arprot  | in  | 3     | axi_clk | north | ignored                            |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_arvalid | in  | 1     | axi_clk | north |                                    |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_arready | out | 1     | axi_clk | north |                                    |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_rdata   | out | 32    | axi_clk | north |                                    |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_rresp   | out | 2     | axi_clk | north | OKAY (0) or SLVERR (2)             |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_rvalid  | out | 1     | axi_clk | north |                                    |
+---------------+-----+-------+---------+-------+------------------------------------+
| s_axi_rready  | in  | 1     | axi_clk | north |                                    |
+---------------+-----+-------+---------+-------+------------------------------------+
| scan_en       | in  | 1     |         | south | scan shift enable                  |
+---------------+-----+-------+---------+-------+------------------------------------+
| test_mode     | in  | 1     |         | south | test mode                          |
+---------------+-----+-------+---------+-------+------------------------------------+
| scan_in       | in  | 44    | chain   | south | one bit per chain                  |
+---------------+-----+-------+---------+-------+------------------------------------+
| scan_out      | out | 44    | chain   | south | one bit per chain                  |
+---------------+-----+-------+---------+-------+------------------------------------+

``in_valid`` and ``in_data`` are sampled in every cycle. No ready signal is
returned: the slice accepts a beat in every cycle while it runs and drops
beats at all other times (core reset, idle, start-up and drain).

2 Partition ports
=================

Every partition data port is registered inside the partition. ``rst_n`` of
a partition is a synchronous, active-low reset driven from a register of the
top. The groups' ports are listed below.

+--------------+-----+-------+-------------------------------------------------+
| Port         | Dir | Width | Use                                             |
+==============+=====+=======+=================================================+
| clk, rst_n   | in  | 1     | core clock, synchronous reset                   |
+--------------+-----+-------+-------------------------------------------------+
| cfg_group    | in  | 2     | group index, a constant strap                   |
+--------------+-----+-------+-------------------------------------------------+
| smp_start    | in  | 1     | symbol 0 of a pair                              |
+--------------+-----+-------+-------------------------------------------------+
| smp_data     | in  | 64    | slot s, lane l at [(4s+l)*8 +: 8]               |
+--------------+-----+-------+-------------------------------------------------+
| tbl_valid    | in  | 1     | table write                                     |
+--------------+-----+-------+-------------------------------------------------+
| tbl_lane     | in  | 2     |                                                 |
+--------------+-----+-------+-------------------------------------------------+
| tbl_table    | in  | 2     | 0 level, 1 crosstalk, 2 threshold               |
+--------------+-----+-------+-------------------------------------------------+
| tbl_entry    | in  | 4     |                                                 |
+--------------+-----+-------+-------------------------------------------------+
| tbl_value    | in  | 8     | integer part of the accumulator, or threshold   |
+--------------+-----+-------+-------------------------------------------------+
| dec_valid    | out | 1     | decision beat valid                             |
+--------------+-----+-------+-------------------------------------------------+
| dec_data     | out | 48    | as out_data, zero when dec_valid is low         |
+--------------+-----+-------+-------------------------------------------------+
| scan_en      | in  | 1     |                                                 |
+--------------+-----+-------+-------------------------------------------------+
| test_mode    | in  | 1     |                                                 |
+--------------+-----+-------+-------------------------------------------------+
| scan_in      | in  | 8     |                                                 |
+--------------+-----+-------+-------------------------------------------------+
| scan_out     | out | 8     |                                                 |
+--------------+-----+-------+-------------------------------------------------+

At a group's input register, ``smp_start`` is high in cycle *S(g, k)* and
``smp_data`` holds symbol *j* in cycle *S* + *j*, so the window former's
output register holds them one cycle earlier.

The window former's ports are listed below.

+------------------+-----+-------+---------------------------------------------+
| Port             | Dir | Width | Use                                         |
+==================+=====+=======+=============================================+
| clk, rst_n       | in  | 1     | core clock, synchronous reset               |
+------------------+-----+-------+---------------------------------------------+
| in_valid         | in  | 1     | from the west pins                          |
+------------------+-----+-------+---------------------------------------------+
| in_data          | in  | 192   | from the west pins                          |
+------------------+-----+-------+---------------------------------------------+
| smp_start        | out | 4     | group g at bit g                            |
+------------------+-----+-------+---------------------------------------------+
| smp_data         | out | 256   | group g at [64g +: 64]                      |
+------------------+-----+-------+---------------------------------------------+
| tbl_valid        | out | 1     | broadcast to all groups                     |
+------------------+-----+-------+---------------------------------------------+
| tbl_lane         | out | 2     |                                             |
+------------------+-----+-------+---------------------------------------------+
| tbl_table        | out | 2     |                                             |
+------------------+-----+-------+---------------------------------------------+
| tbl_entry        | out | 4     |                                             |
+------------------+-----+-------+---------------------------------------------+
| tbl_value        | out | 8     |                                             |
+------------------+-----+-------+---------------------------------------------+
| cfg_enable       | in  | 1     | CTRL.ENABLE                                 |
+------------------+-----+-------+---------------------------------------------+
| cfg_mu           | in  | 16    | lane l at [4l +: 4]                         |
+------------------+-----+-------+---------------------------------------------+
| cfg_adapt        | in  | 4     | lane l at bit l                             |
+------------------+-----+-------+---------------------------------------------+
| cfg_threshold    | in  | 96    | lane l, entry i at [(3l+i)*8 +: 8]          |
+------------------+-----+-------+---------------------------------------------+
| cfg_table_req    | in  | 1     | one table access, a one-cycle pulse         |
+------------------+-----+-------+---------------------------------------------+
| cfg_table_write  | in  | 1     | held with the request                       |
+------------------+-----+-------+---------------------------------------------+
| cfg_table_addr   | in  | 8     | word 0 to 255                               |
+------------------+-----+-------+---------------------------------------------+
| cfg_table_wdata  | in  | 16    |                                             |
+------------------+-----+-------+---------------------------------------------+
| sts_table_ack    | out | 1     | access done, a one-cycle pulse              |
+------------------+-----+-------+---------------------------------------------+
| sts_table_rdata  | out | 16    | read data, valid with the acknowledge       |
+------------------+-----+-------+---------------------------------------------+
| sts_running      | out | 1     | STATUS.RUNNING                              |
+------------------+-----+-------+---------------------------------------------+
| sts_starting     | out | 1     | STATUS.STARTING                             |
+------------------+-----+-------+---------------------------------------------+
| sts_draining     | out | 1     | STATUS.DRAINING                             |
+------------------+-----+-------+---------------------------------------------+
| sts_table_ready  | out | 1     | STATUS.TABLE_READY                          |
+------------------+-----+-------+---------------------------------------------+
| sts_erasure      | out | 1     | one pulse per accepted erased beat          |
+------------------+-----+-------+---------------------------------------------+
| sts_error_valid  | out | 1     | one LMS update with a valid sample          |
+------------------+-----+-------+---------------------------------------------+
| sts_error_lane   | out | 2     |                                             |
+------------------+-----+-------+---------------------------------------------+
| sts_error_mag    | out | 8     | min(\|e\| >> 8, 255)                        |
+------------------+-----+-------+---------------------------------------------+
| scan_en          | in  | 1     |                                             |
+------------------+-----+-------+---------------------------------------------+
| test_mode        | in  | 1     |                                             |
+------------------+-----+-------+---------------------------------------------+
| scan_in          | in  | 8     |                                             |
+------------------+-----+-------+---------------------------------------------+
| scan_out         | out | 8     |                                             |
+------------------+-----+-------+---------------------------------------------+

A table access is one request at a time. The top raises ``cfg_table_req``
for one cycle with the write flag, address and data, which stay stable until
``sts_table_ack``. A core reset cancels a pending request without an
acknowledge.

3 Registers
===========

Registers are 32 bits wide at byte addresses aligned to 4. Bits not listed
read 0 and ignore writes. A write updates only the bytes whose ``WSTRB`` bit
is set, except the table words (section 3.2). Every register that is not
marked otherwise resets to the value shown on a core reset and keeps its
value across an AXI reset.

+---------------+-------------------+--------+-------------+-------------------------------------+
| Address       | Name              | Access | Reset       | Contents                            |
+===============+===================+========+=============+=====================================+
| 0x000         | CTRL              | RW     | 0           | [0] ENABLE                          |
+---------------+-------------------+--------+-------------+-------------------------------------+
| 0x004         | STATUS            | RO     | 0           | [0] RUNNING, set while the input    |
|               |                   |        |             | stage accepts beats and clear       |
|               |                   |        |             | during the start-up copy and the    |
|               |                   |        |             | drain. [1] STARTING, set during the |
|               |                   |        |             | start-up copy. [2] DRAINING, set    |
|               |                   |        |             | during the drain. [3] TABLE_READY,  |
|               |                   |        |             | set from the end of the table       |
|               |                   |        |             | initialization after a core reset   |
|               |                   |        |             | until the next core reset, start-up |
|               |                   |        |             | copies included.                    |
+---------------+-------------------+--------+-------------+-------------------------------------+
| 0x008         | ID                | RO     | 0x4D4C0104  | constant                            |
+---------------+-------------------+--------+-------------+-------------------------------------+
| 0x00C         | ERASURES          | RO     | 0           | accepted erased beats, wraps        |
+---------------+-------------------+--------+-------------+-------------------------------------+
| 0x010         | STAT_CLEAR        | WO     | 0           | [0] write 1 to clear all            |
|               |                   |        |             | statistics, reads 0                 |
+---------------+-------------------+--------+-------------+-------------------------------------+
| 0x014         | LATENCY           | RO     | 290         | latency in cycles                   |
+---------------+-------------------+--------+-------------+-------------------------------------+
| 0x020 + 4l    | LANE_CFG[l]       | RW     | 0x00000106  | [3:0] MU, [8] ADAPT, [9] GRAY       |
+---------------+-------------------+--------+-------------+-------------------------------------+
| 0x030 + 4l    | LANE_THR[l]       | RW     | 0x004000C0  | [7:0] T0, [15:8] T1, [23:16] T2     |
+---------------+-------------------+--------+-------------+-------------------------------------+
| 0x040 + 4l    | LMS_ERROR[l]      | RO     | 0           | sum of sts_error_mag, wraps         |
+---------------+-------------------+--------+-------------+-------------------------------------+
| 0x100 + 16l   | HISTOGRAM[l][v]   | RO     | 0           | delivered decisions of value v on   |
| + 4v          |                   |        |             | lane l, wraps                       |
+---------------+-------------------+--------+-------------+-------------------------------------+
| 0x400 + 4a    | TABLE[a]          | RW     | see 3.2     | [15:0] word a of the 256x32         |
+---------------+-------------------+--------+-------------+-------------------------------------+

3.1 Statistics
--------------

``ERASURES`` counts beats accepted with ``in_valid`` low. Beats of the
drain are not counted. ``HISTOGRAM[l][v]`` counts the symbols equal to *v*
on lane *l* in every beat delivered with ``out_valid`` high, six per beat.
It counts the codes as delivered on ``out_data``, so with ``GRAY`` set bin 2
counts level 3 and bin 3 counts level 2 (section 3.4). ``LMS_ERROR[l]`` adds ``sts_error_mag`` for every LMS update of lane
*l* whose sample is not erased, whether or not ``ADAPT`` is set. A write of
1 to ``STAT_CLEAR[0]`` clears all statistics.

The table below gives, for each counter, the events that a read includes
and the events that count after a clear, where the read or the write of
``STAT_CLEAR`` is executed in cycle *x* (section 3.4). A clear drops every
earlier event. Frame *f* is the LMS frame of the update (specification,
section 6.2).

+---------------+-----------------------------+-------------------------+-------------------------+
| Counter       | Event                       | Included in a read of   | Counted after a clear   |
|               |                             | cycle *x* when          | of cycle *x* when       |
+===============+=============================+=========================+=========================+
| ``ERASURES``  | Erased beat on ``in_data``  | *n* <= *x* - 4          | *n* >= *x* - 1          |
|               | in cycle *n*                |                         |                         |
+---------------+-----------------------------+-------------------------+-------------------------+
| ``HISTOGRAM`` | Valid beat on ``out_data``  | *m* <= *x* - 2          | *m* >= *x* + 2          |
|               | in cycle *m*                |                         |                         |
+---------------+-----------------------------+-------------------------+-------------------------+
| ``LMS_ERROR`` | Update of frame *f*         | 8\ *f* + 10 <= *x*      | 8\ *f* + 7 >= *x*       |
+---------------+-----------------------------+-------------------------+-------------------------+

``ERASURES`` is exact at every read, so a testbench that holds ``in_valid``
low from the enable until its first valid beat can read the time-base index
of that beat from it.

3.2 Table words
---------------

``TABLE[a]`` reads and writes word *a* of the 256x32 through the window
former (specification section 6.2). Bits [31:16] read 0. A write needs
``WSTRB[1:0]`` = 11 and takes bits [15:0], and ``WSTRB[3:2]`` are ignored. A
write with ``WSTRB[1:0]`` other than 11 is answered with SLVERR and has no
effect. After a core reset every word holds the default table once
``STATUS.TABLE_READY`` is set. Until then a table access waits.

3.3 Responses
-------------

A response is OKAY, except SLVERR for an unmapped address (read data 0), a
table write with ``WSTRB[1:0]`` other than 11, and an access that a core
reset flushes (read data 0). A core reset flushes an access that reaches the
register file inside the reset and a table access that the window former
has not acknowledged by the third cycle of the reset (specification,
section 7.2). A write is answered OKAY when it was executed, and a write
answered with SLVERR loads nothing. A write to a read-only register is
ignored and answered OKAY.

The slave raises a ready signal one ``axi_clk`` cycle after its valid
rises, and only while the core side is out of reset and holds no access.
The response time is measured in ``axi_clk`` cycles from the later of the
address and data handshakes (the address handshake of a read) to the
response valid. It is at most 8 for a register and 16 for a table word
outside the table initialization and the start-up copy, except for an
access that the slave holds through a core reset (specification, section
7.2). During the table initialization or a start-up copy a table access
waits for it to end, which takes under 300 ``clk`` cycles.

3.4 Gray coding
---------------

With ``LANE_CFG[l].GRAY`` clear, each symbol of lane *l* leaves as its
level index *d* (0 to 3, the lowest level 0). With ``GRAY`` set, symbol *i*
of lane *l* on ``out_data[(6l+i)*2 +: 2]`` carries *d[1]* in bit 1 and
*d[1]* XOR *d[0]* in bit 0, as the table below shows. Latency, throughput
and ``out_valid`` do not depend on ``GRAY``.

+-------+------------------+-----------------+
| Level | ``GRAY`` = 0     | ``GRAY`` = 1    |
+=======+==================+=================+
| 0     | 00               | 00              |
+-------+------------------+-----------------+
| 1     | 01               | 01              |
+-------+------------------+-----------------+
| 2     | 10               | 11              |
+-------+------------------+-----------------+
| 3     | 11               | 10              |
+-------+------------------+-----------------+

The register file executes an access in one ``clk`` cycle, cycle *x*, at the
end of which a write loads its register, here ``LANE_CFG``. The slave passes
an access to the core side at the ``axi_clk`` rising edge of its last
handshake, the address handshake of a read or the later of a write's address
and data handshakes, except an access that it takes as a core reset begins,
which it holds until the reset has ended (specification, section 7.2). Cycle
*x* begins at the second ``clk`` rising edge after the edge at which the
access is passed. The beat on ``out_data`` in cycle *x* + 1 still carries
the old coding of the lane, and every beat from cycle *x* + 2 on carries the
new one. ``BVALID`` rises at the start of cycle *x* + 4, so two beats with
the new coding leave before the write's response. ``GRAY`` is loaded only
when ``WSTRB[1]`` is set, like ``ADAPT``. A write that a core reset flushes
is answered with SLVERR and loads nothing.

4 Ordering rules
================

The outcome where two requests meet on one address or resource is listed
below.

+-------------------------------------------+-----------------------------------------+
| Case                                      | Outcome                                 |
+===========================================+=========================================+
| AXI read and write presented in the same  | The slave serves one access at a time,  |
| ``axi_clk`` cycle or both waiting when    | in the order of their handshakes. The   |
| the slave becomes free, to any addresses  | write is taken first, so a read of the  |
|                                           | same register returns the new value.    |
+-------------------------------------------+-----------------------------------------+
| AXI table access and an LMS update of the | The access takes the next AXI phase of  |
| same word                                 | the 8-cycle frame. A write that falls   |
|                                           | between the LMS read and write-back     |
|                                           | waits for phase 6, so the AXI value     |
|                                           | remains. A read returns the word as the |
|                                           | array holds it in its phase.            |
+-------------------------------------------+-----------------------------------------+
| Table broadcast and a trellis read of the | The trellis reads the old value up to   |
| same entry                                | cycle t + 2 and the new one from t + 3, |
|                                           | where t is the accumulator write.       |
+-------------------------------------------+-----------------------------------------+
| Read and write of one address in the same | The read returns the old word. The      |
| cycle on a two-port macro                 | schedules never do it, which testbench  |
|                                           | assertions check.                       |
+-------------------------------------------+-----------------------------------------+
| The two reorder writes of a pair          | The earlier window's word is written    |
|                                           | first, the later window's one cycle     |
|                                           | later.                                  |
+-------------------------------------------+-----------------------------------------+
| Start-up copy and AXI table access        | The access waits for the copy to end.   |
+-------------------------------------------+-----------------------------------------+
| ``CTRL.ENABLE`` set during the drain      | The start-up begins when the drain ends.|
+-------------------------------------------+-----------------------------------------+
| ``LANE_THR`` written while running        | Used from the next start-up.            |
+-------------------------------------------+-----------------------------------------+
| ``LANE_CFG`` written while running        | ``MU`` and ``ADAPT`` are used from a    |
|                                           | frame that begins within 16 ``clk``     |
|                                           | cycles of the write's response.         |
|                                           | ``GRAY`` applies from cycle *x* + 2 of  |
|                                           | section 3.4, about two beats before the |
|                                           | response.                               |
+-------------------------------------------+-----------------------------------------+
| Access in the first ``axi_clk`` cycle     | Taken and served within the bound of    |
| after a core reset ends                   | specification, section 7.2. A table     |
|                                           | access then waits for the table         |
|                                           | initialization.                         |
+-------------------------------------------+-----------------------------------------+
| Access in the first ``axi_clk`` cycle     | Taken within the bound of               |
| after an AXI reset ends                   | specification, section 7.3, after the   |
|                                           | access pending on the core side, if     |
|                                           | any, has completed.                     |
+-------------------------------------------+-----------------------------------------+
| Core reset while an access is pending     | The access gets one response, which     |
|                                           | depends on the cycle in which it was    |
|                                           | taken or executed (specification,       |
|                                           | section 7.2). Ready signals stay low    |
|                                           | until the core reset has ended.         |
+-------------------------------------------+-----------------------------------------+
| Write with one handshake before a core    | The half taken before the reset is      |
| reset and the other after it              | kept, and the other half is taken after |
|                                           | the core reset has ended. The write is  |
|                                           | executed and answered as usual          |
|                                           | (section 3.3).                          |
+-------------------------------------------+-----------------------------------------+
| AXI reset after a write's handshakes and  | The core executes the write and loads   |
| before its response                       | ``LANE_CFG``, ``GRAY`` included, at the |
|                                           | cycle of section 3.4. No response is    |
|                                           | given. A write that the slave holds     |
|                                           | through a core reset (specification,    |
|                                           | section 7.2) is discarded, and loads    |
|                                           | nothing, when the AXI reset begins      |
|                                           | before the slave passes it on.          |
+-------------------------------------------+-----------------------------------------+

5 Revisions
===========

Release 1.1 changes two reset values of release 1.0 by a metal-only change
of the top, and release 2.1 adds ``LANE_CFG[l].GRAY`` by a functional change
of the top. The partitions, the ports and every other register are
unchanged, and software tells the releases apart by ``ID``. The table below
lists what differs.

+---------+-------------+----------------------+-------------------------------------+
| Release | ``ID``      | ``LANE_CFG[l]`` reset| Difference                          |
+=========+=============+======================+=====================================+
| 1.0     | 0x4D4C0102  | 0x00000006           | The estimator holds its tables      |
|         |             |                      | after a core reset until software   |
|         |             |                      | sets ``ADAPT``.                     |
+---------+-------------+----------------------+-------------------------------------+
| 1.1,    | 0x4D4C0103  | 0x00000106           | The estimator adapts every lane     |
| 1.2,    |             |                      | from the first start-up. Bit 9 of   |
| 2.0     |             |                      | ``LANE_CFG`` reads 0 and ignores    |
|         |             |                      | writes.                             |
+---------+-------------+----------------------+-------------------------------------+
| 2.1     | 0x4D4C0104  | 0x00000106           | ``GRAY`` (bit 9) selects Gray-coded |
|         |             |                      | symbols per lane (section 3.4).     |
+---------+-------------+----------------------+-------------------------------------+

An AXI reset alone leaves ``LANE_CFG`` as written in every release.
