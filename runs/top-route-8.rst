==========================================================
Top route 8: v19 routed and signed off, and its hold ECO
==========================================================

Run v19 (runs/top-route-7.rst) is the top with the placer's density capped over the merge stage's band
(``density.tcl``), on release run 1's partition views. Its flow files equal 8891f29's; synthesis and floorplan are
v16's, placement, tree and global route ran with 14 threads in the previous session. The detailed route and the
final stage ran from ``5_1_grt.odb`` at 12 threads, 22:40 to 00:20 UTC::

    make -f flow/edremit_pb/flow.mk edremit_pb-route TOP_VARIANT=v19 TOP_THREADS=12 PART_VIEWS=$REL/pb_partition/results/asap7/pb_partition/base
    make -f flow/edremit_pb/flow.mk edremit_pb-final TOP_VARIANT=v19 TOP_THREADS=12 PART_VIEWS=...
    signoff run signoff/edremit_pb.toml -j 12 -D top=build/edremit_pb/results/asap7/edremit_pb/v19 \
      -D part=$REL/pb_partition/results/asap7/pb_partition/base --out build/signoff/v19

($REL is release run 1's build folder.)

Detailed route
==============

The router reached no violation at its fourteenth iteration, in 1 h 32 min (5_2_route, peak 21.2 GB). Violations
at the end of each iteration::

    v19:        0: 27193   1: 8034   2: 6930   3: 747   4: 171   5: 98   6: 75   7: 68   8: 68
                9: 10     10: 5     11: 5     12: 1    13: 1    14: 0
    release 1:  0: 41493   1: 13542  2: 11573  3: 2392  4: 1288  5: 780  ...  15: 57 -> 54 at the end

Iterations 6 on were the router's "guides tiles" and "stubborn tiles" passes. The first iteration, run at 10
threads in the previous session, had left 36,833; at 12 threads it left 27,193, so the counts depend on the thread
count and only runs at one count compare. This is the first top since v12 whose detailed route is clean.

Sign-off of v19
===============

``SIGNOFF FAIL edremit_pb (not signed off): 20 passed; failed: size, routing, ir, drc, lvs, clocks, electrical,
record; open: slack, levels``. Routing, ir, drc, lvs, clocks and electrical failed only on their pending rows
("nothing fails under the pending row ...: remove the row"); every item of theirs passed, and the rows are
removed in this commit.

.. list-table::
   :header-rows: 1

   * - Class
     - Release run 1 (c41aa30)
     - v19
   * - Routing, sign-off
     - 45 violations, 8 shorts
     - 0 violations, 0 shorts, 0 of 69,403 nets open; 878,164 um of wire
   * - DRC (deck on 245 windows of 1,221, the GDS against the database)
     - 7 markers
     - 0
   * - LVS (metal and vias traced to the pins)
     - 8 shorts
     - 0 shorts, 0 opens
   * - Setup, SS / TT / FF
     - -65.6 ps (1,553 endpoints)
     - +8.9 ps (``rd_ready`` to ``u_read_return.rd_data[501]``) / +111.0 ps / +165.2 ps
   * - Hold, SS / TT / FF
     - -3.7 ps / met / -24.9 ps
     - +11.4 ps / -1.8 ps (17 endpoints) / -16.6 ps (311 endpoints), all ``desc_in_data`` into
       ``u_desc_west.out_data``
   * - Slew and capacitance
     - 67 pins over 320 ps
     - 0 over, worst 307.4 ps at SS (``_54817_/A1``)
   * - Clock slew at TT
     - 137.3 ps on 107 pins
     - 49.8 ps, 0 of 14,255 pins over
   * - Port-register skew (clk, SS)
     - pass
     - 27.0 ps against 41.65 ps, 0 of 1,617 over
   * - Static IR drop, VDD / VSS
     - 1.87% / 2.66%
     - 1.65% (``clkbuf_memory_7``) / 1.51% (``clkbuf_leaf_98_clk_regs``) against 2.5%
   * - Size (cells after synthesis, buffers and ties aside)
     - 47,475 (pass)
     - 51,448 against at most 48,000: fails
   * - Power at TT (workload)
     - 289.2 mW with the partitions counted
     - 107.8 mW, the partitions not counted (levels: no partition run has judged the partition GDS in this run)

The clock slew and the VSS drop moved because each register file now has a clock driver of its own
(``CTS_DETACHED_DRIVER``, since v15). Release run 1's worst slew pin was on broadcast hop 1, which has an INVx8 since
v15; which change removed each of its other slew pins was not traced. Setup moved from the merge chain (design review C2) to the read port
(``rd_ready`` into ``rd_data``) with 8.9 ps left.

The size check fails since the merge register stage (c22f6d4): the read return grew from 6,474 to 8,061 registers
(1,024 merge registers, a 13th return-buffer entry and a longer tag pipeline) and the other logic from 38,644 to
41,217 cells in the synthesized netlist. The design is neither padded nor cut to meet the count; the row
``edremit_pb:size`` in signoff/pending states it. The record check fails on figures that the merge stage changed
(read latency 12, cell area, synthesized cells, setup slack) and on power without the partitions; a release run
with ``--record`` rewrites them.

The hold misses
---------------

The worst hold path at FF (``desc_in_data[188]`` to ``u_desc_west.out_data[188]``) has its input delay counted from
the reference register ``u_queue_mgr.first_cell[1134]``, clocked at 321.2 ps through the register tree, while the
west column's register is clocked at 396.0 ps through its own branch (five delay cells, seven BUFx16f repeaters
up the die's west edge and a four-level tree), both with the 5% derate. Without derating the column comes 19 ps
(SS), 24 ps (TT) and 27 ps (FF) after the port registers' mean: its branch is padded to the latest branch at SS by
post_cts.tcl, and its long wires do not get faster at FF as the cells do. The data path holds an HB4xp67 and the
input buffer (an HB3xp67), 61 ps at FF. Setup on the same paths has 116 to 127 ps at SS, so the misses can be
repaired in the data path without touching the clock.

The ECO stage at the top
========================

The top's ECO stage (``make edremit_pb-eco``, flow/scripts/eco.tcl) had so far rerouted every signal net
(``TOP_ECO_REROUTE = all``), which costs a full detailed route. Four runs tried it with only the changed nets
rerouted (``TOP_ECO_REROUTE=changed``), repair of hold alone (``TOP_ECO_REPAIR=-hold``) and sign-off's
extraction as the session's parasitics (``TOP_ECO_SIGNOFF``).

r1eco, on release run 1's routed top (3 threads, to learn the stage's cost): the session read the sign-off
figures exactly (setup -65.6 ps at SS, hold -24.9 ps at FF), inserted 35 buffers and 74 hold buffers and took FF
hold to +5.1 ps in its own estimate, 291 nets to reroute. The detailed router went over the whole die in its
first iteration (about 25 minutes at 3 threads, 2,000 to 4,500 violations) and stopped with DRT-1231 (a pin
without access point) on ``u_apb_regs.core_bundle[215]/SE``, a net that was not changed; the stage destroyed
that net's wires and routed again, which stopped on ``u_read_return.g_entry[0].entry_q[441]/D``. It was stopped
in its third round to free the cores for v19's ECO.

v19eco, on v19 (12 threads): repair_timing took FF hold from -17.5 to -9.2 ps with about 390 buffers and then
stopped (RSZ-0064) on ``u_desc_west.out_data[247]``, whose setup slack at SS was 116 ps in sign-off; setup at
SS fell from +8.0 to +0.2 ps in the session, since the setup margin was 0. A trial form of the stage also
destroyed the wires of every signal net on a cell within 1 um of a new one (4,440 nets), to keep the router from
DRT-1231. The router still stopped with DRT-1231 in iteration 0 of its first round
(``u_read_return.g_entry[6].entry_q[181]/SE``) and in iteration 2 of its second
(``u_read_return.g_entry[8].entry_q[355]/SI``), both far from the new cells, after 12,178 violations in the
second round's first iteration. It was stopped; the neighbour step is not in the stage.

From these the stage gained:

- ``eco_hold.tcl``: endpoints that repair_timing leaves within the hold margin get a delay cell (ECO_HOLD_CELL,
  HB2xp67 at the top) straight ahead of their pin, where the pin's worst setup slack is at least ECO_HOLD_ROOM
  (70 ps at the top; HB2xp67 takes about 40 ps at SS). On v19 alone (a trial session, not routed) it put an
  HB4xp67 on all 413 endpoints with a room of 40 ps, and setup fell to -29.8 ps on ``u_read_return.rd_data[264]``
  (77 ps for the cell at SS), hence the smaller cell and the larger room. insert_buffer crashed without
  ``-buffer_name`` and ``-net_name``, and the path ends of find_timing_paths are freed by the first insertion, so
  they are read in full first.
- ECO_ROUTE_ROUNDS (6) in place of three rounds of DRT-1231 recovery; at the top the repair now takes hold
  alone and keeps 5 ps of setup (``TOP_ECO_REPAIR``, ``TOP_ECO_SETUP_MARGIN``). A pin_access run in the session before the
  route, to find such pins ahead, gave every standard-cell pin an access point and found none; it is not kept.

v19eco2, on v19 with the stage as above (12 threads, ``TOP_ECO_SETUP_MARGIN=5``)::

    make -f flow/edremit_pb/flow.mk edremit_pb-eco TOP_VARIANT=v19eco2 TOP_ECO_SOURCE=v19 TOP_THREADS=12 \
      TOP_ECO_REROUTE=changed TOP_ECO_REPAIR=-hold TOP_ECO_SETUP_MARGIN=5 TOP_ECO_SIGNOFF=build/signoff/v19 PART_VIEWS=...

::

    eco: before slow setup 8.0 ps, hold 11.4 ps
    eco: before fast setup 164.5 ps, hold -17.5 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco_hold: round 0, 85 endpoints within 5 ps of hold, 85 delay cells inserted, 0 left
    eco: repaired slow setup 5.1 ps, hold 23.0 ps
    eco: repaired fast setup 164.5 ps, hold 5.1 ps
    eco: 402 cells added, 0 resized, 64974 held in place
    eco: 1206 nets to reroute

So the session met hold at every corner with 5 ps of setup left. The router stopped once with DRT-1231 on the
same pin as v19eco's first round (``g_entry[6].entry_q[181]/SE``), and in its second round left 2,460, 1,202,
1,161 and 1,001 violations after iterations 0 to 3 and 995 after each of iterations 4 to 16: 512 shorts, 259
end-of-line keep-outs, 140 metal spacing, 38 end-of-line spacing, 30 cut spacing and 16 cut shorts, on M2 to M6,
63 of them with VDD and 41 with VSS. They gather at x = 240 to 340, y = 20 to 60 um (the read return, where
repair buffered endpoints within its 5 ps margin) and at x = 0 to 60 um (the west column's inputs). The stage
then stopped at its check (``eco: 995 routing violations remain``), so v19eco2 has no routed database. This is
the partition's p4eco (308 violations that 60 more iterations did not move) again. A likely cause, not
verified: the router does not rip up the wires of nets that were not rerouted, so where a new wire meets one it
cannot move either. That is why
the partition reroutes every net; the top now does too (``TOP_ECO_REROUTE = all``, its default again), which
costs a full detailed route, about 1.5 hours at 12 threads, and was not run.

The hold misses of v19 therefore stay open. The ECO session above shows that the repair meets hold at every
corner with setup kept at +5 ps; what is missing is a route that takes the changes.

Flat timing of v19
==================

``make flat TOP_VARIANT=v19 PART_VIEWS=$REL/pb_partition/results/asap7/pb_partition/base FLAT_THREADS=8``
timed both netlists and SPEF flat in func and shift at SS and FF (excerpt in runs/flat-excerpt-v19.rst, made by
scripts/flat_excerpt.py; its header names 8891f29-dirty because the checkout held the ECO stage's edits, which
make flat does not read). Func at SS: setup -23.2 ps on 88 endpoints, all inside the partitions
(``mask_2[9]`` to ``u_decoder.plan_q[33]`` in each copy, the partition's own miss); the top's own paths +1.7 ps,
paths into the partitions at least +30.4 ps and out of them at least +140.1 ps. Func at FF: hold -9.4 ps on 120
endpoints in the top's own paths (the path was not read), into the partitions at least +0.8 ps. Shift: setup
+188.6 ps, hold as func. Release run 1 had -59.2 ps and -24.9 ps.
