=====================================================
Partition: the register tree's last branches (p9a-e)
=====================================================

Design review C18 puts the partition's late leaves under one branch buffer. We read release run 1's tree
after clock tree synthesis (its 4_1_cts.odb) to see where the buffers stand. ``clkbuf_2_0__f_clk_regs``
stands at (43.4, 52.4) um and drives twelve leaf buffers over x = 17.7 to 77.1 um and y = 7.6 to 47.0 um.
Eight of them clock the south port band below y = 17 um, and these are the leaves that ``port_skew.tcl``
finds 50 to 65 ps after the port registers' mean::

    port_skew: clkbuf_leaf_32_clk_regs from +65.1 to -39.8 ps
    port_skew: clkbuf_leaf_33_clk_regs from +62.7 to -33.6 ps
    port_skew: clkbuf_leaf_31_clk_regs from +54.1 to -47.0 ps
    ...
    port_skew: worst leaf 56.1 ps from the port registers' mean

The tree builder splits its sink region into halves (40 um, then 10 um segments) and stops at 15 sinks a
region, so each last branch buffer stands at the centre of its region, not of its leaves. The leaf clusters are
tall and narrow (``clkbuf_leaf_32_clk_regs`` clocks flops from y = 4.9 to 54.5 um), which the 25 um cluster
diameter does not prevent.

Five variants ran the clock tree stage on release run 1's placement, with the partition flow of this commit
(one to three threads), each judged at the end of the stage. p9d went on to global routing.

.. list-table:: After the tree (placement parasitics)
   :header-rows: 1

   * - Run
     - Change
     - Port leaves from their mean before port_skew.tcl
     - Worst port leaf after it
     - Setup misses before repair
     - Hold repair
   * - release run 1 (p9b the same)
     - \- (p9b: ``-sink_clustering_levels 2 -balance_levels``, no change to the tree)
     - -37.6 to +65.1 ps
     - 56.1 ps
     - 28
     - 2,569 buffers, left -39.1 ps (TNS -2,269 ps)
   * - p9a
     - clusters of 10 within 15 um (three tree levels)
     - -56.6 to +77.7 ps
     - 104.5 ps
     - 21
     - 13 buffers, stopped at -58.0 ps
   * - p9c
     - clusters of 15 within 20 um
     - -68.4 to +56.2 ps
     - 51.1 ps
     - 14
     - 36 buffers, stopped at -70.4 ps
   * - p9d
     - each last branch buffer at the median of its leaves (``branch_place.tcl``, CTS_BRANCH_PLACE = 10)
     - -36.7 to +25.8 ps
     - 19.7 ps
     - 0
     - 213 buffers, left -16.5 ps (TNS -228.9 ps)
   * - p9e
     - as p9d, and branches wider than 60 um split in two
     - -44.3 to +127.0 ps
     - 92.7 ps
     - 126
     - 4,265 buffers, left -113.6 ps

p9d moved ``clkbuf_2_0__f_clk_regs`` 37.1 um, ``clkbuf_2_2__f_clk_regs`` 37.0 um, ``clkbuf_2_3__f_clk_regs``
15.3 um and one buffer of the response tree 11.2 um. At global routing it was worse in hold than p7, which
has release run 1's tree and the same global-route stage (ORFS's report after the stage, fast corner for hold)::

    p9d  worst slack max -41.1    worst slack min -29.8   (wr_data[305] to wr_data_q[305])
    p7   worst slack max -48.9    worst slack min -17.9

The hold path shows the cause. ``clkbuf_leaf_25_clk_regs``, one of the branch's northern leaves, now stands
far from the moved buffer::

    clkbuf_2_0__f_clk_regs/Y (BUFx24_ASAP7_75t_L)   12 loads  69.47 fF        228.11
    clkbuf_leaf_25_clk_regs/A                        186.55 ps edge  62.29     290.40
    wr_data_q[305]$_DFF_P_/CLK                                                 337.89

against a launch reference of 236.4 ps, so the capture is about 100 ps late at FF. p9d was stopped in
detailed routing. p9e split such branches in two, each half on its own buffer at its median, and the south
leaves came later still (+108 to +127 ps), so the split was not taken further. Why the split branch came so
late was not traced.

Neither change is in the flow: ``branch_place.tcl`` stays, with CTS_BRANCH_PLACE not set. The port-register
skew and the partition's timing stay pending after these attempts, with release run 1 as the partition of
record. What the runs point to is the leaves themselves: clusters that are tall columns, and a tree that
balances region centres. A tree built by script for the partition's register columns, from the clk pin on the
south edge, was not tried.
