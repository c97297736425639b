=================================================
Release run 1: make signoff from a clean checkout
=================================================

The first release run took c41aa30 from a clean clone with build/ empty, on this machine's 15 cores::

    make signoff PART_THREADS=14 TOP_THREADS=12      # started 23:24 UTC, ended 03:32

Neither level signs off. Both levels were built, signed off, handed off and put through the own checks in the one
run (23:24 to 03:32 UTC, 4 h 8 min), and every figure below comes from it. The partition came out identical to p5 (07a6d6b, built at another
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
     - 26 min, and 46 min for the views and own checks
     - drc is the longest check of sign-off, flat timing of the own checks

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

The partition's endpoints by group, from sign-off's endpoint table (timing/func/CORNER/sta.tsv). Earlier records,
from p5 on, read the worst path and put every miss on ``wr_data``, which was wrong::

    SS setup   22 wr_data_q (from wr_data) to -32.0 ps    9 u_decoder.plan_q to -29.7 ps   6 syndrome_nonzero to -27.3 ps
               17 g_bank write data (from wr_data_q) to -19.0 ps    1 u_decoder.result_unchecked -10.8 ps   1 rsp_error_q -3.5 ps
    FF hold    21 wr_data_q to -16.7 ps    27 inject_pattern_q to -11.7 ps    2 inject_bank_q to -8.5 ps

The decoder's misses (``mask_2`` to ``plan_q``) are the same paths that flat timing shows inside each partition at
-23.2 ps, so they are the partition's own, not the flat run's.

The top's failing endpoints by group, from the same endpoint table::

    SS setup   1522 u_read_return.g_entry (merge chain) to -65.6 ps    19 u_queue_mgr.lookup_first to -59.2 ps
               7 u_queue_mgr.lookup_base to -28.6 ps    5 u_queue_mgr.commit_base to -25.6 ps
    FF hold    14 u_free_list2 register file wdata_in to -8.0 ps    13 u_part0/wr_data to -11.4 ps
               11 u_read_return.g_entry to -9.6 ps    6 u_queue_mgr.g_link register file to -24.9 ps    6 others

Twenty-one of the hold misses at FF are register file inputs. ``u_free_list2``'s register file hangs on the
overloaded leaf described below, but the worst one (link table 0, on ``clknet_leaf_8_clk_regs``) does not, so the
cause is not yet shown.

The broadcast and the IR fixes worked. The worst slew fell from 1.67 ns to 0.49 ns, and what is left is on hop 1,
from ``u_part0``'s register to the repeater under ``u_part1``, whose 89 um is one stage too long for a BUFx6f. The
bump plan and grid took the drop from 8.68% to 2.66%, still 0.16 points over on VSS at a clock leaf buffer in the
strip. Setup is the merge chain again, as after global routing (-20.7 ps there), 45 ps worse after detailed
routing. The hold misses at FF moved from the scan shift paths to the write mask input of the link table's register file
(``wmask_in``). v12's record lists no clock slew miss. Here the worst clock pins hang on
``clknet_leaf_101_clk_regs``, whose BUFx24 at (222.0, 18.4 um) drives the read and write clocks of two
register files (``u_free_list2`` and link table 3) and 30 flops over a 37 x 22 um box: ``post_cts.tcl`` hangs each
register file's clock pins on its nearest register leaf after the tree, and both chose this one. The same buffer is the worst point of the VSS drop. Only this leaf was traced. The own checks' results are in the README.

Flat timing on the pair (``make flat``, runs/flat-excerpt.rst)::

    flat: mode func, corner slow    setup WNS -59.2 ps, TNS -6606.3 ps, 592 endpoints failing
    flat:   u_part0  setup   inside -23.2   into -9.4   out of -47.8
    flat:   u_part3  setup   inside -23.1   into  1.7   out of 195.9
    flat: mode func, corner fast    hold WNS -24.9 ps, TNS -409.1 ps, 73 endpoints failing
    flat:   u_part0  hold    inside   0.3   into -23.9  out of  60.7
    flat: mode shift, corner slow   setup WNS 188.0 ps, hold WNS -3.7 ps

.. list-table::
   :header-rows: 1

   * - Flat figure
     - v12 with base (84df570)
     - release run 1
   * - func setup at SS
     - -282.4 ps, into ``u_part3`` (write broadcast)
     - -59.2 ps inside the top's queue manager (``transport_queue[0]`` to ``lookup_first[3]``), the merge chain
       out of ``u_part0`` -47.8 ps; ``wr_data`` into every partition meets setup (+1.7 ps at ``u_part3``)
   * - func hold at FF
     - -17.7 ps, into ``u_part2``
     - -24.9 ps, ``wr_data`` into ``u_part0`` -23.9 ps
   * - inside each partition, setup at SS
     - \-
     - -23.2 ps (``mask_2`` to ``u_decoder.plan_q``), -29.7 ps at the partition's own sign-off

Worst flat slack over the four instances by partition port, from the flat log's lists of the eight worst ports
(setup at SS, hold at FF, func mode), against the first flat run (doc/budget_revision.rst)::

    port                      v12 setup   release setup     v12 hold   release hold
    rsp_data[*]                  -161.0   -47.8 u_part0         52.7
    cfg_inject_pattern[*]        -147.0    -9.4 u_part0        -17.7     -3.3 u_part2
    cfg_inject_bank[*]            -65.1    -3.8 u_part0         -5.4     24.0 u_part2
    cfg_inject_en                  -0.3     1.7 u_part0          8.0
    wr_data[*]                   -282.4     1.7 u_part3        -15.5    -23.9 u_part0
    wr_valid                      143.2    20.7 u_part3         38.9
    wr_addr[*]                    -70.1    57.7 u_part3         63.6
    rsp_error                      10.6    98.5 u_part0        133.6
    desc_in_data[*]               288.9                          4.0     -7.2 u_part0
    rd_fail_mask[*]               101.0                         -9.6      1.6 u_part2
    desc_out_data[*]              288.9                         29.0     28.1 u_part3

A blank is a port outside the log's eight worst of that check; the full tables are ports_func_slow.csv and
ports_func_fast.csv of the run. Ports that keep a negative flat slack, and why: ``rsp_data`` misses setup on the
top's merge chain after the port. ``cfg_inject_pattern`` and ``cfg_inject_bank`` miss setup into ``u_part0`` from
``u_apb_regs.cfg_valid``. ``wr_data`` misses hold into ``u_part0``, which is the
partition's own miss on late capture leaves (-16.7 ps alone) and, as we read it, made worse at the instance whose
pins are nearest the broadcast registers, where the data comes earliest. ``desc_in_data`` into ``u_part0`` (-7.2 ps hold) has not been traced. The budgets were
revised once, after v12, and the revision is not repeated.

The partition's own sign-off reads ``wr_data`` at -32.0 ps setup and -16.7 ps hold against its budgets. Flat, with
the top's real arrival times, the same port meets setup everywhere and misses hold into ``u_part0`` only, the
instance nearest the broadcast registers. The inside setup miss of 23 ps is the partition's own (-29.7 ps alone, on
the same decoder path).

Own checks: both scan shift runs and the four-state run pass, ``scripts/figures.sh`` passes at both levels (SLVT
0%, channels 5.058 um, the four partitions' clk pins within 3.0 ps), and the hand-off SDC times the same as the
flow's SDC in all 72 and 84 group rows. Power at sign-off is 289.2 mW, which counts each partition at the 45.76 mW
of its own run (v12's 107.4 mW counted the partitions as drawing nothing).

A weakness found in the views: the top's Liberty model gives ``clk`` a max_clock_tree_path below its
min_clock_tree_path (246.2 against 463.0 ps, rising, at SS, and so at TT and FF), where v12's model read 464 to
702 ps. It has not been traced.

A routing repair stage was tried on this run's database after it ended (``make edremit_pb-drc-repair
TOP_VARIANT=r1drc``, flow/scripts/drc_repair.tcl, 10 threads). It destroyed the wires of the 43 signal nets in
the 54 violations and of every non-clock signal net with a pin within 3 um of one (3,223 nets), routed them
globally with ``-start_incremental`` and ``-end_incremental``, and started the detailed router::

    drc_repair: 43 nets in 54 violations, 3223 nets rerouted with a margin of 3 um
    [INFO DRT-0157] Number of guides:     760033
        Completing 40% with 8549 violations.

The router read the guides of every net, assigned tracks over the whole die and worked through every region in
its first iteration, as in a full route, so the run was stopped after seven minutes. Why it did not keep the
other nets' wires was not traced. In this form the stage costs a full detailed route, and the
violations are still open.

Not done in this run: ``signoff run --release``, since neither level passes.
