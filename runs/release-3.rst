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

Top
===

The top's flow ran on the base partition's views beside the partition's chain, at 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ran (UTC)
     - Figures
   * - base (flow to GDS)
     - 11:07 to 13:12
     - synthesis 48,910 cells (flow's report); global route: no overflow after 9 extra rounds, setup -3.7 ps
       (5 endpoints, TNS -10.0 ps), hold met; detailed route 1 h 15 min, 16 iterations (39,052, 9,801, 8,721,
       1,219, 355, 116, 75, 34, 34, 1, ... 1), ending at the iteration cap with one short to VSS on M3; flow's
       final report: setup -13.1 ps on 5 endpoints, hold -7.8 ps on 15
   * - eco (hold ECO from sign-off's extraction of base)
     - 13:14 to 14:31
     - before: setup at SS -13.1 ps, hold at FF -7.1 ps; 64 cells added; hold at FF +5.0 ps in the session;
       every net rerouted from the kept global routes, 24 iterations (38,962, 9,748, 8,496, 1,201, 359, 195,
       130, 81, 63, 63, 18, 4, 4, then 2 in the last eleven); the stage stopped on the two violations left,
       keeping its database (6_0_eco_unclean.odb), and ``make signoff`` ended at 14:31 with
       ``signoff: FAIL in edremit_pb-eco``, the partition's sign-off having passed
   * - eco, metal patch (``make edremit_pb-eco-patch``, by hand at 71c6aad and the check-box fix after it)
     - 14:53 to 14:59
     - 8 points of one wire moved two M5 tracks west, 2 patch rectangles dropped; the rule check around the
       net: 0 violations
   * - vt (threshold ECO with the 10 ps setup pass and the 55 ps margin into the partitions' pins, on the final
       partition's views, from sign-off's extraction of the patched eco)
     - 15:00 to 15:04
     - 187 gates swapped; setup at SS +10.4 ps, hold at SS +6.8 ps and at FF +2.1 ps, no hold endpoint left
   * - GDS with the partition's vt merged, then sign-off beside the hand-off views and own checks
     - 15:08 to
     -

The ECO's two violations
------------------------

The detailed router's report of the ECO::

    violation type: Lef58EolKeepOut
        srcs: net:u_queue_mgr.g_link\[2\].u_link.rdata\[39\] net:u_queue_mgr.head_rdata\[47\]
        bbox = (164.4490, 6.7920) - (164.4490, 6.8160) on Layer M4
    violation type: Lef58EolKeepOut
        srcs: net:u_queue_mgr.g_link\[2\].u_link.rdata\[39\] net:u_queue_mgr.head_rdata\[48\]
        bbox = (164.4490, 6.8400) - (164.4490, 6.8640) on Layer M4

Link table 2's ``rdata[39]`` runs from its register file's pin (x = 184.9 um) west on M6 over the head table
(``u_queue_mgr.u_head.u_ram``, x = 164.448 to 172.808 um), comes down on M5 at x = 164.412 um, 36 nm west of the
head table's edge, and runs on M4 at y = 6.828 um to the AO22 at x = 158.8 um. The head table's ``rdata_out[47]``
and ``[48]`` pins are M4 stubs on its west edge 36 nm above and below that track, and the router's patch
rectangle on the M4 end (x = 164.435 to 164.449 um) meets their end-of-line keep-out. The router held the two
markers through its last eleven iterations.

Trials on the kept database, each judged by ``drt::check_drc`` in a box around the place (the box reproduces the
router's two markers on the kept database):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - detailed route of this net alone (other nets' guides cleared, its wire destroyed, 8 threads)
     - stopped in its second iteration; the first (12 min 43 s) ended at 150 markers, mostly M1 and M2 spacing over the whole die,
       and the two keep-outs again
   * - the patch rectangles dropped
     - 4 markers: corner spacing and the keep-outs at the wire's own end
   * - the M5 stub, its vias and the M4 end one M5 track west (x = 164.364 um)
     - 6 markers: shorts to ``_17333_`` and ``rdata[38]`` on M5
   * - two M5 tracks west (x = 164.316 um), the patch rectangles dropped
     - 0 markers (also at three tracks)

``drt::check_drc`` over the whole die gives 1,171 markers on the kept database and 1,169 on the patched one, and
the two sets differ by the two keep-outs alone (the other 1,169, such as 750 end-of-line keep-outs and 155 metal
spacing markers, are the stand-alone checker's and not the router's; they were not traced further). The patch is
the third trial, written as a stage: flow/scripts/route_patch.py moves the points and drops the rectangles,
flow/scripts/route_patch_finish.tcl checks the box around the net and ends as the ECO does, and
flow/edremit_pb/eco_route_patch.txt holds this one line. ``make signoff`` now runs it when the ECO stops with
a kept database.
