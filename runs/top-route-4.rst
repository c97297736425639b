=====================================================
Top: write broadcast as a chain, timing-driven routing
=====================================================

In v13 to v13c each broadcast register stood at the middle of the strip, and global routing did not converge in
the column at x = 80 to 160 um. Reading v13c's placement showed the reason. Each register's data comes from the
ingress registers at the west end (``u_ingress.data_3``, x = 7 to 45 um), so with the register at the middle a
bit carried three horizontal wires over that column: the data net from the ingress, the root net to the west
repeater, and the west repeater's own net::

    bit 0   reg at 144.0 69.1 ; D from u_ingress.data_3[0] at 7.0 52.7 ; part0 pin at 10.4
    bit 300 reg at 194.0 69.1 ; D from u_ingress.data_3[300] at 37.0 64.8 ; part0 pin at 60.5

Run v14 (9a3ebb0, p5's views, from v13c's floorplan, 8 threads) keeps each register under ``u_part0``'s pin, next
to its feed, and runs the bit east as a chain with a BUFx6f under ``u_part1``'s and ``u_part2``'s pins. Every bit
then crosses each point of the strip once, as the merge chain does.

v14 routed globally with no overflow after 5 extra rounds (v13c: 3,216 congested edges after 20). The tree's step
inserted 2,728 hold buffers and ended at -35.5 ps, and the repair after global routing at -32.8 ps. But ORFS's
report at the end of the stage, after the last incremental route, read -246.0 ps and 81 pins over the slew limit.
The router had reached no overflow by detours on the buses and on the partition clock fork::

    part_wr_data[308]: INVx4 at x = 63, u_part0 pin at 61.6, u_part1 pin and repeater at 150.7
       guides M2 117.4 um, M3 120.8 um, M4 34.2 um, M5 47.3 um, M6 4.6 um    (674 ps edge at u_part1)
    clk_partition_repeater3_net: one BUFx16f at x = 188 to clk_partition_pair0 (98) and pair1 (277)
       guides M2 103.7 um, M3 78.1 um, M4 79.2 um, M5 54.7 um, M6 39.3 um, M7 25.1 um  (78.9 fF, 322 ps edge)

v14's detailed route was stopped. v14b (36dafac) changes two things:

- Global routing takes the worst 10% of nets by slack first in the congestion rounds and routes them by
  resistance (``-critical_nets_percentage 10``, ``ENABLE_RESISTANCE_AWARE = 1``).
- The partition clock fork gets a driver for each 90 um arm, beside the root.

.. list-table::
   :header-rows: 1

   * - Figure
     - v12 (p4 views)
     - v14
     - v14b
   * - Hold buffers at the tree
     - 11,098
     - 2,728
     - 1,764
   * - Setup after the tree (flow estimate)
     - \-
     - -35.5 ps
     - -18.7 ps (76 endpoints)
   * - Extra global routing rounds to no overflow
     - 8
     - 5
     - 6
   * - Usage M2 / M6 / M7
     - 30.3% / 31.3% / 9.7%
     - 31.0% / 32.3% / 1.4%
     - 28.2% / 37.5% / 9.1%
   * - Global route wire length
     - 1,105,079 um
     - 989,740 um
     - 986,611 um
   * - ORFS report after global routing: setup, TNS
     - \-
     - -246.0 ps, -63.2 ns
     - -20.7 ps, -0.29 ns (68 endpoints)
   * - Pins over the slew limit
     - \-
     - 81
     - 43 (worst 619 ps at ``u_part1/wr_data[501]``)

v14b's own thread count was 4 up to global routing. Its detailed route was started from that database, but a
comment added to pdn.tcl meanwhile made ORFS rebuild the variant from the power grid on, at 12 threads. The rebuilt
placement has the same legalized wire length (720,914.3 um) as v14's and v14b's, so the rebuild is taken as the same
run.

Detailed routing of v14b (12 threads, from 20:45) brought the violations down over 14 iterations, then crawled::

    41493 13542 11573 2392 1288 780 516 374 261 218 82 66 65 61 58 57 54

    after the 13th iteration:
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      0      3      0      1      0      0
    EOL                  2      0      1      0      1      0      0      0
    Metal Spacing        4      0     12      0      4      0      1      2
    Recheck              0      0      2      0      0      0      0      0
    Short                9      1      9      0      1      0      0      0
    eolKeepOut           6      0      3      0      3      0      0      0

The routed wire at that point was 870,623 um (M2 144,421, M3 193,920, M4 241,576, M5 78,130, M6 161,355, M7 51,219).
v12 routed clean in 68 minutes at 14 threads. The run was still in its late iterations, at about six minutes each,
when it had to be stopped, so v14b has no final database: no sign-off, IR, flat timing or scan check has been run on
it, and where the 61 markers stand has not been read. The next run starts from v14b's global route and lets the
router finish, or ends it after a set number of iterations and repairs what is left.
