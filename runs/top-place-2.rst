===================================
Top, second placement (c7529c3 on)
===================================

Three top placements were made with the partition's views written from its tree database (``4_cts``), one
corner per session. The die is 370.764 x 312.12 um, with the partitions at y = 72.192 um and 5.076 um channels.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Cells after synthesis
     - Placed WNS (ps)
     - TNS (ns)
     - GR overflow
   * - base
     - c7529c3
     - response merge chain, registered readies
     - 46,883
     - -243.5 (no repair)
     - -35.7
     - 1,369
   * - v2
     - deef8d5
     - placement repair, free lists and steering kept, free lists beside the loop
     - \-
     - -115.7
     - -9.9
     - not run
   * - v3
     - d8f09dd
     - late selects kept as modules
     - 44,544
     - +12.1
     - 0.0
     - 1,906

Slack is the flow's own at the slow corner with ideal clocks and placement parasitics, after the flow's placement
repair where the run has it. Cell counts include the 14 macros.

Response merge
==============

The first placement (top-place-1) overflowed by 51,439 in global routing, most of it in the band under the
partitions' pins, where all four response buses ran to one OR in the return buffer. The OR is now a chain of kept
``pb_response_merge`` links, one under each partition, so one bus crosses each channel. Overflow of the base run
fell to 1,369 (M2 484, M4 345, M6 517, the rest under 10 a layer), and the overflowing tiles now sit in the strip
between x = 140 and 200 um, around the dequeue loop's register files, rather than under the partitions.

Free-list pop
=============

Every failing endpoint of the base run was a free list's prefetch queue or counts, or the steering's registers::

    Startpoint: u_queue_mgr.g_link[3].u_link.u_ram (rdata_out[17] at 239.8 ps)
    Endpoint: u_free_list0.queue_data[0][0]
    -243.5   slack (VIOLATED)

The register files' read takes 240 ps, the link entry select resolves the dequeue's partition, and the steering
pops the list that the dequeue does not read. The RTL prepares both outcomes of each pop from registers, but flat
synthesis folded the late select into the lists' arithmetic, ten cells deep. Keeping the units as modules left
five cells in each (v2, -115.7 ps after repair). ``pb_late_select`` (d8f09dd) keeps the select itself a module, one
mux in front of the registers, and the placed design met timing after seven resizes in repair::

    final |  0 |  7 |  0 |  0 |  0 | +0.0% |  0.581 |  0.0 |  0.0 |  0 | u_free_list0/count\[1\]$_DFF_P_/D

The first report after placement reads +12.1 ps, TNS 0, with hold at -8.4 ps before the tree. Global routing of
the v3 placement overflowed by 1,906 (M2 667, M4 426, M6 711), almost all in a 20 um wide column at x = 140 to
160 um over the whole strip, which is the gap between the dequeue loop's register files that holds its select
logic.

Not done: the tree, routing, views from the routed partition, and sign-off at the top.

Clock tree (v4)
===============

Run v4 (a8f4b47 RTL, 2d0ee54 SDC) placed the top against the views of the routed partition (gap variant) with
the dequeue loop's gaps widened to 30 um: placed WNS +2.3 ps, TNS 0. The channels are 5.112 um, with 8.208 um to
the west and east die edges. The tree and its repair then left::

    final |  589 | 1216 |  585 | 4 | 6 | +0.0% |  -38.529 |  -80.9 | -175.1 |  23 | u_part3/wr_data[428]
    [INFO RSZ-0046] Found 10133 endpoints with hold violations.
    final |    1 | 3046 |    0 | +0.9% | -151.053 | -76274.266 | u_desc_east.out_data[240]$_DFF_P_/D

A report on ``4_cts.odb`` shows the cause. The partitions' ``clk`` pins are reached at about 323 ps, and the
builder then brought the top's register tree to the partitions' insertion delay with ten delay buffers ahead of
its root, so the top's registers are clocked at 650 to 1,100 ps. The east descriptor column, alone at the east
end of the die, hangs on a 380 ps repeater and a 149 ps leaf, so it is clocked 1,102 ps after the edge while the
partition that feeds it launches at 323 + 381 ps (hold -363 ps with placement parasitics). The write data to
``u_part3`` misses setup for the same reason on the launch side (772 ps at ``part_wr_data``).

The next tree needs the top registers' latency held near the partitions' pin arrival plus their insertion
delay without a long delay chain at the root, a leaf of its own for each descriptor column, and leaf clusters
of 25 um as in the partition. Global routing of v4 was still iterating on overflow when this record was written.
