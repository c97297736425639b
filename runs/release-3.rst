=================================================
Release run 3: make signoff from a clean checkout
=================================================

The third release run took 40c081a from a clean clone, with build/ empty, on 15 cores::

    make signoff PART_THREADS=14 TOP_THREADS=12      # started 10:32 UTC

It is the first run of ``make signoff`` with two changes since release run 2 (281f3aa): the top's threshold stage
runs after the partition's ECO chain, on the final partition's views, with a 55 ps setup margin at the partitions'
input pins (0f34734), and the APB register file ends a settings update on an APB reset (d3a6bb8). The second change
is in the top's RTL alone. It gives the top a different synthesized netlist (48,910 cells in the flow's synthesis
report), so the top's layout is new; the partition's RTL and scripts are the same as in release run 2.

Partition
=========

The partition's chain printed release run 2's figures line for line at every stage: the flow's base, the hold
ECO (102 delay cells, 135 cells added; the router's iterations 9,498, 2,501, 2,073, 137, 12, 7, 0), vt1 (204 gates
swapped, 5 hold endpoints left), eco2 (16 SLVT delay cells; 9,778, 2,244, 1,902, 115, 16, 2, 2, 0) and vt (19 gates
swapped; setup at SS +3.0 ps, hold at FF +1.3 ps in the stage's session, no hold endpoint left).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ran (UTC)
     - Figures
   * - base (flow to GDS and base views, 14 threads)
     - 10:32 to 11:07
     - as release run 2
   * - eco, vt1, eco2, vt
     - 11:07 to 13:15
     - as release run 2 (above)
   * - vt views and sign-off (``--record``)
     - 13:15 to 13:36
     - SIGNOFF PASS, 28 passed

Sign-off of the partition (build/signoff/pb_partition, ``--record``)::

    PASS  slack        36 of 36 items passed, 367 s
    PASS  clocks       10 of 10 items passed, 893 s
    PASS  drc          3 of 3 items passed, 1120 s
    figures: ... synth_cells=16619 ... power_mw=45.803 period_ns=0.833 setup_slack_ns=0.001959 hold_slack_ns=0.000204 ...
    SIGNOFF PASS pb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are release run 2's to the last digit (setup at SS +2.0 ps, hold at FF +0.2 ps), and the record
left runs/signoff.csv unchanged for pb_partition.
