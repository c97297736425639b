===================================================================
Run r3s: release run 3's top with the slew split, from its hold ECO
===================================================================

Release run 3's top failed sign-off's electrical check: 25 pins over the 320 ps slew limit at SS and 36 at FF
(runs/release-3.rst). Run r3s takes that run's top base and partition as they are and runs the top's chain
again from its hold ECO on, with the ECO stage's slew split (flow/scripts/eco_slew.tcl) and the commands of
``make signoff``. It is not a ``make signoff`` from a clean checkout: see the end of this record.

Cause
=====

Sign-off's extraction of release run 3's top base (build/signoff/edremit_pb-base-rc), read in an OpenROAD
session with the top's SDC, gives these nets the slowest loads of all nets of more than 12 loads (worst over SS
and FF)::

    net19631   367.6 ps   place19632 (BUFx8)    57 loads over 38 x 18 um
    net20136   349.9 ps   place20137 (BUFx10)   41 loads over 67 x 11 um
    net18701   309.5 ps   place18702 (BUFx10)   60 loads over 26 x 19 um
    net20116   286.6 ps   place20117 (BUFx10)   70 loads
    net20165   279.0 ps   place20166 (BUFx10)   64 loads

They are placement buffers in the strip (the OA211 select inputs of the queue manager's lookups). The global
route's repair, with the 20% slew margin and the global routes' parasitics, left them within the limit; the
routed wire is slower than that estimate. The hold ECO's ``repair_design`` reads the extracted slews (it found
5 violations) but chooses its buffers from the Steiner estimate of the wire, so it inserted 2 buffers on other
nets and left these. The ECO then reroutes every net, and net18701, under the limit in the base, read 335.6 ps
at FF in release run 3's final sign-off.

The mend (e21706a, b44c4f9, 9dfa7dd): after ``repair_design``, each net of more than 12 loads whose slowest load
reads over the limit less 14% (275.2 ps) has its loads halved along the longer side until each group holds at
most 12 loads within 15 um, and each group takes a BUFx4f (LVT) at its centre. In the partition's ECOs of release
run 3 the slowest such net reads 272.0 ps (net3720, base's extraction) and 251.1 ps (vt1's), so the partition's
chain is unchanged.

What ran
========

A clone of 9dfa7dd (later fast-forwarded to 4543532 for the second vt), with build/ holding release run 3's
results; release run 3's own eco and vt variants were renamed r3eco and r3vt first. Every step is a command of
``make signoff``'s recipe, at 12 threads for the top.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ran (UTC)
     - Figures
   * - eco (``make edremit_pb-eco TOP_VARIANT=eco TOP_ECO_SOURCE=base TOP_ECO_SIGNOFF=build/signoff/edremit_pb-base-rc``)
     - 18:01 to 19:31
     - before: setup at SS -13.1 ps, hold at FF -7.1 ps; ``repair_design`` 2 buffers; the split: net18701,
       net19631, net20116 and net20165 in 8 groups each, 32 buffers, 23 pins over the limit before and none
       after (the new nets by their estimate); 55 hold buffers; 96 cells added; setup at SS +16.2 ps and hold at
       FF +5.0 ps in the session; every net rerouted from the kept global routes, clean after 18 iterations
       (39,747, 9,499, 8,934, 958, 369, 65, 46, 40, 39, 38, 38, 5, 3, 3, 3, 2, 2, 0) in 1 h 19 min; no metal patch
   * - eco-rc (sign-off's extraction of eco), vt (threshold stage at 9dfa7dd, setup margin 10 ps), GDS
     - 19:31 to 19:47
     - 184 gates swapped; slew pass: 1 pin over, its driver (``_50915_``, INVx8) to SLVT, none left; final
       report: setup at SS +10.2 ps
   * - sign-off (``--record``) beside the hand-off views and own checks (first vt)
     - 19:47 to 20:25
     - electrical passes (worst slew 317.5 ps at SS on ``u_part1/wr_data[507]``, none over at any corner);
       the verdict was SIGNOFF FAIL only because signoff/pending still held the electrical row ('nothing fails
       under the pending row: remove the row'); size open; the other checks pass, setup at SS +10.2 ps.
       Flat timing missed setup at SS in func by 0.4 ps on one endpoint (below); its other contexts were
       not finished when the chain was stopped
   * - vt again (4543532: setup margin 16 ps), GDS
     - 20:30 to 20:37
     - 192 gates swapped; final report: setup at SS +16.6 ps
   * - sign-off (``--record``) beside the hand-off views and own checks
     - 20:37 to 21:19
     - SIGNOFF OPEN at edremit_pb, 28 passed, open size; own checks pass (below)

Flat timing of the first vt
---------------------------

::

    flat:   instance check      inside       into     out of
    flat:   top      setup        -0.4

The endpoint is ``u_read_return.rd_data[495]`` from ``rd_ready``. The top's own timing reads it at +13.7 ps at SS.
Both count the input budget (375 ps) from the register nearest the mean clock arrival; over the top's registers
that is ``u_read_return.rd_data[315]``, clocked at 578.0 ps, and over every register, the partitions' included,
``u_read_return.g_entry[8].entry_q[123]``, clocked at 592.1 ps. The threshold stage's setup pass kept 10 ps for
that shift (6.8 ps on v19eco7, about 9 ps in release run 3); here it is 14.1 ps, so the margin became 16 ps
(4543532) and vt ran again from the same eco.

The threshold stage's session
-----------------------------

At its end the threshold stage prints setup at SS -692.2 ps and at FF -426.6 ps, at both vt runs. The database
it writes reads +10.2 ps (first vt) and +16.6 ps (second) in ORFS's final report, and a fresh session that applies
the 192 swaps of the second vt to eco reads +16.6 ps at SS and +159.6 ps at FF. A copy of the stage with a
print after each pass (the second vt's settings, 4 threads) read -5,995.5 ps at SS after the setup pass, +16.6 ps
after the hold pass and -692.2 ps after the slew pass, which swapped one gate. A fresh session on the written
database reads +16.6 ps before and after ``report_check_types -max_slew -violators``. So the session's timer
reads a wrong worst setup slack at points after swaps; the written database is right.

A further copy at 61c823f (same settings, 1 thread; /tmp probe scripts, not kept) printed, at the start and after
each pass, the session's cached worst slack (``sta::worst_slack_scene``, as the stage's last lines print it, and
``report_worst_slack``) beside the worst path of a full search (``find_timing_paths -sort_by_slack``, one path
per corner). At the start both read -21.2 ps at SS (``u_part3/wr_data[348]``). After the setup pass the cache
read -5,995.5 ps at SS and -5,524.9 ps at FF, the search +16.643 ps (``u_queue_mgr.lookup_first[6]``) and
+159.554 ps; after the hold pass both +16.6 ps; after the slew pass the cache -692.2 ps, the search +16.643 ps.
After the setup pass the ``slack_max`` of each of the 48,087 endpoints (register data and asynchronous pins,
the partitions' pins and the output ports) was read one by one: the worst +16.643 ps, none below zero. So the
wrong figure is the timer's cached worst slack alone. The passes decide by ``find_timing_paths`` and by the
``slack_max`` and ``slack_min`` of single pins, which read right where checked; the cached figure is used only by
the stage's last print (and the same print in flow/scripts/eco.tcl). Why the cache goes stale after
``swapMaster`` was not traced inside OpenSTA.

Sign-off and own checks of the second vt
----------------------------------------

Sign-off of the top (build/signoff/edremit_pb, ``--record``, with release run 3's passing partition run), lines
of its log::

    OPEN  size         1 of 2 items passed, 34 s
            fail cells: 50927 cells (at most 48000), buffers and ties aside; 32000 planned [open: ...]
    PASS  electrical   13 of 13 items passed, 175 s
    PASS  slack        42 of 42 items passed, 182 s
    PASS  ir           2 of 2 items passed, 509 s
    PASS  routing      6 of 6 items passed, 587 s
    PASS  lvs          7 of 7 items passed, 607 s
    PASS  clocks       16 of 16 items passed, 945 s
    PASS  drc          3 of 3 items passed, 1294 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN edremit_pb (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Items of its report.json: slew 0 pins over at every corner and mode, worst ``u_part1/wr_data[507]`` 0.3175 ns at
SS (0.304 at TT, 0.2987 at FF); setup at SS 0.016135 ns (``rd_ready`` to ``u_read_return.rd_data[469]``), at TT
0.11036, at FF 0.15951 ns; hold at FF 0.00213 ns, at SS 0.010674, at TT 0.009239 ns; port-register skew at SS
0.020763 ns, 0 of 1,617 over; clock slew at TT 46.178 ps; IR drop VDD 1.6446%, VSS 1.6776%; power 291.2 mW.

The worst slew is on a write broadcast net of three loads (``part_wr_data[507]``, driven by ``_50915_``, INVx8),
which the split leaves (a net of 12 loads or fewer) and the threshold stage's slew pass took to SLVT: 2.5 ps
under the limit.

Own checks (``make views`` and ``make own-checks``): hand-off SDC comparison at both levels (72 and 84 group
rows) pass; scan shift pass (partition 6 chains, 540 shifts; top 40 chains, 981 shifts, 25,655 scan flops,
longest chain 917); four-state run pass; figures.sh pass (SLVT 43 cells, 0.07%; the partitions' clk pins at
251.7 to 260.0 ps, the top's registers at 542.1 ps). Flat timing passes in all four contexts
(flat-excerpt-r3s.rst)::

    func  SS  setup +2.9 ps (the top's own paths; into u_part3 +10.2, inside the partitions +9.5), hold +4.4 ps
    func  FF  hold +2.1 ps
    shift SS  setup +187.7 ps, hold +4.4 ps
    shift FF  hold +2.1 ps

Sign-off of the partition, again
--------------------------------

The partition's databases are release run 3's. Its sign-off ran again on them beside the top's record, without
``--record`` (build/signoff/pb_partition-r3s, 6 jobs)::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=16619 ... power_mw=45.803 period_ns=0.833 setup_slack_ns=0.001959 hold_slack_ns=0.000204 ...
    SIGNOFF PASS pb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared its figures with runs/signoff.csv's and found them equal.

Not run
=======

- ``make signoff`` from a clean checkout of the commit that holds these changes. Its partition chain repeats
  release runs 2 and 3 line for line, and the top's base, ECO and threshold stages are those of this run at
  the same thread counts, but only that run shows it.
