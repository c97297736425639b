======================
Edremit-PB design plan
======================

Edremit-PB is the packet buffer between one 400 Gb/s pipe of a core router and its HBM. It holds up to 1,024
cells of 64 bytes in 64 queues. Cells arrive from the ingress pipe on a write port, and the traffic manager takes
them out again by dequeue, one queue at a time. Both sides move one cell per cycle of a 1.2 GHz clock, also
when two banks of every partition have failed.

The storage is four copies of one hardened partition (``pb_partition``), each with ten 256x64 single-port banks.
Eight banks hold data and two hold check symbols, so each bank row is eight RS(10,8) codewords and a partition can
lose any two banks and still return every cell. The top level (``edremit_pb``) holds the queue state, the write
steering, the read return and an APB register file, in a strip along the south edge below the four partitions. The
block is built in ASAP7 with OpenROAD-flow-scripts. The port behaviour is specified in the Edremit-PB interface
specification, and this plan covers how the block is built.

Data flow
=========

A write is accepted at the west edge and registered there. Its data is carried east along the top strip while the
write steering picks a partition and pops a free cell address from that partition's free list. The partition's
encoder computes the two check bytes of each codeword, and all ten banks are written in one cycle. The queue
manager then links the new cell behind the tail of its queue.

A dequeue is accepted at the east edge and travels to the queue manager in the middle of the strip, which finds the
queue's head cell. The read request goes to the cell's partition together with that partition's failed-bank mask.
The partition reads its ten banks, computes the syndromes, rebuilds up to two erased banks and returns the cell. The
four partitions' responses are merged by ORs along the strip, with one register stage, and the read return at the
east end sends the cells out in dequeue order.

Reads and writes meet at one access register in the middle of the strip. In each cycle it launches at most one read
and one write, and never to the same partition, so a single-port bank sees at most one access in a cycle.

The 256-bit descriptor bus of the ingress pipe passes through the block from west to east at a fixed latency. It has
one register stage at each end of the top and one in each partition, six in all.

.. list-table:: Levels and units
   :header-rows: 1
   :widths: 12 24 64

   * - Level
     - Unit
     - Function
   * - partition
     - ``pb_partition``
     - port registers, bank access, error injection, response register
   * - partition
     - ``pb_rs_encoder``
     - two check bytes for each of the eight codewords of a row
   * - partition
     - ``pb_syndrome``
     - S0 and S1 of each codeword, with erased banks taken as zero
   * - partition
     - ``pb_erasure_decoder``
     - ``RECON_LANES`` lanes that rebuild up to two erased banks and check the rest
   * - partition
     - ``pb_desc_stage``
     - one register stage of the descriptor bus (also used twice at the top)
   * - top
     - ``pb_write_ingress``
     - write port registers and the write data pipeline
   * - top
     - ``pb_write_steer``
     - candidate ranking, partition choice, free pointer pop, ``wr_ready``
   * - top
     - ``pb_free_list`` (four)
     - free cell addresses of one partition
   * - top
     - ``pb_queue_mgr``
     - counts, first cells, head and tail tables, link memory, access register
   * - top
     - ``pb_read_return``
     - response merge, return buffer, dequeue and read port registers
   * - top
     - ``pb_apb_regs``
     - register file on ``pclk``, settings and counter crossings
   * - both
     - wrappers
     - SRAMs, clock gate, synchronizer and reset synchronizer (``rtl/wrap``)

Code
====

The code is RS(10,8) over GF(2^8) with the field polynomial x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02. Bank k (0
to 9) holds symbol c_k, and byte j of each bank's 64-bit word (bits 8j+7 to 8j) belongs to codeword j. Banks 0 to 7
hold the cell, bank k taking bytes 8k to 8k+7, and banks 8 and 9 hold the check symbols. A good codeword has

* S0 = c_0 + c_1 + ... + c_9 = 0, and
* S1 = c_0 + alpha c_1 + alpha^2 c_2 + ... + alpha^9 c_9 = 0.

The code is defined by these two checks, whose roots are 1 and alpha. On a read we compute S0' and S1' with the
erased symbols taken as zero. The erased set E comes from the read request's mask and has at most two banks.

.. list-table:: Decoding by erased set
   :header-rows: 1
   :widths: 18 42 40

   * - Erased set
     - Rebuilt symbols
     - Check
   * - none
     - none, data returned as read
     - error if S0' or S1' is not zero in any codeword
   * - {i}
     - c_i = S0'
     - error if S1' + alpha^i S0' is not zero in any codeword
   * - {i, j}, i < j
     - c_i = (S1' + alpha^j S0') / (alpha^i + alpha^j), c_j = S0' + c_i
     - none left, the cell is marked unchecked

With one erasure a good row has S1' = alpha^i c_i, which is why the check adds alpha^i S0' before testing for
zero. One lane datapath covers all three rows. It computes m = a S0' + b S1' with (a, b) = (0, 1), (alpha^i, 1)
or (alpha^j / (alpha^i + alpha^j), 1 / (alpha^i + alpha^j)), and the coefficients are looked up once per read
from the mask. For example, with banks 3 and 7 erased, alpha^3 + alpha^7 = 0x08 + 0x80 = 0x88, so each lane
multiplies S1' by the inverse of 0x88 and S0' by alpha^7 times that inverse.

The encoder is the same calculation with E = {8, 9} and fixed coefficients, so c_8 and c_9 come from constant
multipliers and XOR trees over the eight data bytes of each codeword. The reference model in ``model/`` produces the
code vectors in ``tests/cases`` for the unit tests.

Partition
=========

All partition ports are registered just inside the edge, so that one constraint set fits all four instances. The
top never sends a write and a read to one partition in the same cycle. The table counts edges from the edge P at
which the port registers sample a request.

.. list-table:: Partition pipeline
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Read
     - Write
   * - P
     - input register (address, mask)
     - input register (address, data)
   * - P+1
     - bank samples the address
     - encoder, all ten banks sample the write
   * - P+2
     - bank data register (640 bits), injection XOR before it
     -
   * - P+3
     - syndrome register
     -
   * - P+4
     - response register (eight lanes)
     -

Error injection XORs a 64-bit pattern into the read word of one chosen bank before the bank data register, on each
read of the partition while it is enabled. The bench uses it to make real bank faults from outside.

The response data is forced to zero while the response is not valid, so that the top can merge the four partitions
with a plain OR. The zero is loaded into the response register (in the cycle after each response and during
reset), so the output bus needs no gate after the register. The descriptor stage sits in the logic column between the bank columns and has no reset.

At fewer than eight lanes the decoder takes two passes per cell, and the response register moves to P+5 for all
reads so that the latency stays fixed. The top then keeps reads at most one every two cycles while any bank of any
partition is marked failed.

Top level
=========

The top strip runs west to east in data-flow order. Write ingress sits at the west end, the free lists, steering,
queue manager, head and tail tables and link memory in the middle, and the read return at the east end. The table
counts edges from the edge at which a transfer is accepted.

.. list-table:: Top pipeline
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - Read
     - Write
   * - 1
     - ``dq_`` input register (east)
     - ``wr_`` input register (west)
   * - 2
     - transport register (middle)
     - broadcast register, two candidate partitions ranked
   * - 3
     - head table samples the queue
     - data in transit
   * - 4
     - access register, empty or head pointer H, read request to part(H), link memory samples H
     - access register, final partition, free pointer popped, write request to the partition
   * - 5
     - partition input register
     - enqueue commit, partition input register
   * - 6
     - bank samples the address
     - encoder and bank write
   * - 7
     - bank data register
     -
   * - 8
     - syndrome register
     -
   * - 9
     - partition response register
     -
   * - 10
     - merge registers, beside ``u_part2`` and ``u_part3``
     -
   * - 11
     - read return register (east)
     -
   * - 12
     - ``rd_`` output register
     -

The read latency is 12 cycles, which is the limit. The last cycle was spare until release run 1, where the merge
chain missed setup, so at eight lanes it now holds the merge registers (see Read return). At fewer than eight lanes
the second decoder pass takes that cycle instead, the partition response register moves to edge 10, and the merge
has no register.

Queue manager
-------------

At each edge the queue manager makes at most one dequeue decision (for the dequeue at its edge 4) and one enqueue
commit (for the write whose access was one edge earlier). The decision sees the queue as it was before the commit of
the same edge. We keep these structures:

* a count per queue in flops (64 x 11 bits),
* the first cell of each empty queue in flops (``first_valid``, a 10-bit pointer and the cell's start, end and byte
  count, 64 x 20 bits),
* the head table (64x64 two-port), one row per queue, written only by dequeues,
* the tail table (64x64 two-port), one row per queue,
* the link memory (four 128x64 two-port, one per partition), holding for each cell the pointer and fields of the
  next cell of its queue.

A commit to queue q whose count after the same-edge dequeue is zero sets ``first[q]``. Otherwise it writes the new
cell's pointer and fields into the link entry of the current tail. Either way the tail table takes the new pointer.
The tail table is read one edge before the commit, with a forward from the previous commit when it was to the same
queue.

A dequeue of q takes its head pointer H from ``first[q]`` when that is valid and clears it. Otherwise H comes, in
this priority, from the link memory output (the previous decision was also for q), from the last-head-write register
(the head table was written for q at the previous edge), or from the head table output. When cells remain, the new
head N = link[H] is read at the decision edge and written to the head table at the next one.

Because enqueues to an empty queue never touch the head table, the head table has one writer, and its single write
port suffices at full rate. Alternating dequeues of two backlogged queues, while single cells arrive at empty
queues, would otherwise need four head writes in two cycles.

Back-to-back dequeues of one queue are the critical case. The second dequeue's H is the link memory output of the
first, and it addresses the link memory again in the same cycle. That loop (link clock to output, a 4:1 bank select,
a 2:1 half select, the forwarding select and the address pins of four banks) is the top's longest path, about 470 ps
of 833 ps, so the four link banks and the head table are placed side by side. All four link banks are read in each
decision cycle, because part(H) is known too late to select one, and the output is chosen by the registered
partition and half.

A link entry is 19 bits (a 10-bit pointer, start, end and a 7-bit byte count) in one 32-bit half of a row. Cell
address a of partition p uses row a[7:1] of link bank p and half a[0], written by mask.

Free lists and steering
-----------------------

Each free list keeps 256 8-bit addresses, eight to a row of a 64x64 two-port by write mask, so 32 of its 64 rows are
used. A small prefetch keeps a pop ready in each cycle, and its count is the number of entries ready to pop. A core
reset refills addresses 0 to 255. A dequeue frees H at its access edge, and the address is pushed to list part(H) one
edge later or after. Each list takes at most one push and one pop per cycle.

The steering ranks the two partitions with the most free cells at edge 2, counting writes that are accepted and not
yet placed. At edge 4 it takes the first candidate unless that partition is being read in the same bank cycle or has
no free cell, and then it takes the second. Only the chosen list pops. ``wr_ready`` is high only while two partitions
each have a free cell for every write that is accepted and not yet placed, including those that the ready latency can
still admit. So a write never waits at the access register, which avoids a stall from the link loop to the enables
of 1,500 data flops.

Read return
-----------

An idle partition answers zero, so the four response buses merge by OR, with each OR (a ``pb_response_merge``
link) beside a partition's pins. At eight lanes the merge has one register stage. The responses of ``u_part0`` to
``u_part2`` are ORed in a chain beside ``u_part1`` and ``u_part2`` and registered beside ``u_part2``, the response
of ``u_part3`` is registered beside ``u_part3``, and a third link ORs the two registers on the way to the return
buffer. One response bus still crosses each channel. In the netlist the links are
``u_read_return.g_merge_stage.g_link[1].u_merge``, ``g_link[2].u_merge`` and ``g_merge_stage.u_merge``, and the
registers are ``g_group[0].group_q`` and ``g_group[1].group_q``, 512 bits each behind a clock gate of their own. The
longest path in the merge is then two partition pitches and two ORs from ``u_part0`` to the first register. Before
the stage the chain went on through an OR at ``u_part3`` to the return buffer, and in release run 1 that path from
``u_part0`` missed setup by 65.6 ps at sign-off. Registering partitions 0 and 1 beside ``u_part1`` and 2 and 3
beside ``u_part3`` would shorten that path by one more pitch, but two response buses would then cross the channel
between ``u_part2`` and ``u_part3`` (about 53% of the strip's tracks there against 36%), where release run 1's
detailed route already left most of its violations.

A merge register loads in every cycle in which one of its partitions answers and in the cycle after, as the
partition's own response register does, so it holds zero while its partitions are idle. Its gate's enable comes from
the top's own tag stages (a read of one of the group's partitions, delayed to the answer), not from the partitions'
``rsp_valid``, because a gate is clocked about 130 ps ahead of its registers and needs 50 to 75 ps of setup, and
``u_part0``'s valid would reach the gate beside ``u_part2`` with about 345 ps of the 550 ps outside budget left for
two pitches. Beside each register stand three flags of its group: the load of the cycle after, and the error and
unchecked flags. A reset sets the first, so the register loads once more after the reset ends, because the
partitions leave reset one edge after the top and can still answer in its last cycle. The partitions' error events are taken
at the response itself, so the counters see them as before. At fewer than eight lanes the merge is the chain
without a register (``g_merge_chain.g_link[1]`` to ``[3]``), because the second decoder pass takes the cycle. That
is the chain that missed setup by 65.6 ps in release run 1, with no cycle left to add a stage, so a build below eight
lanes would need its own timing run and a different merge (for example the merge registers kept and the east return
register dropped). Only the eight-lane build is taken through the flow.

The return buffer has 13 places at every lane count, the ``rd_`` output register included. With ``rd_ready`` high a
dequeue accepted at edge Td is handed over at edge Td + 12, so at full rate 12 dequeues are in flight between
acceptance and the handover. ``dq_ready`` comes from a register and is set as if no handover came at the next edge,
which costs one place more, so the buffer needs 12 + 1 = 13 places. That is 12 entries of 530 bits (6,360 flops) and
the ``rd_`` register. Before the merge stage the read latency at eight lanes was 11 cycles and the buffer had 12
places. The 4-bit pointers and counts cover entries 0 to 11 and up to 13 dequeues outstanding. ``dq_ready`` is high
only while a place is free for each accepted dequeue, so back pressure on ``rd_ready`` never drops a cell. A dequeue
of an empty queue is answered in order with ``rd_empty`` set. Each response with an error sends a pulse to the error
counters.

Ownership and model checking
----------------------------

Every cell address is owned by exactly one of a free list, a write in flight, a queue, or a dequeue in flight. A
freed address may return to its free list once its read has left the access register, before the bank read itself.
This is safe because any write that takes the address passes the access register in a later cycle and so writes the
bank in a later cycle. A cell becomes visible to dequeues only after its enqueue has updated the tables.

The enqueue and dequeue protocol is model-checked in Murphi (rumur), and ``make model`` runs the models. The
pipeline model (``model/murphi/pb_pipeline.m``) follows the queue manager cycle by cycle with all its tables and
only the forwards listed above. It runs at two queues and two partitions of two cells each, the smallest size at
which requests collide, and checks ownership, the counts, the cells' fields, their order and the visibility rule of
the interface. It keeps two of the four partitions, folds a cell's start, end and byte count into one field of two
values, and leaves out the cell data in the banks, which the unit tests cover. The message model
(``model/murphi/pb_messages.m``) keeps only the messages that carry cell addresses between write steering, the
free lists, the queue manager and the read side, with the partitions and the read return free to answer at any
later time. It checks the same ownership, data and order properties on the protocol alone, treats any unexpected
message as an error (a pop of an address that is not free, an enqueue or push in the wrong state, a read and a
write of one partition at one edge, a response without a return entry), and checks that every accepted write and
dequeue completes and that ``wr_ready`` can always rise again. It runs at two queues and two partitions of two
cells, and at one queue and three partitions, where the ranking can leave a partition out. Neither model has
resets.

Resets and settings
-------------------

Each clock domain has one reset synchronizer (``pb_reset_sync``). It asserts asynchronously in its first two flops,
and two plain flops retime its output, so the reset reaches functional flops and ready outputs only on a clock edge.
All functional flops reset synchronously. ``wr_ready``, ``dq_ready`` and ``rd_valid`` come straight from flops that
also take the synchronized reset one cycle early (the first retiming flop's output), so they are low from the
first edge of a reset without a gate on the output path. ``pready`` is gated by the APB domain's synchronized
reset, which its 5 ns budget allows. The partition registers its ``rst_n`` once inside.

The register file on ``pclk`` holds the settings (masks and injection, 316 bits) with a flag ``p_valid``, and the core
holds its copy with ``c_valid``. The bundle crosses to ``clk`` by a four-phase handshake with the data held stable,
and the data flops have no reset. The acknowledge is a chain of plain flops without reset, so a core reset never cuts
a handshake halfway, and a bundle that arrives during a core reset is simply asked for again. A second handshake
repeats without end and brings back the error counters, the core's settings and its valid flag. After a core reset
the core requests the settings. After an APB reset the register file reloads from the second handshake, and when
neither side is valid it loads the defaults and sends them. It takes the first snapshot after the reset. The core
answers within a few ``clk`` cycles and the reset lasts at least five ``pclk`` cycles, so no acknowledge from before
the reset is still on its way. A settings write cut by the reset may or may not have reached the core, and the
reload then reads whichever the core holds. The ``clk`` domain sees the APB reset through a synchronizer of its own,
which holds its side of the settings handshake clear while ``presetn`` is low. The descriptor
stages have no reset, so the bus keeps its latency through any reset.

Memories
========

.. list-table:: Memories
   :header-rows: 1
   :widths: 28 20 16 10 26

   * - Use
     - Macro
     - Size (um)
     - Count
     - Level
   * - data and check banks
     - fakeram_256x64
     - 16.72 x 42.0
     - 40
     - partition (ten each)
   * - head table, tail table
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 2
     - top
   * - free lists
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 4
     - top
   * - link memory
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 4
     - top

Each macro is behind a wrapper in ``rtl/wrap``. The two-port models run both ports on ``clk``. The kit's two-port
simulation model does not match its LEF ports, so we keep our own models of all three macros in ``rtl/macro``. In
them a masked write keeps the other bits of the row, and a read of the row being written at the same edge returns the
old row. Link entries share rows in pairs and free list entries in eights, so the bypasses compare rows, not
entries. For example, an enqueue writing the link entry of address 40 and a dequeue reading that of address 41 meet
on row 20.

Size
====

The statement of work estimates about 26,000 cells for each partition and 16,000 for the top's own logic, about
120,000 in all. After synthesis the block needs 121,632 standard cells, 1.4% over that total, but the levels split
it differently. A partition is 36% under its estimate, and the top is more than three times over. These are now the
planned sizes. The design is neither padded nor cut, so each figure is what the function needs.

.. list-table:: Planned size against the statement of work (standard cells after synthesis, macros not counted)
   :header-rows: 1
   :widths: 30 12 20 18 20

   * - Level
     - Instances
     - Estimate each
     - Synthesized each
     - Synthesized in all
   * - partition (``pb_partition``)
     - 4
     - 26,000
     - 16,619
     - 66,476
   * - top's own logic (``edremit_pb``)
     - 1
     - 16,000
     - 55,156
     - 55,156
   * - block
     -
     - 120,000 in all
     -
     - 121,632

The counts are the flow's own, from the synthesized netlists of run p5 (partition, 07a6d6b, ``RECON_LANES`` 8) and
run v16 (top, a1c841c). Before the read return's merge register stage the top synthesized to 50,983 cells (run v12,
84df570) and the block to 117,459; the stage's 1,577 flops, their gates and the three kept merge modules make the
difference. The size by unit below is still v12's. Placement and repair add buffers at both levels, so the routed counts are higher (25,330
cells in the partition of run p5, 69,111 in the top's own logic of v12).

Size by unit
------------

The flow synthesizes each level flat, so its logic cells carry no unit name. ``scripts/size_breakdown.sh`` runs the
flow's synthesis again with the same settings but keeps each unit as a module, and writes the counts to
runs/size-pb_partition.csv and runs/size-edremit_pb.csv. The tables below come from its run at f70db99, which has
the same RTL as p5 and v12. Clock gates are counted as logic cells.

.. list-table:: Partition by unit (scripts/size_breakdown.sh at f70db99)
   :header-rows: 1
   :widths: 22 10 12 10 46

   * - Unit
     - Flops
     - Logic cells
     - Total
     - Contents
   * - ``u_encoder``
     - 0
     - 2,444
     - 2,444
     - constant multipliers and XOR trees for the two check bytes of eight codewords
   * - ``u_syndrome``
     - 0
     - 3,021
     - 3,021
     - S0' and S1' of eight codewords over ten banks, with the erased banks masked
   * - ``u_decoder``
     - 94
     - 5,035
     - 5,129
     - plan lookup and register, eight lanes
   * - ``u_desc_stage``
     - 257
     - 257
     - 514
     - one descriptor stage
   * - ``pb_partition`` itself
     - 2,503
     - 4,460
     - 6,963
     - port registers (603 flops), bank data (640), syndrome register (648), response register (515), read
       control (97), error injection, response zeroing
   * - total, units kept
     - 2,854
     - 15,217
     - 18,071
     -
   * - total, flat (run p5)
     - 2,854
     - 13,765
     - 16,619
     -

.. list-table:: Top by unit (scripts/size_breakdown.sh at f70db99)
   :header-rows: 1
   :widths: 22 10 12 10 46

   * - Unit
     - Flops
     - Logic cells
     - Total
     - Contents
   * - ``u_ingress``
     - 2,067
     - 2,126
     - 4,193
     - write port registers and four 512-bit write data stages
   * - ``u_steer``
     - 55
     - 1,008
     - 1,063
     - candidate ranking and partition choice
   * - ``u_free_list0`` to ``3``
     - 296
     - 2,824
     - 3,120
     - prefetch queues and pointers of the four lists (the entries are in register files)
   * - ``u_queue_mgr``
     - 2,178
     - 13,700
     - 15,878
     - counts (704 flops) and first cells (1,280) of the 64 queues with their selects, access register
   * - ``u_read_return``
     - 6,474
     - 12,507
     - 18,981
     - 11 return buffer places of 530 bits, the ``rd_`` register, the OR merge chain
   * - ``u_apb_regs``
     - 1,074
     - 3,739
     - 4,813
     - settings on both sides of the crossing (312 and 316 bits), error counters, their snapshot and the
       APB copy (128 bits each)
   * - ``u_desc_west``, ``u_desc_east``
     - 514
     - 514
     - 1,028
     - two descriptor stages
   * - three ``pb_reset_sync``
     - 12
     - 15
     - 27
     - reset synchronizers
   * - ``edremit_pb`` itself
     - 0
     - 19
     - 19
     -
   * - total, units kept
     - 12,670
     - 36,452
     - 49,122
     -
   * - total, flat (run v12)
     - 12,666
     - 38,317
     - 50,983
     -

Kept modules stop optimization at their ports, so the unit totals differ from the flat counts, by +8.7% in the
partition and -3.7% at the top. The script fails when the difference exceeds 10%. In the partition the extra cells
are mostly inverters and buffers (922 and 537 more than flat), which suggests that flat synthesis folds the
inversion of a flop's output into the next gate where a unit port is in the way. At the top the mix of cell types
differs in both directions, and we have not traced it to particular paths. The flop counts agree, except for four
flops at the top (``bank_failed`` and ``update`` in the APB register file, ``tag_part`` in the queue manager)
whose outputs are not used at eight lanes, so flat synthesis removes them.

The counts above come from before the merge stage (see Read return). A generic Yosys synthesis of
``pb_read_return`` alone gives 8,051 flops with it and 6,474 without, as in the table. The 1,577 flops added are the
two merge registers (1,024), a twelfth return buffer entry (530), one more tag stage (17, since the partition
field of the last stage is no longer used) and six flags beside the merge registers. The stage also adds two clock gates.

Why the levels differ from the estimates
----------------------------------------

The partition's saving is mostly in the decoder. The failed banks are known from the read's mask, so a lane only
forms m = a S0' + b S1' with coefficients looked up once per read, and eight lanes with their plan take about
5,100 cells. The encoder and the syndromes are XOR trees over constant multipliers. About 2,500 of the partition's
2,854 flops are its own pipeline registers, those of the Partition pipeline table. At four lanes the partition
grows to 17,043 cells (run lanes4 in runs/part-synth.rst, recorded at edccda5 on RTL before the freeze), because
the two-pass decoder needs a 512-bit hold register and a lane input mux, and degraded reads then fall to one cell
per two cycles. ``RECON_LANES`` therefore stays at 8.

At the top, three structures in flops make up most of the difference. The statement of work gives the top ten register
files, none of them for the return buffer, so its 12 entries of 530 bits are 6,360 flops (11 entries and 5,830 flops
before the merge stage), and the read return is the largest unit. The queue manager keeps the count and first cell of
each of the 64 queues in flops (1,984 of its 2,178), because the dequeue decision and the enqueue commit can both read
and update them at one edge, and their 64-way selects make it the largest unit in logic. The write data crosses the
strip in four 512-bit stages (2,048 flops). The kit's flop has an inverted output only, so most flops also drive an
inverter, which the descriptor stage shows plainly with 257 flops and 257 logic cells.

Floorplan
=========

.. code-block:: text

              u_part0         u_part1         u_part2         u_part3
           +-----------+   +-----------+   +-----------+   +-----------+
           | B       B |   | B       B |   | B       B |   | B       B |
   desc in | B       B |   | B       B |   | B       B |   | B       B | desc out
   ------> | B logic B | > | B logic B | > | B logic B | > | B logic B | ------->
           | B       B |   | B       B |   | B       B |   | B       B |
           | B       B |   | B       B |   | B       B |   | B       B |
           | port band |   | port band |   | port band |   | port band |
           +-----------+---+-----------+---+-----------+---+-----------+
   write   | ingress    free lists, steering, queue manager,  read return | dq, rd
   ------> |            head, tail and link memory, APB                  | <----->
           +-------------------------------------------------------------+
                                 APB, clocks, resets, scan

   B = one fakeram_256x64 bank, pins facing the logic column

The four partition instances have the same orientation (R0) and stand in a row above the top strip, from
``u_part0`` in the west to ``u_part3`` in the east. Utilization is cell and macro area over core area.

Partition outline
-----------------

The banks' pins are all on their west edge, on M4. In each partition the banks stand in two columns of five, flush
with the west and east edges, and the west column is mirrored so that all bank pins face the logic column in the
middle. Data banks 0 to 3 are in the west column and 4 to 7 in the east, and each column has one check bank in its
middle, so no bank is more than two banks from a check bank. The read data registers sit beside each bank's pins,
the decoder lanes fill the middle, and the port registers fill a band of 20 um along the south edge.

The height follows from the bank columns. Five banks take 5 x 42.0 = 210 um and the port band adds 20 um. The core
height is rounded up to a multiple of 2.16 um, which is a whole number of rows (0.27 um) and of M4 tracks (0.048
um), so it comes to 231.12 um, and a margin of 2.16 um on each side makes the partition about 235 um tall.

The width follows from the area at 52% utilization, with all flops counted at their scan size. The ten banks take
10 x 16.72 x 42.0 = 7,022 um2. For the cells we expect about 2,700 flops from the registers in the partition
pipeline (0.36 um2 each as SDFHx1, about 1,000 um2) and about 23,000 logic cells at about 0.10 um2, so roughly
3,300 um2 for the estimate of 26,000 cells. The core is then (7,022 + 3,300) / 0.52 = 19,850 um2, and at the
core height of 231.12 um it is about 86 um wide, or about 90 um with the margins. The bank columns take 2 x 16.72 =
33.4 um of the core width, which leaves about 52 um for the logic column and the bank halos of 2 um.

The cells fill only about a quarter of the area outside the banks, which leaves room for the 640 read data wires that
converge on the decoder and for the feedthrough. The final outline is fixed at RTL freeze from the first synthesis at
52% utilization, and it joins the locked limits then. Until then all outline figures here are estimates.

Top outline and strip
---------------------

The top strip is 80 um tall, and its height is set by routing, not by area. Along the strip run the write data to
the partitions (about 521 wires with the requests) and the merged response (about 514 wires), on the horizontal
layers M4 and M6. A 70 um strip offers 70 / 0.048 = 1,458 tracks on M4 and 70 / 0.064 = 1,093 on M6, 2,551 in all,
so the two buses take about 41% before the power straps are counted. Merging along the strip is what makes this fit,
because with the select at the east end three responses and the write bus would pass the west edge of ``u_part3``.
The merge registers keep that. The register of ``u_part0`` to ``u_part2`` stands beside ``u_part2`` and
``u_part3``'s register beside ``u_part3``, so only the first register's bus crosses the channel between them, on its
way east to the last link.

The 70 um of the first estimate placed without overflow, but after the clock tree and hold repair (about 11,000
buffers, most of them on the input ports at the west end) global routing still overflowed above the link banks,
where the register files take M2 to M4 over 34 um of the strip's height (65 after thirty rounds in run v8, 46 in v11). With 80 um the same
netlist routed globally without overflow after 8 of the 30 extra rounds (run v12). The extra 10 um adds 208 tracks on M4 and
156 on M6 in every column.

The channels between partitions are 5 um, against a limit of 10 um. With partitions about 90 um wide the block is
about 4 x 90 + 3 x 5 = 375 um wide plus its edge margins, and 80 + 235 = 315 um tall. The strip's macros take 6 x 8.36 x 28.0 + 4 x 8.36 x 33.6 = 1,404 + 1,124 = 2,528 um2. The top's own logic
synthesizes to 55,156 cells (run v16; 50,983 in v12 before the merge register stage), more than three times the estimate of 16,000, mainly because the return
buffer, the per-queue tables and the write data stages are in flops (see Size).

Pins
----

.. list-table:: Pin sides and layers
   :header-rows: 1
   :widths: 18 30 22 12 18

   * - Level
     - Ports
     - Edge
     - Pins
     - Layers
   * - top
     - write, ``desc_in_*``
     - west
     - 786
     - M4, M6
   * - top
     - dequeue, read, ``desc_out_*``
     - east
     - 797
     - M4, M6
   * - top
     - APB, clocks, resets, scan, test
     - south
     - 167
     - M5, M7
   * - partition
     - all ports to the top
     - south
     - 1,140
     - M3, M5
   * - partition
     - ``desc_in_*``
     - west
     - 257
     - M6
   * - partition
     - ``desc_out_*``
     - east
     - 257
     - M6

On the partition's south edge, 86 um of M3 (0.036 um pitch) and M5 (0.048 um pitch) give about 2,390 and 1,790
tracks. With pins on every second track there are about 2,090 places for 1,140 pins, 55% used, before the M5 power
straps take their share.

The descriptor pins of neighbouring partitions are placed at the same heights, so the feedthrough runs straight
across each channel on M6, over the banks' M1 to M4 obstructions. The top's descriptor pins line up with those of
``u_part0`` and ``u_part3`` in the same way. The partition signals stay on M1 to M6 and the top signals on M1 to M7.

Clocks
======

.. list-table:: Clocks and modes
   :header-rows: 1
   :widths: 14 14 20 52

   * - Clock
     - Mode
     - Period
     - Notes
   * - ``clk``
     - func
     - 833 ps
     - every flop but the APB side
   * - ``pclk``
     - func
     - 10 ns
     - APB register file, asynchronous to ``clk``
   * - ``clk``, ``pclk``
     - shift
     - 10 ns
     - ``scan_en`` and ``test_mode`` at 1

The core period comes from the pipe's worst case of 1.18 G cells/s, which needs at most 1 / 1.18 GHz = 847 ps per
cell. For example, 65-byte packets with 20 bytes of preamble and gap arrive at 400 G / 680 bits = 588 M/s and need
two cells each. At one cell per cycle 833 ps gives 1.2 G cells/s, 1.7% above the worst case. Timing is closed at SS,
0.63 V, 100 C with 5% OCV for setup, and at SS and FF for hold, with 25 ps of setup and 8 ps of hold uncertainty.

The crossings between ``clk`` and ``pclk`` are the settings bundle, the counter snapshots, their request and
acknowledge synchronizers and the reset synchronizers. Each keeps a bound of 833 ps by ``set_max_delay
-ignore_clock_latency`` with the hold check removed. The data is held stable through its handshake, and a
synchronizer's first flop takes an arrival at any time.

Clock trees
-----------

Each level builds its own tree. In the partition, one tree from the ``clk`` pin on the south edge drives the flops
and the ten banks. Registers on ports are held within 30 ps of the mean arrival of their clock, because the port
budgets count from it. A leaf of port registers that lands more than 15 ps from that mean is moved one level up the
tree or delayed by a buffer.

At the top, the tree builder clocks only the strip's registers and clock gates. The four partition ``clk`` pins
hang on a small H-tree of their own, and each descriptor column on a binary tree along its height. Both start from
a buffer next to the ``clk`` port and reach their region over repeaters. The partition's registers are clocked
at its pin arrival plus the insertion delay from its slow timing view (the mean over its port registers, written
with the views as ``pb_partition_slow.latency``). That is the latest arrival in the block, about 630 ps at SS, so
the columns, each clock gate's registers and the ungated registers are each padded with delay cells at their
start until they are clocked within a few picoseconds of it. The builder balances a gate against ungated
registers but not the gate's own tree below it, so the gated groups are padded one by one.

The ``pclk`` tree is small and stays in the APB area near the middle of the south edge.

The wide registers load through the kit's ICG behind ``pb_clock_gate``, with ``scan_en`` on its test enable. These
are the top's write data stages, the bank data register, the response register, the merge registers and the return
buffer entries.
A gate is not used where its enable would come straight from an input port. The tree clocks a gate about 130 ps
ahead of the registers below it, and the gate needs 50 to 75 ps of setup, so such an enable loses about 200 ps of
its port budget (the partition's write data and descriptor gates missed by 21 and 28 ps after the tree). The
partition's write data register therefore loads every cycle, which is harmless because the top holds the bus
between writes, and the descriptor stages copy their input every cycle.

Scan
====

Full scan uses the kit's SDFH flops. They have QN only and no asynchronous reset, and this is one reason why the
functional flops reset synchronously. Flops are swapped after floorplan and stitched after global placement in
placement order, one clock domain to a chain and at most 1,000 flops to a chain. At the top a chain takes the flops
of one clock gate at a time, because a shift path between two gates' trees has no logic to absorb their skew. The first two flops of each reset
synchronizer have an asynchronous reset and stay off the chains. Both flops of each two-flop synchronizer
(``pb_sync``, five in the APB register file) stay off the chains too, so that no chain runs through or ends on a
first stage and each synchronizer keeps its plain two-flop structure. Those ten flops are not tested by scan.

The partition has six chains, which at about 2,700 flops gives about 450 flops a chain. The top has 16 chains of its
own, and at about 14,200 flops (return buffer, merge registers, write stages, first cells, counts and port registers)
that is about 890 a chain. The ``pclk`` domain has about 500 flops and takes one of the 16. On the top's ports, chain
6p+k is chain k of ``u_partp`` (chains 0 to 23), and chains 24 to 39 are the top's own. The RTL ties ``scan_out`` to
zero at both levels, and the flow connects the chains.

Power
=====

Power grid
----------

The partition grid has M1 and M2 rails, M5 straps over everything including the banks, where they meet the banks'
M4 supply pins, and M6 straps, which are its supply pins. The top adds M7 straps, which land on the partitions' M6
and on the strip, and M8 and M9 above them. The top is fed from micro-bumps on a 50 um grid for each rail, each
modeled by source points on the M9 straps under its pad, which gives about 7 x 6 bumps per rail over the block.

The static drop limit of 3% per rail is shared between the levels, because their drops add. A partition keeps 0.5%
from its M6 pins to its cells, and the top keeps 2.5% from the bumps to the partition pins and its own cells, since
all the current of the block flows through the top grid. At the typical supply of 0.70 V this is 3.5 mV and 17.5 mV.

SRAM power
----------

The kit's Liberty charges 1.345 pJ on each transition of a clock pin, which is 1.345 x 2 x 1.2 GHz = 3.2 mW for
each clock pin that toggles in each cycle. The power and IR checks take for each macro the larger of Liberty's figure
at the workload's activity and the statement of work's estimate. Where a gated clock brings Liberty's figure below
the estimate, the sign-off configuration adds the difference per macro.

.. list-table:: SRAM power per macro (estimates, from the kit's abstract models)
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Macro
     - Count
     - Liberty, clocked each cycle
     - Estimate
     - Larger
   * - fakeram_256x64 (one clock)
     - 40
     - 3.2 mW
     - 3.0 mW
     - 3.2 mW
   * - fakeregfile_64x64 (rclk and wclk)
     - 6
     - 6.5 mW
     - 1.5 mW
     - 6.5 mW
   * - fakeregfile_128x64 (rclk and wclk)
     - 4
     - 6.5 mW
     - 1.5 mW
     - 6.5 mW

With all clocks running, the banks draw 32 mW per partition and the top's ten two-ports 65 mW, about 194 mW for the
block. The top's share is more than four times what the estimates alone give, and the IR split above was set with
it.

Threshold voltages
==================

Flops and clock buffers are LVT, and logic is LVT and RVT. SLVT cells may be used only where timing repair needs
them, at most 35% of the cells at each level, counted on each level's final netlist. The likely users are the link
loop at the top and the long wires of the broadcast and response chain.

Timing budgets
==============

Top ports
---------

The top's port delays are the statement of work's, counted from the mean clock arrival at the registers, with a
BUFx4 (RVT) driver and a 5 fF load on each port. The minimum delays are zero. The inside column is what remains
after the outside delay and 25 ps of setup uncertainty. The SRAM models have a typical view only, so their arcs
take a derate of 10% at both corners instead of 5%.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 26 34 20 20

   * - Interface
     - Ports
     - Outside
     - Inside
   * - write
     - ``wr_*``
     - 300 ps
     - 833 - 25 - 300 = 508 ps
   * - dequeue and read
     - ``dq_*``, ``rd_*``
     - 375 ps
     - 833 - 25 - 375 = 433 ps
   * - descriptor
     - ``desc_*``
     - 420 ps
     - 833 - 25 - 420 = 388 ps
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - 5 ns
     - 10,000 - 25 - 5,000 = 4,975 ps

All top ports but those of APB are registered right at its edge, so each inside path is one register, a buffer and
the wire to the pin, well inside these figures.

Partition ports
---------------

One constraint set serves all four instances, so it is set by the worst one. When the budgets were set, the longest
wire was the response of ``u_part0``, which travelled through the OR chain to the read return register at the east
end, about three partition pitches (about 290 um) and three OR stages. Since the merge registers it ends two pitches
and two ORs away, beside ``u_part2``. The write data and the read and write requests start from the access
stage in the middle of the strip and reach the end instances over about half the block's width. The nearer
instances see less wire under the same budget.

After 25 ps of setup uncertainty a path between a top register and a partition port register has 833 - 25 = 808 ps.
We give 550 ps to the outside (the top register, the strip wire and the OR chain), as input and output delay on
all south-edge ports. The partition's own run then gives each port path 808 - 550 = 258 ps, and we plan the inside
at 240 ps of it (a buffer and the setup of the port register, or its clock to output and a buffer). The sum is
550 + 240 = 790 ps, so 18 ps of the 808 ps remain for the difference between the two registers' clock arrivals.
An earlier split of 550 and 260 ps summed to 810 ps and did not fit.

The descriptor ports start at 450 ps outside on each side, which leaves 808 - 450 = 358 ps inside. A descriptor path
runs from one partition's stage register to its east pin, across a 5 um channel and in to the next partition's stage,
so the 450 ps outside covers the other partition's 358 ps and 92 ps for the channel.

.. list-table:: Partition constraint set at the start
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Edge
     - Outside
     - Inside
   * - ``wr_*``, ``rd_*``, ``rsp_*``, ``cfg_*``, ``rst_n``, scan and test
     - south
     - 550 ps
     - 258 ps available, 240 ps planned
   * - ``desc_in_*``
     - west
     - 450 ps
     - 358 ps
   * - ``desc_out_*``
     - east
     - 450 ps
     - 358 ps

After the first flat run with extracted parasitics of both levels, the budgets are revised once. The record with the
constraint set keeps each port's budget before and after and its worst slack over the four instances.

The revision was made from flat run v12 (the routed top before any ECO, with the partition's base run; both
levels' 6_final netlists and SPEF, ``func`` at SS and FF) by ``scripts/budget_revision.py`` with a 20 ps
margin. For each port bus the delay that the top presents outside the partition is the old budget plus the
partition's own slack less the worst flat slack. The new maximum is that plus the margin, rounded up to 10 ps,
and the new minimum the presented minimum less the margin, rounded down and at least 0. Where the top presents
more than the old maximum (``wr_data``, ``rsp_data``, the inject settings, the addresses, the reset and two
response flags) the maximum is kept: the routed top has slew misses up to 1.67 ns on the write broadcast and
setup misses up to -282 ps through the read-return merge chain, which are the top's own repair, and the
partition cannot give up more than its 258 ps inside (808 - 550). The table, generated with the CSV in
runs/budget-revision-1.csv, is in `budget_revision.rst <budget_revision.rst>`_; the budgets table in
constraints/pb_partition.sdc and the ``[[timing.port]]`` entries of signoff/pb_partition.toml carry the new
set, which the partition run p5 was built with.

Reconstruction lanes
====================

The sizing parameter is ``RECON_LANES`` in ``pb_pkg``, planned at 8, with 4 to 8 accepted. One lane rebuilds one
codeword, so eight lanes decode a whole cell per cycle and the partition latency is four cycles. With fewer lanes a
cell takes two passes, the partition latency is five cycles, and reads fall to one cell per two cycles while any bank
is marked failed. The extra partition cycle replaces the merge register, so the read latency stays at 12 cycles and
the return buffer at 13 places. Five to seven lanes still need two passes, so four is the only useful value below
eight. At fewer than eight lanes a settings update in progress also counts as a failed bank for the dequeue throttle,
so the throttle starts before a new mask reaches the read requests and ends only after the old mask has left them.