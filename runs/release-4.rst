==============================================
Release run 4: one make signoff from 61c823f
==============================================

One ``make signoff PART_THREADS=14 TOP_THREADS=12`` from a clean clone of 61c823f, with build/ an empty link to
a folder under /var/cache, on this machine's 15 cores. No step was run by hand. It started at 22:06 UTC and ended
at 03:04 UTC (4 h 58 min) with exit status 0. 61c823f holds the hold ECO's slew split at both levels
(flow/scripts/eco_slew.tcl, 9dfa7dd), the threshold stage's 16 ps setup margin (4543532) and no metal patch
(flow/retired/); the commits after it that this record comes with change documents only.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Ran (UTC)
     - Figures
   * - partition base, to GDS and views
     - 22:06 to 22:42
     - as in release run 3
   * - partition chain (eco, vt1, eco2, vt, views, sign-off with ``--record``), beside the top
     - 22:42 to 01:14
     - SIGNOFF PASS at pb_partition, 28 passed; the split changed none of its ECOs
   * - top base: synthesis to tree
     - 22:42 to 23:05
     - design area 92,329 um2 after the tree, as in release run 3
   * - top base: global route
     - 23:05 to 23:26
     - 0 overflow after 9 extra rounds; 651,232 vias and 1,009,058 um, as in release run 3
   * - top base: detailed route, fill, final report
     - 23:26 to 00:47
     - 1 violation after the 16-iteration cap, as in release run 3 (the ECO reroutes every net)
   * - top base's extraction (``--only parasitics``), hold ECO
     - 00:47 to 02:04
     - before: setup at SS -13.1 ps, hold at FF -7.1 ps; the split: net18701, net19631, net20116 and net20165 in
       8 groups each, 32 buffers, 23 pins over the limit before and none after; 96 cells added; setup at SS
       +16.2 ps and hold at FF +5.0 ps in the session; every net rerouted, clean after 18 iterations (39,747,
       9,499, 8,934, 958, 369, 65, 46, 40, 39, 38, 38, 5, 3, 3, 3, 2, 2, 0) in 1 h 11 min of routing
   * - eco's extraction, threshold stage, GDS
     - 02:04 to 02:18
     - 192 gates swapped; slew pass: 1 pin over, its driver to SLVT, none left
   * - top sign-off (``--record``), hand-off views, own checks
     - 02:18 to 03:04
     - SIGNOFF OPEN at edremit_pb, 28 passed, open size; own checks pass

Every figure of both stages' logs that was compared (the ECO's lines, the route's violation counts, the swaps)
equals run r3s's (runs/release-3-slew.rst), and the partition's equal release run 3's. The routed top's picture
(ORFS's final_routing.webp.png) is byte for byte the one of r3s in doc/images.

Sign-off
========

The partition (build/signoff/pb_partition.log)::

    PASS  electrical   13 of 13 items passed, 492 s
    PASS  slack        36 of 36 items passed, 492 s
    PASS  drc          3 of 3 items passed, 1222 s
    SIGNOFF PASS pb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of its report.json: setup at SS 0.001959 ns (``wr_data[28]``), at TT 0.063932, at FF 0.091844 ns; hold
at FF 0.000204 ns, at SS 0.004351, at TT 0.004202 ns; port-register skew at SS 0.036836 ns, 0 of 1,375 over;
clock slew at TT 44.053 ps; IR drop VDD 0.28743%, VSS 0.30657%; power 45.8 mW.

The top (build/signoff/edremit_pb.log)::

    OPEN  size         1 of 2 items passed, 29 s
    PASS  electrical   13 of 13 items passed, 143 s
    PASS  slack        42 of 42 items passed, 146 s
    PASS  ir           2 of 2 items passed, 488 s
    PASS  routing      6 of 6 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 614 s
    PASS  clocks       16 of 16 items passed, 985 s
    PASS  drc          3 of 3 items passed, 1382 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN edremit_pb (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Items of its report.json: slew 0 pins over at every corner and mode, worst ``u_part1/wr_data[507]`` 0.3175 ns at
SS (0.304 at TT, 0.2987 at FF); setup at SS 0.016135 ns (``rd_ready`` to ``u_read_return.rd_data[469]``), at TT
0.11036, at FF 0.15951 ns; hold at FF 0.00213 ns, at SS 0.010674, at TT 0.009239 ns; port-register skew at SS
0.020763 ns, 0 of 1,617 over; clock slew at TT 46.178 ps; IR drop VDD 1.6446%, VSS 1.6776%; power 291.2 mW.
The size item: 50,927 cells against at most 48,000, buffers and ties aside (signoff/pending).

Both ``--record`` runs wrote runs/signoff.csv; its content is the same as r3s's and release run 3's partition's,
figure for figure.

Own checks
==========

From make signoff's log: hand-off SDC comparison at both levels pass (6 mode and corner pairs each, 72 and 84
group rows); scan shift pass (partition 6 chains, 540 shifts; top 40 chains, 981 shifts, 25,655 scan flops,
longest chain 917); four-state run pass (no unknown control output in 2,395 clk and 194 pclk cycles);
figures.sh pass (partition 56.34% utilization, 89 SLVT cells, 0.35%; top 64,657 standard cells, 43 SLVT, 0.07%;
channels 5.058 um, 8.208 um to the edges; the partitions' clk pins at 251.7 to 260.0 ps, 8.4 ps apart, the
top's registers at 542.1 ps). Flat timing passes in all four contexts (flat-excerpt-release4.rst, generated by
scripts/flat_excerpt.py in this run)::

    func  SS  setup +2.9 ps (the top's own paths; into u_part3 +10.2, inside the partitions +9.5), hold +4.4 ps
    func  FF  hold +2.1 ps
    shift SS  setup +187.7 ps, hold +4.4 ps
    shift FF  hold +2.1 ps

Not run
=======

- ``signoff run --release``: the top does not pass (size open).
- The threshold stage again prints setup at SS -692.2 ps at its end, from the timer's cached worst slack
  (runs/release-3-slew.rst); its written database reads +16.6 ps in the final report and sign-off +16.1 ps.
