==================================
Edremit-PB interface specification
==================================

Edremit-PB stores 64-byte cells in 64 queues and returns them on dequeue. The ingress pipe writes cells on a
valid/ready interface, the traffic manager issues dequeues on a second one, and the cells come back on a read
interface in dequeue order. The buffer holds 1,024 cells in four partitions, and it rebuilds the cells of up to two
failed banks in every partition. A 256-bit descriptor bus passes through the block at a fixed latency, and an APB
register file holds the failed-bank masks, error injection and error counters.

This specification gives what is seen at the ports of the top level (``edremit_pb``) and of the partition
(``pb_partition``). Everything but the APB port runs on ``clk``. The APB port runs on ``pclk``, which is
asynchronous to ``clk``.

Conventions
===========

A transfer on a valid/ready interface takes place at a rising ``clk`` edge at which valid and ready are both 1. The
ready outputs ``wr_ready`` and ``dq_ready`` come from registers and do not depend on the valid inputs in the same
cycle. The design acts only on transfers, so a source may raise or drop valid in any cycle. Outside a core reset,
the read interface holds ``rd_valid`` and all ``rd_`` fields stable from the cycle in which ``rd_valid`` rises until
the transfer.

Edges are numbered in clock cycles. A write accepted at edge Tw is said to have acceptance edge Tw, and likewise a
dequeue accepted at edge Td.

Top-level ports
===============

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously and released inside on ``clk``
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously and released inside on ``pclk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - test mode, 1 in scan shift and 0 in functional operation
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs, chain 6p+k is chain k of partition p (0 to 23), chains 24 to 39 are the top's
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs, 0 in the RTL until the chains are stitched

.. list-table:: Write
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``wr_valid``
     - in
     - 1
     - a cell is offered
   * - ``wr_ready``
     - out
     - 1
     - the block accepts a cell at the next edge
   * - ``wr_data``
     - in
     - 512
     - the cell, byte b in ``wr_data[8b+7:8b]``
   * - ``wr_queue``
     - in
     - 6
     - destination queue
   * - ``wr_start``
     - in
     - 1
     - first cell of a packet, stored and returned
   * - ``wr_end``
     - in
     - 1
     - last cell of a packet, stored and returned
   * - ``wr_bytes``
     - in
     - 7
     - valid bytes (1 to 64), stored and returned without a check

.. list-table:: Dequeue and read
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``dq_valid``
     - in
     - 1
     - a dequeue is offered
   * - ``dq_ready``
     - out
     - 1
     - the block accepts a dequeue at the next edge
   * - ``dq_queue``
     - in
     - 6
     - queue to dequeue
   * - ``rd_valid``
     - out
     - 1
     - a response is offered
   * - ``rd_ready``
     - in
     - 1
     - the traffic manager takes the response
   * - ``rd_data``
     - out
     - 512
     - the cell, 0 in an empty response
   * - ``rd_queue``
     - out
     - 6
     - the dequeue's queue
   * - ``rd_start``, ``rd_end``
     - out
     - 1, 1
     - the cell's stored packet boundaries, 0 in an empty response
   * - ``rd_bytes``
     - out
     - 7
     - the cell's stored byte count, 0 in an empty response
   * - ``rd_empty``
     - out
     - 1
     - the queue was empty when the dequeue was served
   * - ``rd_error``
     - out
     - 1
     - a check failed for this cell, so its data may be wrong
   * - ``rd_unchecked``
     - out
     - 1
     - two banks of the cell's partition were erased, so no check was left

.. list-table:: Descriptor bus and APB
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``desc_in_valid``
     - in
     - 1
     - descriptor valid, no ready
   * - ``desc_in_data``
     - in
     - 256
     - descriptor
   * - ``desc_out_valid``
     - out
     - 1
     - ``desc_in_valid`` six cycles later
   * - ``desc_out_data``
     - out
     - 256
     - ``desc_in_data`` six cycles later, in every cycle
   * - ``paddr``
     - in
     - 12
     - byte address, word aligned
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data, 0 on an error and on writes
   * - ``pready``
     - out
     - 1
     - the transfer completes at this edge
   * - ``pslverr``
     - out
     - 1
     - the transfer failed, valid while ``pready`` is 1

Normal operation
================

Writes
------

Each write transfer stores one cell in the given queue, with its start, end and byte count. Cells of one queue come
out in the order in which they were written. The design does not interpret ``wr_start``, ``wr_end`` or
``wr_bytes``, and it returns whatever was written. A write always writes all ten banks of a partition, also the
banks that are marked failed.

With free space in the buffer, ``wr_ready`` stays high and one write is accepted per cycle.

Dequeues and reads
------------------

Every dequeue transfer gets exactly one response on the read interface, and responses leave in the order in which
their dequeues were accepted. A dequeue of a queue that holds cells removes the oldest cell and returns it with the
fields written with it. A dequeue of an empty queue is also accepted and answered in order, with ``rd_empty`` at 1,
``rd_queue`` set and all other fields 0.

A cell written with acceptance edge Tw is seen by a dequeue with acceptance edge Td when Td >= Tw + 2, and not when
Td <= Tw + 1. For example, a write to queue 5 accepted at edge 10 is returned by a dequeue of queue 5 accepted at
edge 12. A dequeue of queue 5 accepted at edge 11 finds the queue as it was before that write.

.. list-table:: Latencies
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Latency
   * - dequeue to response
     - with ``rd_ready`` at 1, a dequeue accepted at edge Td transfers its response at edge Td + 12, at every
       lane count
   * - limit on dequeue to response
     - 12 cycles, with ``rd_ready`` at 1
   * - write to visible
     - Td >= Tw + 2, as above
   * - descriptor
     - the values on ``desc_in_*`` in cycle n are on ``desc_out_*`` in cycle n + 6

With ``rd_ready`` held at 1, ``dq_ready`` stays high and one dequeue is accepted per cycle. This also
holds with two failed banks in every partition at eight lanes. At four to seven lanes, no two dequeues are
accepted at consecutive edges while any bank of any partition is marked failed, and this may also happen in the
11 ``clk`` cycles after each write of a setting completes.

Errors and erasures
-------------------

Each response is decoded with the failed-bank mask of its partition that is in force for its dequeue (see the
section Settings in force). Let E be the set of failed banks in that mask. Banks 0 to 7 hold bytes 8k to 8k+7 of the
cell, and banks 8 and 9 hold check symbols.

.. list-table:: Status of a non-empty response
   :header-rows: 1
   :widths: 14 46 20 20

   * - E
     - ``rd_data``
     - ``rd_error``
     - ``rd_unchecked``
   * - no bank
     - the cell as read
     - 1 if any codeword fails S0 = 0 or S1 = 0
     - 0
   * - {i}
     - bank i rebuilt from the other nine
     - 1 if any codeword fails S1' + alpha^i S0' = 0
     - 0
   * - {i, j}
     - banks i and j rebuilt from the other eight
     - 0
     - 1

Error injection, while enabled for a partition, flips the bits of ``INJ_PAT`` in the read word of bank ``BANK`` on
each read of that partition. The stored data does not change. With a non-zero pattern on bank b the outcomes are:

.. list-table:: Injection on bank b
   :header-rows: 1
   :widths: 22 48 15 15

   * - Mask
     - ``rd_data``
     - ``rd_error``
     - ``rd_unchecked``
   * - no bank
     - flipped in bank b if b < 8, else correct
     - 1
     - 0
   * - {b}
     - correct
     - 0
     - 0
   * - {i}, i not b
     - wrong in those of banks i and b that are data banks
     - 1
     - 0
   * - {b, j}
     - correct
     - 0
     - 1
   * - {i, j}, neither b
     - wrong in those of banks i, j and b that are data banks
     - 0
     - 1

The reference model in ``model/`` gives the exact bytes of a wrong cell. The code is RS(10,8) over GF(2^8) with
the polynomial 0x11D and alpha = 0x02, and it is described in the Edremit-PB design plan, section Code.

Descriptor bus
--------------

The descriptor bus has no ready and no effect on the rest of the block. Its six register stages have no reset, so
the latency holds through either reset. After the clock starts, ``desc_out_*`` is unknown for the first six cycles.

Where requests meet
===================

The table gives the outcome for each case in which two requests meet on one queue, one table row, one partition or
one register. Where the order is not fixed, the table says so.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - write and dequeue of one queue, close together
     - the dequeue sees the cell when Td >= Tw + 2 (see Dequeues and reads)
   * - dequeues of one queue in consecutive cycles
     - each returns the next cell in write order, at one per cycle
   * - writes to one queue in consecutive cycles
     - stored in acceptance order
   * - dequeues of two backlogged queues in alternate cycles while single cells go to empty queues in consecutive
       cycles
     - the dequeues return the right cells at one per cycle, and the writes are accepted at one per cycle
   * - cells whose addresses share a row of a table (neighbouring cells of one partition)
     - stored, linked, returned and freed independently, with no effect at the ports
   * - a cell's address freed by its dequeue and taken by a new write
     - the dequeued cell is returned intact, because its bank read comes before the new write
   * - a write and a read of one partition in the same cycle
     - never issued, because the steering avoids the partition being read
   * - dequeues of different queues
     - answered in acceptance order, each from its own queue
   * - APB write and a later read of one register
     - the read returns the written value, since APB transfers complete one at a time
   * - APB write of a setting while traffic runs
     - a dequeue accepted within the settings delay may be served with the old or the new setting, and each cell is
       decoded with one mask (see Settings in force)
   * - write when the buffer is full
     - not accepted while ``wr_ready`` is low (see Full buffer)
   * - dequeue of an empty queue
     - answered in order with ``rd_empty`` at 1
   * - ``rd_ready`` low
     - responses wait in order and none is lost, because ``dq_ready`` falls first (see Back pressure)
   * - core reset and APB reset, asserted or released in either order
     - the order is free and the outcome is the same, apart from the two races in which one reset begins shortly
       after the other has ended and the settings may return to the defaults (see Both resets)
   * - each reset alone, and the first cycle after a reset
     - see Resets

Full buffer
-----------

The buffer holds at most 1,024 cells. ``wr_ready`` is high only while two partitions each have a free cell for
each write that is accepted and not yet placed, including the writes that the ready latency can still admit. So
``wr_ready`` falls while a few cells are still free, and it stays low while only one partition has free cells, even
a partition with many. Filling an empty buffer with no dequeues, at least 1,000 writes are accepted before
``wr_ready`` falls. No accepted write is ever lost. When two partitions each have five free cells at edge E,
``wr_ready`` is 1 at edge E + 2. A cell counts as taken from the edge after its write is accepted, and as free
again from edge Td + 6 of the dequeue that frees it.

Back pressure
-------------

``rd_ready`` may stay low for any number of cycles. At most 13 dequeues are outstanding,
counted from acceptance to the transfer of their response, and ``dq_ready`` is low while that many are. Outside a
core reset and the wait for ready after it, and apart from the throttle at four to seven lanes (see Latencies),
``dq_ready`` is high after every edge that leaves fewer than 13 outstanding. When ``rd_ready`` rises, the waiting
responses transfer one per cycle in order.

A response can transfer from edge Td + 12, or from the edge after the previous response's transfer if that is
later, and ``rd_valid`` is 1 from the cycle before that edge until the transfer, whatever ``rd_ready`` is.

Register file
=============

APB transfers
-------------

The port is APB3. A transfer has a setup cycle with ``psel`` at 1 and ``penable`` at 0, then access cycles with both
at 1, and it completes at the first ``pclk`` edge of the access phase at which ``pready`` is 1. ``pslverr`` and, for
a read, ``prdata`` are valid at that edge. Transfers complete one at a time and in order. ``pready`` may be held low
for wait states. Outside an APB reset and the reload after it, every transfer completes by the 20th ``pclk`` edge
after the edge that begins its setup cycle.

A transfer completes with ``pslverr`` at 1 and changes nothing when

* the address is not in the map (this includes a non-zero ``paddr[1:0]``),
* it writes a read-only register,
* it writes ``FAIL_MASK_p`` with more than two of bits 9 to 0 set, or
* it writes ``INJ_CTRL_p`` with a bank above 9.

A read with ``pslverr`` returns 0. Reserved bits read 0, and writes to them are ignored.

Register map
------------

Partition p is 0 to 3. The settings registers reset to 0 as described in Resets, and ``ERR_COUNT_p`` counts from the
last core reset. ``ID`` reads the characters EPB1.

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 18 8 58

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4550_4231
   * - 0x100 + 0x20p
     - ``FAIL_MASK_p``
     - RW
     - failed banks of partition p
   * - 0x104 + 0x20p
     - ``INJ_CTRL_p``
     - RW
     - error injection enable and bank
   * - 0x108 + 0x20p
     - ``INJ_PAT_LO_p``
     - RW
     - injection pattern, bits 31 to 0
   * - 0x10C + 0x20p
     - ``INJ_PAT_HI_p``
     - RW
     - injection pattern, bits 63 to 32
   * - 0x110 + 0x20p
     - ``ERR_COUNT_p``
     - RO
     - responses of partition p with ``rd_error`` at 1

.. list-table:: Fields
   :header-rows: 1
   :widths: 20 12 68

   * - Register
     - Bits
     - Field
   * - ``FAIL_MASK_p``
     - 9:0
     - ``MASK``, bit k at 1 marks bank k failed, at most two bits set
   * - ``INJ_CTRL_p``
     - 0
     - ``EN``, injection on
   * - ``INJ_CTRL_p``
     - 7:4
     - ``BANK``, the bank (0 to 9) whose read word is flipped
   * - ``INJ_PAT_LO_p``
     - 31:0
     - ``INJ_PAT[31:0]``, bits flipped in the 64-bit read word
   * - ``INJ_PAT_HI_p``
     - 31:0
     - ``INJ_PAT[63:32]``
   * - ``ERR_COUNT_p``
     - 31:0
     - ``COUNT``, wraps at 2^32

For example, the addresses of partition 2 are 0x140 (``FAIL_MASK_2``) to 0x150 (``ERR_COUNT_2``). A write of
0x0000_0088 to 0x140 marks banks 3 and 7 of partition 2 failed, and a write of 0x0000_0089 to the same address
fails with ``pslverr`` and leaves the mask as it was.

``ERR_COUNT_p`` counts the responses of partition p with ``rd_error`` at 1 since the last core reset, including
responses still waiting on the read interface. A read returns a snapshot that is at most 16 ``pclk`` cycles old.
A response is counted by edge Td + 12, also while it waits, so a read whose setup cycle begins 16 ``pclk`` cycles
or more after that edge includes it. Because
the ports do not show which partition a cell came from, a test can compare the sum of the four counters with the
responses seen, or enable injection in one partition only.

Settings in force
-----------------

The settings are the masks and the injection registers of all four partitions. They are used on the ``clk`` side
as one bundle, so each dequeue is served with the register file's contents after some completed write. A write of
a setting that completes at a ``pclk`` edge is in force for every dequeue accepted 40 ``clk`` cycles plus 10 ``pclk``
cycles or more after that edge, and for no dequeue accepted before it. A dequeue accepted in between may be served
with either setting. A later dequeue never uses an older bundle than an earlier one. In all cases a whole cell is
decoded with one mask, and the status follows the tables in Errors and erasures for the mask that was used.

A read of a setting returns the register file's value, which can be in force a little later on the ``clk`` side.

Resets
======

Each reset is asserted asynchronously at its port and released on its own clock. The clocks must run during a reset,
and each reset must stay low for at least five cycles of its clock. ``pclk`` may stop between APB transfers while
neither reset is low, and a bound in ``pclk`` cycles then counts ``pclk`` edges. In the table, k is the first rising
edge of the reset's clock after the reset falls, and m is the first rising edge after it rises.

.. list-table:: Reset timing
   :header-rows: 1
   :widths: 46 54

   * - Event
     - Timing
   * - last edge at which a write, a dequeue or a response can transfer after ``rst_n`` falls
     - k + 1, after which ``wr_ready``, ``dq_ready`` and ``rd_valid`` are low
   * - last edge at which an APB transfer can complete after ``presetn`` falls
     - k + 1 of ``pclk``, and a read completing then returns the value from before the reset
   * - ``wr_ready`` and ``dq_ready`` rise after a core reset alone
     - after edge m + 4 at the earliest, and within 100 ``clk`` cycles plus 10 ``pclk`` cycles after edge m
   * - ``pready`` rises after an APB reset alone
     - after edge m + 4 of ``pclk`` at the earliest, and within 20 ``pclk`` cycles after edge m
   * - the same after both resets
     - within the bounds above counted from the later release, with 30 ``pclk`` cycles for ``wr_ready`` and
       ``dq_ready``

Core reset
----------

A core reset empties every queue and drops every cell and response in flight. Cells written before the reset are
lost, and a dequeue whose response has not transferred by edge k + 1 gets none. The free lists are refilled, so
after the reset the buffer is empty with all 1,024 cells free. ``ERR_COUNT_p`` is cleared at edge k + 2 and starts
again from 0, and a read shows this within the 16 ``pclk`` cycles of snapshot age.

The settings survive a core reset, apart from the races in Both resets. The core takes them again from the register
file, and ``wr_ready`` and ``dq_ready`` stay low until it has them and the free lists are full. APB transfers go on
as normal during a core reset, and a setting written during it is in force when ``wr_ready`` and ``dq_ready`` rise.
The descriptor bus is not affected.

APB reset
---------

An APB reset leaves the core running with its settings, apart from the races in Both resets. Traffic and error
counting go on. After the reset the register file reloads the settings from the core, and ``pready`` stays low until
the reload is complete. The registers then read the settings that the core uses.

A setting written less than 40 ``clk`` plus 10 ``pclk`` cycles before an APB reset may be lost, and a write that the
reset cuts off may still take effect. After the reload the register file and the core agree, either with or without
that write. An APB reset does not clear ``ERR_COUNT_p``, because the count is kept on the core side.

Both resets
-----------

When both resets are low at some moment, all settings return to their reset value of 0 on both sides. The order in
which the two resets are asserted and released is free and gives the same outcome. An APB reset that ends while the
core is still in reset loads the defaults without waiting for the core, so ``pready`` rises within its usual bound.

A core reset that begins after an APB reset has ended, but before ``pready`` has risen, leaves either the core's
earlier settings or the defaults. An APB reset that begins after a core reset has ended, but before ``wr_ready``
and ``dq_ready`` have risen, also leaves either the core's earlier settings or the defaults. After either race both
sides hold the same values, a read shows which, and ``wr_ready`` and ``dq_ready`` rise within the bound for both
resets, counted from the later release.

First cycle after a reset
-------------------------

A write or dequeue offered from the first cycle after ``rst_n`` rises waits, because ``wr_ready`` and ``dq_ready``
are low. It is accepted at the first edge with ready high and served normally. For example, a write to queue 3
accepted at that edge and a dequeue of queue 3 accepted two edges later return the cell.

An APB transfer whose setup cycle is the first cycle after ``presetn`` rises waits with ``pready`` low until the
reload, or the defaults after both resets, are in place. A write then wins over the reloaded value, and a read
returns the setting in force.

Partition ports
===============

The partition is hardened once and placed four times. All its ports are on ``clk`` and are registered just inside
the edge. Its ports to the top are on its south edge, ``desc_in_*`` on its west edge and ``desc_out_*`` on its east
edge.

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low, registered once inside
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - scan chains, ``scan_out`` 0 in the RTL
   * - ``wr_valid``
     - in
     - 1
     - write request
   * - ``wr_addr``
     - in
     - 8
     - row to write
   * - ``wr_data``
     - in
     - 512
     - the cell, bank k (0 to 7) stores ``wr_data[64k+63:64k]``
   * - ``rd_valid``
     - in
     - 1
     - read request
   * - ``rd_addr``
     - in
     - 8
     - row to read
   * - ``rd_fail_mask``
     - in
     - 10
     - the partition's failed banks for this read, bit k for bank k, at most two set
   * - ``rsp_valid``
     - out
     - 1
     - response
   * - ``rsp_data``
     - out
     - 512
     - rebuilt cell, 0 while ``rsp_valid`` is 0
   * - ``rsp_error``
     - out
     - 1
     - a check failed, 0 while ``rsp_valid`` is 0
   * - ``rsp_unchecked``
     - out
     - 1
     - two banks were erased, 0 while ``rsp_valid`` is 0
   * - ``cfg_inject_en``
     - in
     - 1
     - error injection on
   * - ``cfg_inject_bank``
     - in
     - 4
     - bank whose read word is flipped, a value above 9 flips nothing
   * - ``cfg_inject_pattern``
     - in
     - 64
     - bits flipped in that bank's read word
   * - ``desc_in_valid``, ``desc_in_data``
     - in
     - 1, 256
     - descriptor in (west edge)
   * - ``desc_out_valid``, ``desc_out_data``
     - out
     - 1, 256
     - descriptor out (east edge), one cycle later, no reset

Partition protocol
------------------

Let P be the edge at which the port registers sample a request. A write request (``wr_valid`` at 1) writes row
``wr_addr`` of all ten banks at edge P + 1, with the check symbols computed from ``wr_data``. A read request
(``rd_valid`` at 1) reads row ``rd_addr`` at edge P + 1 and shows its response at the outputs for one cycle, after
edge P + 4 at eight lanes and after edge P + 5 at four to seven lanes. The response is decoded with the
``rd_fail_mask`` and the injection settings sampled with the request at edge P, following the tables in Errors and
erasures.

A read sampled at an edge after a write to the same row returns the new data, and a read sampled before it returns
the old data. The top must not send a write and a read in the same cycle. A mask with more than two bits set is
answered with ``rsp_error`` at 1 and the data as read.

At four to seven lanes, a read with one or two bits set in its mask needs the decoder lanes for two cycles, so the
top must send no read in the next cycle. If a read follows it anyway, the first read is answered with ``rsp_error``
at 1, and so is the second when it also needs the lanes.

A request is served when ``rst_n`` was 1 at the edge that sampled it. While the registered reset is low no bank is
accessed and ``rsp_valid`` is 0. The bank contents survive a reset, and the descriptor stage ignores it.
