==========================================
Partition: port-register skew and slew (p2)
==========================================

Run p2 restarts the e4302c9 partition (the same netlist and placement) from placement repair with two changes:
a repair of port-register skew after the tree, and a slew margin of 20% in repair. Sign-off ran slack, clocks and
electrical on it (``signoff run signoff/pb_partition.toml --only slack,clocks,electrical -D part=...p2``).

Port-register skew
==================

Sign-off on e4302c9 found port registers up to 56 ps from their mean arrival (134 of 1,375 over 41.7 ps). Tracing
the late ones on the routed database showed one second-level buffer of the tree driving 14 leaf buffers over a
126 um net, so its far leaves came out at 438 ps against about 360 ps elsewhere::

    clkbuf_leaf_24_clk_regs   BUFx24_ASAP7_75t_L  out 438.2 at (48.2,20.2)  fanout 31
    clkbuf_2_1__f_clk_regs    BUFx24_ASAP7_75t_L  out 310.1 at (46.5,52.1)  net 125.7 um, fanout 14

Trees built on the e4302c9 placement and read with placement parasitics gave (worst port register from the mean):

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock wires at 19 ohm/um (M5)
     - Clock wires at 51 ohm/um (platform)
   * - 25 um clusters (as e4302c9)
     - 27.6 ps
     - 57.0 ps
   * - 12 um clusters
     - 51.9 ps
     - \-
   * - 15 um clusters of 10
     - 52.6 ps
     - \-
   * - 25 um clusters, buffers every 25 um
     - 23.4 ps
     - 47.9 ps
   * - 25 um clusters, nets over 60 um split in two
     - 33.8 ps
     - 54.5 ps (414 over)
   * - 25 um clusters, leaves moved up or delayed
     - \-
     - 31.4 ps

The routed figure (56 ps) matched the platform's wire estimate, not the M5 one that the flow had used, so the flow
now keeps the platform's estimate for clock wires. Cluster size and buffer spacing moved the skew about without
curing it. After the tree, ``flow/scripts/port_skew.tcl`` now takes each leaf whose port registers lie more than
15 ps from their clock's mean, and feeds a late one from its parent's input or puts a BUFx2 ahead of an early one,
undoing any move that overshoots. In p2 it left the worst leaf at 33.2 ps.

Slew
====

e4302c9 had 82 pins over the kit's 320 ps at SS, all on one 63-load net from a BUFx6f. p2 repaired with a 20%
margin and still had 45 over (worst 363 ps), on the mask registers' 53-load net, which the repair at global
routing had passed. The margin is now 40%.

Results
=======

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - e4302c9
     - p2
   * - Port-register skew (limit 41.7 ps)
     - 56.0 ps, fail
     - 34.6 ps, pass
   * - Setup, SS
     - -90.4 ps (306 endpoints)
     - -53.6 ps (47 endpoints), ``wr_data`` to ``wr_data_q``
   * - Hold, FF
     - -26.4 ps (40 endpoints)
     - -34.8 ps (78 endpoints), ``wr_valid`` to ``bank_addr_q``
   * - Slew over 320 ps, SS
     - 82 pins, 386 ps
     - 45 pins, 363 ps

The remaining setup and hold misses are on input ports, where the budgets are 550 ps outside and 0 ps minimum. The
worst setup path runs through a hold buffer that drives 21 fF on its way to the port register::

    550.00  949.09 ^ input external delay
     19.23  968.32 ^ wr_data[290] (in)
     93.68 1062.00 ^ hold6919/Y (BUFx2_ASAP7_75t_R)
     64.15 1153.97 ^ input573/Y (BUFx2_ASAP7_75t_R)

Both are for the budget revision after the first flat run. p2 was not taken through the other sign-off items.

Run p3
======

p3 runs the whole partition flow from synthesis with the 40% slew margin and the port-skew repair that moves every
out-of-limit leaf in each round. Its tree step met setup (+1.2 ps), and its hold repair found 2,056 endpoints
and stopped at -56.4 ps (``inject_pattern_q[48]`` scan input) with 3.3% more area. At global routing 1,596 hold
misses remained, the worst -35.1 ps on ``wr_valid`` to ``bank_addr_q[0]``, where the same input also closes setup
through the address select. The hold repair at global routing resized four cells and found nothing else to do, and the
incremental route after it ended with one overflow (M3, x = 20 to 30 um, y = 40 to 50 um, on the bank data
registers' nets), which stopped the flow (GRT-0116). The flow's own repair cannot settle an input whose minimum
budget is 0 ps while its maximum leaves no room, so p3 waits on the budget revision as well.

The batch repair left p3's worst port-register leaf at 57.3 ps from the mean (v9 at the top: 53.3 ps), against
33.2 ps for p2 and 28.1 ps for v8 with one leaf a round. A leaf moved up past the mean keeps its place when it
lands closer, and the BUFx2 put ahead of it in the next round then came out slower than the step it was meant to
be, so that move was undone and the leaf frozen. The repair is back to one leaf a round (60 rounds in the
partition, 20 at the top), as in p2 and v8.

Run p4
======

p4 takes p3's placement through the tree with the one-leaf repair, and through routing, GDS and a whole
``signoff run`` (``-D part=...p4``). It is this commit's flow end to end and is now the partition's base run,
whose views the next top run reads (``pb_partition_slow.latency`` 332.2 ps). The e4302c9 run is kept aside.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - e4302c9
     - p4
   * - Setup, SS
     - -90.4 ps, 306 endpoints
     - -74.3 ps, 97 endpoints (``wr_data`` to ``wr_data_q``)
   * - Hold, FF
     - -26.4 ps, 40 endpoints
     - -16.4 ps, 69 endpoints (a scan input after ``wr_data_q``)
   * - Port-register skew (limit 41.7 ps)
     - 56.0 ps, fail
     - 37.7 ps, pass
   * - Slew over 320 ps, SS
     - 82 pins, 386 ps
     - 1 pin, 327.5 ps
   * - Static IR drop (limit 0.5%)
     - 0.30%
     - 0.31%
   * - DRC, LVS, antennas, equivalence, crossings, grid, power
     - pass
     - pass
   * - Routed cells, utilization
     - 25,041, 56.3%
     - 25,577, 56.7%

Sign-off's verdict: 24 passed; open: slack, electrical and record, each with its row in signoff/pending.
