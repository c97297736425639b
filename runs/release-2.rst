=================================================
Release run 2: make signoff from a clean checkout
=================================================

The second release run took 281f3aa from a clean clone on a new machine, with build/ empty, on 15 cores::

    make signoff PART_THREADS=14 TOP_THREADS=12      # started 15:19 UTC

It is the first run of `make signoff` with the ECO stages of both levels. The partition came out of the flow
identical to p7 (runs/part-route-6.rst): its first hold ECO printed p7eco's figures line for line (102 delay
cells, 135 cells added, 9,498 then 2,501 violations in the router's first iterations). From there the chain of
`make signoff` differs from the one that made pv3 by hand, and it signs off.

Partition
=========

.. list-table::
   :header-rows: 1

   * - Stage
     - Ran
     - Figures (the stage's own session, sign-off extraction of the stage before)
   * - base (flow to GDS, 14 threads)
     - 15:19 to 16:08
     - flow's final report: setup -43.7 ps on 116 endpoints, hold -11.8 ps on 20
   * - eco (hold ECO, 3 threads)
     - 16:10 to 17:48
     - 102 delay cells, 135 cells added; every net rerouted from the kept global routes, clean after 7
       iterations (9,498, 2,501, 2,073, 137, 12, 7, 0); hold at FF -17.7 to -4.0 ps
   * - vt1 (threshold ECO with SLVT)
     - 17:49 to 17:53
     - 204 gates swapped; setup at SS +3.1 ps, hold at FF -3.4 ps, 5 hold endpoints left on ``wr_data_q``
   * - eco2 (SLVT delay cells, no resizer repair)
     - 17:53 to 19:11
     - 16 HB1xp67 SLVT cells on 32 nets; clean after 8 iterations (9,778, 2,244, 1,902, 115, 16, 2, 2, 0);
       setup at SS -1.3 ps, hold at FF +1.8 ps
   * - vt (threshold ECO)
     - 19:13 to 19:14
     - 19 gates swapped; setup at SS +3.0 ps, hold at SS +3.3 ps and at FF +1.3 ps, no hold endpoint left
   * - views and sign-off (-j 3, beside the top's flow)
     - 19:14 to 19:38
     - SIGNOFF PASS

Sign-off of the partition (build/signoff/pb_partition, ``--record``)::

    PASS  slack        36 of 36 items passed, 416 s
    PASS  clocks       10 of 10 items passed, 822 s
    PASS  drc          3 of 3 items passed, 1257 s
    figures: ... power_mw=45.803 period_ns=0.833 setup_slack_ns=0.001959 hold_slack_ns=0.000204 ...
    SIGNOFF PASS pb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Class at sign-off
     - pv3 (runs/part-eco-4.rst, by hand)
     - release run 2 (281f3aa)
   * - Setup at SS, func
     - +1.5 ps
     - +2.0 ps (``wr_data[28]`` into ``wr_data_q[28]``); TT +63.9, FF +91.8
   * - Hold at FF, func
     - +1.7 ps
     - +0.2 ps (``wr_data[19]`` into ``wr_data_q[19]``); SS +4.4, TT +4.2
   * - Port-register skew
     - 35.6 ps
     - 36.8 ps at SS, none of 1,375 over 41.65 ps
   * - Slew at SS, clock slew at TT
     - 272.2 ps, 44.3 ps
     - 265.8 ps, 44.1 ps
   * - Static IR drop, VDD / VSS
     - 0.29% / 0.31%
     - 0.29% / 0.31%
   * - Power at TT, workload run
     - 45.80 mW
     - 45.80 mW

The hold slack at FF is thin (0.2 ps) on the ``wr_data`` inputs, whose input delay is the port budget. It is met;
the flat timing of the own checks judges the same paths from the top's real arrivals.

Top
===

The top's flow ran on the base partition's views beside the partition's chain, at 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ran
     - Figures
   * - base (flow to GDS)
     - 16:09 to 19:08
     - global route: no overflow after 3 extra rounds, setup -0.5 ps on 1 endpoint, hold +10.0 ps; detailed
       route clean after 17 iterations (37,340, 9,342, 7,976, 1,470, 660, ... 14, 14, 1, 1, 0) in 1 h 42 min;
       flow's final report: setup -6.3 ps on 4 endpoints, hold -10.9 ps on 53
   * - eco (hold ECO from sign-off's extraction of base)
     - from 19:12
     - before: setup at SS -6.3 ps, hold at FF -11.5 ps; 115 cells added; hold at FF +5.0 ps in the session;
       every net rerouted from the kept global routes

The top's threshold stage, GDS, sign-off, hand-off views and own checks of this run are not in this record.
