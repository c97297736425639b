=====================================================================
Partition: slew repaired again after global routing's timing repair
=====================================================================

Run p7 is the partition of release run 1 (c41aa30, which is p5) from its built tree (``4_cts.odb`` of that
run, copied), with one change to the flow: ``flow/scripts/post_grt.tcl`` as the partition's
``POST_GLOBAL_ROUTE_TCL``. Global route, detailed route and the final stage ran with 3 threads (release run 1:
14)::

    make -f flow/pb_partition/flow.mk pb_partition-final PART_VARIANT=p7 PART_THREADS=3
    signoff run signoff/pb_partition.toml -j 2 -D part=build/pb_partition/results/asap7/pb_partition/p7 --out build/signoff/p7

Cause
=====

Release run 1 failed electrical on 5 pins at SS, worst 0.368 ns against 0.32 ns, all on one net: ``net4509``,
driven by the placement buffer ``place4510`` (BUFx2 at 52.8, 44.3 um) into the A pins of six OR2x2 gates up to
(23.5, 84.5 um), about 70 um away. The flow's own report after global routing already had the 5 pins (379 ps
in its estimate), so the miss was not an estimate that routing worsened. The stock global-route step repairs
slew (``repair_design``, 346 buffers in 183 nets with the 40% margin) and then timing; the timing repair removed
129 buffers and resized 371 cells, and no slew repair runs after it. The stock tree and detailed-route steps
do not repair slew either.

Fix
===

``post_grt.tcl`` counts the pins over the slew limit after the timing repair and, if there are any, runs
``repair_design`` again with the level's margins, legalizes, and routes the changed nets incrementally. The
hook is set for the partition only. In p7::

    post_grt: 5 pins over the slew limit after the timing repair
    post_grt: 0 pins over the slew limit after the second slew repair
    worst slack max -48.9
    worst slack min -17.9

The second repair inserted 76 buffers in 40 nets (the first one's margin counts nets that are under the limit
too). The detailed route ended with no violation after 8 iterations (9,605 after the first).

Result
======

.. list-table::
   :header-rows: 1

   * - Sign-off class (``signoff run``, all checks)
     - Release run 1 (p5)
     - p7
   * - Electrical: slew over 320 ps at SS
     - 5 pins, worst 368 ps (``net4509``)
     - none, worst 272 ps (``_24822_/C2``)
   * - Setup at SS
     - -32.0 ps, 56 endpoints
     - -36.1 ps, 65 endpoints (``mask_2[2]`` to ``syndrome_nonzero[6]``)
   * - Hold at FF
     - -16.7 ps, 50 endpoints
     - -17.5 ps, 67 endpoints (``wr_data[28]`` to ``wr_data_q[28]``)
   * - Hold at SS and TT
     - -1.9 ps (3) and -0.8 ps (1)
     - -3.0 ps (5) and -5.9 ps (3)
   * - Port-register skew at SS (limit 41.65 ps)
     - 43.0 ps, 1 register over
     - 44.0 ps, 1 register over (``u_desc_stage.out_data[56]``)
   * - Static IR drop, VDD / VSS (limit 0.5%)
     - pass
     - 0.29% / 0.31%
   * - Routing, drc, lvs, gatesim, equivalence, bench, mutants
     - pass
     - pass
   * - Verdict
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF FAIL, 25 passed; electrical fails only because its pending row is obsolete ("nothing fails under
       the pending row"), record fails on the read latency recorded as 11 cycles (12 since the merge register
       stage), slack and clocks open

The slew class is closed at its cause. The timing classes moved within the partition's known run-to-run spread
(runs/part-clock-1.rst: the south clock net came out 21 ps later with no change to it): the decoder's
``plan_q`` and ``syndrome_nonzero`` paths and the ``wr_data`` hold misses are the same endpoints as before.
Which of the changed routes made setup 4.1 ps worse was not traced; p7 differs from release run 1 in the thread
count (3 against 14) as well as in the hook, and no run at 14 threads separates the two.

Not checked
===========

The hand-off views of p7 were written (``make pb_partition-views``) but the top was not run on them: every top
run of this record's session (v17) uses release run 1's views.
