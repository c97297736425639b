=========================================
Release run 1: make signoff from a clean checkout
=========================================

The first release run took c41aa30 from a clean clone with build/ empty, on this machine's 15 cores::

    make signoff PART_THREADS=14 TOP_THREADS=12      # started 23:24 UTC, top sign-off ended 03:12

Neither level signs off. Both levels were built, signed off, handed off and put through the own checks in the one
run, and every figure below comes from it. The partition came out identical to p5 (07a6d6b, built at another
thread count): the same slack, skew and slew at sign-off, and the same ORFS figures. The top came out identical to
v14b through global routing (setup -20.7 ps, 43 slew pins and 1,764 hold buffers in the tree's step), so v14b is
this run's top, now routed.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Notes
   * - Partition flow to GDS
     - 37 min
     - detailed route 17 min, 0 violations
   * - Partition views, then its sign-off beside the top flow
     - 4 min, then 20 min at -j 3
     - \-
   * - Top flow to global route
     - 41 min
     - 0 overflow
   * - Top detailed route
     - 1 h 58 min
     - 16 iterations (the cap), 54 violations left
   * - Top sign-off, beside the hand-off views and own checks
     - 26 min
     - drc is the longest check

Top detailed route, violations at the end of each iteration::

    0: 41493   1: 13542   2: 11573   3: 2392   4: 1288   5: 780   6: 516   7: 374
    8: 261     9: 218    10: 82     11: 66    12: 65    13: 61   14: 58   15: 57 -> 54 at the end

From iteration 11 on, each iteration took about five minutes for one to four violations. Of the 54 left, 42 lie in
one 20 um square at x = 220 to 240 um, y = 40 to 60 um, in the strip under ``u_part2``: the APB register file's
counters (``u_apb_regs.error_count``), its gated clock ``count_gclk`` and ``pclk``, beside broadcast repeaters of
hop 2 and the merge chain of ``u_part2``. At iteration 5 the same area held 312 of 780. The standard cells there
fill 44% of the area (a box at x = 140 to 180 um, which routed clean, fills 52%), so the cause is the number of
nets through the square, not cell density. Sign-off reads them as 45 routing violations, 8 shorts in LVS and 7
deck markers (M4.S.1, M4.S.2, V4.S.1-2-3).

Sign-off of the top (build/signoff/edremit_pb of the run)::

    OPEN  slack   fail setup/func/SS: -0.065599 ns, u_part0/rsp_data[420] to u_read_return.g_entry[2].entry_q[420]$_DFF_P_/D; 1553 of 29808 endpoints miss
                  fail hold/func/FF: -0.024922 ns, u_queue_mgr.tail_forward_ptr[0]$_DFF_P_/QN to u_queue_mgr.g_link[0].u_link.u_ram/wmask_in[0]; 50 of 29359 endpoints miss
                  fail hold/func/SS: -0.003651 ns, scan_in[39] to u_apb_regs.bundle[139]$_DFFE_PP_/SI; 1 of 29359 endpoints miss
    OPEN  electrical  fail slew/func/SS: 67 pins over; worst u_part1/wr_data[510] 0.4919 ns (at most 0.32)
                  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[39]
    OPEN  ir      fail drop/VSS: 2.6576 % (at most 2.5), 18.6 mV at clkbuf_leaf_101_clk_regs (222.858, 18.36)
    OPEN  clocks  fail slew/func/TT: 137.26 ps (at most 60), u_free_list2/write_index[2]$_SDFFE_PN0P_/CLK; 107 of 12666 pins over
    FAIL  lvs     fail shorts: 8 shorts
    SIGNOFF FAIL edremit_pb (not signed off): 21 passed; failed: routing, drc, lvs, record; open: ir, slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Class at sign-off
     - v12 (84df570, p4's views)
     - release run 1 (c41aa30, base partition)
   * - Setup at SS
     - -178.0 ps, 3,682 endpoints
     - -65.6 ps, 1,553 endpoints (read-return merge chain)
   * - Hold at FF
     - -15.4 ps, 21 endpoints (scan shift)
     - -24.9 ps, 50 endpoints (queue manager link table write mask)
   * - Slew at SS
     - 815 pins, worst 1.671 ns
     - 67 pins, worst 0.492 ns (broadcast hop 1 into ``u_part1``)
   * - Port-register skew
     - 93.1 ps
     - passes
   * - Clock slew at TT
     - not listed
     - 137.3 ps on 107 pins (limit 60 ps)
   * - Static IR drop, VDD / VSS
     - 4.54% / 8.68%
     - 1.87% / 2.66% (limit 2.5%)
   * - Hold buffers in the tree's step
     - 11,098
     - 1,764
   * - Detailed route
     - 0 violations
     - 54 violations after 16 iterations

Sign-off of the partition is p5's: setup -32.0 ps at SS (56 endpoints), hold -16.7 ps at FF (50), 5 pins over the
slew limit (0.368 ns), port-register skew 43.0 ps against 41.65 ps. Both levels also fail ``record``: the
pending rows for it are obsolete, since ``--record`` writes runs/signoff.csv on every run.

The broadcast and the IR fixes worked. The worst slew fell from 1.67 ns to 0.49 ns, and what is left is on hop 1,
from ``u_part0``'s register to the repeater under ``u_part1``, whose 89 um is one stage too long for a BUFx6f. The
bump plan and grid took the drop from 8.68% to 2.66%, still 0.16 points over on VSS at a clock leaf buffer in the
strip. Setup is the merge chain again, as after global routing (-20.7 ps there), 45 ps worse after detailed
routing. The hold misses at FF moved from the scan shift paths to the write mask input of the link table's register file
(``wmask_in``). v12's record lists no clock slew miss. Here the worst clock pins hang on
``clknet_leaf_101_clk_regs``, whose BUFx24 at (222.0, 18.4 um) clocks two 128x64 and two 64x64 register files
and 30 flops over a 37 x 22 um box: ``post_cts.tcl`` hangs each register file on its nearest register leaf after
the tree, and four chose this one. The same buffer is the worst point of the VSS drop. Only this leaf was traced. The own checks' results are in the README.

Not done in this run: ``signoff run --release``, since neither level passes.
