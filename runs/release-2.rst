=================================================
Release run 2: make signoff from a clean checkout
=================================================

The second release run took 281f3aa from a clean clone on a new machine, with build/ empty, on 15 cores::

    make signoff PART_THREADS=14 TOP_THREADS=12      # started 15:19 UTC, ended 21:57

It is the first run of ``make signoff`` with the ECO stages of both levels. The partition signs off (SIGNOFF PASS,
28 passed). The top gives SIGNOFF OPEN with 28 passed and only the size check open, as v19eco9 did. Flat timing
misses setup at SS by 5.7 ps on one endpoint into ``u_part0``, so the run as a whole fails its own checks. The partition came out of the flow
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
     - 19:12 to 20:48
     - before: setup at SS -6.3 ps, hold at FF -11.5 ps; 115 cells added; hold at FF +5.0 ps in the session;
       every net rerouted from the kept global routes, clean after 17 iterations (37,362, 8,992, 7,135, 1,071,
       447, ... 15, 15, 1, 1, 1, 0)
   * - vt (threshold ECO with the 10 ps setup pass, from sign-off's extraction of eco)
     - 20:49 to 20:55
     - 141 gates swapped; setup at SS +10.4 ps, hold at SS +11.0 ps and at FF +2.2 ps, no hold endpoint left
   * - GDS with the partition's vt merged, then sign-off beside the hand-off views and own checks
     - 20:56 to 21:29 (sign-off)
     - SIGNOFF OPEN, open only size

Sign-off of the top (build/signoff/edremit_pb, ``--record``, with the partition's passing run of the same
make)::

    OPEN  size         1 of 2 items passed, 39 s
    PASS  slack        42 of 42 items passed, 219 s
    PASS  drc          3 of 3 items passed, 1764 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=55142 ... power_mw=290.97 period_ns=0.833 setup_slack_ns=0.010412 hold_slack_ns=0.00218 ...
    SIGNOFF OPEN edremit_pb (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Class at sign-off
     - v19eco9 (runs/top-route-10.rst, by hand)
     - release run 2 (281f3aa)
   * - Setup at SS, func
     - +9.8 ps
     - +10.4 ps (``u_steer/enq_queue[1]`` into ``u_queue_mgr.commit_base[2]``); TT +134.9, FF +185.8
   * - Hold at FF, func
     - +3.2 ps
     - +2.2 ps (``tail_forward_ptr[7]`` into link table 0's write address); SS +11.0, TT +10.0
   * - Port-register skew
     - 29.6 ps
     - 27.0 ps at SS, none of 1,616 over 41.65 ps
   * - Clock slew at TT
     - 52.6 ps
     - 58.5 ps (``u_read_return.g_entry[2].entry_q[88]``), none of 14,255 pins over 60 ps
   * - Slew at SS
     - 302.2 ps
     - 284.8 ps (``u_part2/wr_data[219]``), none over
   * - Static IR drop, VDD / VSS
     - 1.65% / 1.51%
     - 1.64% / 1.60%
   * - Power at TT, workload run, partitions counted
     - 291.1 mW
     - 291.0 mW
   * - Size, buffers and ties aside
     - 51,448 (open)
     - 51,448 (open, the pending row)

The clock slew at TT is 1.5 ps from its limit on the read return's entry registers. It passed, and was not
looked at further in this run.

Own checks
==========

``make own-checks`` ran beside the top's sign-off on the two vt databases. The scan shift passes at both levels
(partition: 6 chains, 540 shifts; top with the partitions: 25,655 scan flops on 40 chains, the longest 917,
981 shifts), and so does the four-state run (no unknown control output in 2,395 clk and 194 pclk cycles after
reset). Flat timing misses setup at SS in func on one endpoint, so the own checks fail in this run::

    flat: mode func, corner slow
    flat: setup WNS -5.7 ps, TNS -5.7 ps, 1 endpoints failing
    flat: hold WNS 11.0 ps, TNS 0.0 ps, 0 endpoints failing
    flat:   instance check      inside       into     out of
    flat:   u_part0  setup         9.3       -5.7      139.1
    flat:   u_part1  setup         9.7       65.2      139.7
    flat:   u_part2  setup         9.7       93.6      152.7
    flat:   u_part3  setup         9.7       11.5      253.0
    flat:   top      setup        10.4
    flat:   u_part0  hold         22.2       36.4      158.2
    flat:   u_part1  hold         22.5      120.5      149.6
    flat:   u_part2  hold         22.5      119.1       54.5
    flat:   u_part3  hold         22.5      121.9       22.0
    flat:   top      hold         11.0

    flat: mode func, corner fast
    flat: hold WNS 1.3 ps, TNS 0.0 ps, 0 endpoints failing
    flat:   u_part0  hold          3.0        1.3       62.8
    flat:   u_part1  hold          3.2       10.3       58.1
    flat:   u_part2  hold          3.2       11.5       43.1
    flat:   u_part3  hold          3.2       25.4       21.9
    flat:   top      hold          2.2

    flat: mode shift, corner slow
    flat: setup WNS 190.0 ps, TNS 0.0 ps, 0 endpoints failing
    flat: hold WNS 11.0 ps, TNS 0.0 ps, 0 endpoints failing

    flat: mode shift, corner fast
    flat: hold WNS 1.3 ps, TNS 0.0 ps, 0 endpoints failing

The excerpt of the four contexts, by instance, is runs/flat-excerpt-release2.rst. ``scripts/figures.sh`` passes
at both levels: the partition has 89 SLVT cells of 25,562 (0.35%) and a utilization of 56.34%, the top 4 SLVT
cells of 64,907 (0.01%), channels of 5.058 um between the partitions, and the partitions' clk pins within 4.4 ps
of each other. `make views` wrote both hand-off sets, and the hand-off SDC timed the same as the flow's SDC in
every group, mode and corner (72 and 84 group rows, PASS).

The run ended at 21:57 UTC (6 h 38 min) with ``signoff: FAIL in own-checks``, on the flat setup miss alone.

The miss is ``u_apb_regs.cfg_valid`` through the top's ``_45472_`` (NOR2x2, RVT, 179.1 ps at SS into 18.8 fF with
a 158 ps edge) and ``place18485`` (BUFx3, RVT) into ``u_part0/cfg_inject_pattern[11]``, then through six
buffers and one HB1xp67 of the partition's hold repair to ``u_part0/inject_pattern_q[11]``::

     1   18.8  158.1  179.1  962.1 v _45472_/Y (NOR2x2_ASAP7_75t_R)
     1   27.5  121.7  103.4 1065.5 v place18485/Y (BUFx3_ASAP7_75t_R)
     1    1.1   16.5   98.2 1163.7 v u_part0/hold7921/Y (BUFx6f_ASAP7_75t_L)
     ...
     1    1.2   21.2   28.8 1345.9 v u_part0/eco_hold_eco_0_3911575/Y (HB1xp67_ASAP7_75t_L)
                            1346.2   data arrival time
                            1340.5   data required time
                              -5.7   slack (VIOLATED)

The top's own sign-off, which reads the partition's Liberty view, has this path above its worst of +10.4 ps,
and the top's threshold stage kept its 10 ps setup margin against that view. The view leaves out the 5% OCV
derates inside the partition (design review C20), which on this path, with about 280 ps of data and 320 ps of
clock inside the partition, is worth more than 16 ps. The threshold stage keeps a hold margin of 20 ps at the
partitions' input pins for the same cause, but no setup margin there.

After the run: the threshold stage again
========================================

The top's threshold stage was run again from this run's eco, by hand in the same clone, with one change at a
time::

    make -f flow/edremit_pb/flow.mk edremit_pb-eco-vt TOP_VARIANT=vt4 TOP_VT_SOURCE=eco \
      TOP_VT_SIGNOFF=build/signoff/edremit_pb-eco-rc TOP_THREADS=12 \
      PART_VIEWS=.../pb_partition/results/asap7/pb_partition/vt

``eco_vt.tcl`` gained a setup margin of its own for paths that end at a partition's input pin
(``ECO_VT_BLOCK_SETUP_MARGIN``, ``TOP_VT_BLOCK_SETUP_MARGIN``). At 30 ps (vt2) and at 55 ps (vt3) it swapped
nothing on the missing path, because in `make signoff` the top's threshold stage times against the base
partition's views, and the partition's two hold ECOs then put delay cells on the ``cfg_inject_pattern`` inputs
(``eco_hold_eco_0_3911575`` above), which the base view does not hold. The top's sign-off, on the final
partition's views, reads the path at +41.6 ps, still 47.3 ps from flat timing's -5.7 ps. vt4 runs the stage on
the final partition's views with the 55 ps margin::

    eco_vt: place18485 from BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_L for u_part0/cfg_inject_pattern[11] (setup 41.592 ps, hold 118.5 to 111.9 ps)
    eco_vt: wire22734 from BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_L for u_part3/wr_data[241] (setup 50.035 ps, hold 306.3 to 299.9 ps)
    ...
    eco_vt: slow setup 10.412 ps, hold 11.023 ps
    eco_vt: fast setup 185.792 ps, hold 2.180 ps
    eco_vt: 92 gates swapped
    eco_vt: 0 hold endpoints still miss

Flat timing of vt4 with the partition's vt passes in all four contexts (runs/flat-excerpt-vt4.rst; the four
contexts ran side by side, and shift at SS was run again alone, since two slow contexts at once share the
copied Liberty folder and one stopped on a syntax error in it):

.. list-table::
   :header-rows: 1

   * - Flat timing
     - vt (release run 2)
     - vt4
   * - func, SS, setup
     - -5.7 ps, 1 endpoint (into ``u_part0``)
     - +9.3 ps (inside ``u_part0``, a bank estimate); into ``u_part0`` +16.2 ps
   * - func, FF, hold
     - +1.3 ps
     - +1.7 ps
   * - shift, SS, setup / hold
     - +190.0 / +11.0 ps
     - +190.0 / +11.0 ps
   * - shift, FF, hold
     - +1.3 ps
     - +1.7 ps

Sign-off's timing checks alone on vt4 (``signoff run ... --only parasitics,corners,slack,clocks,electrical
--out build/signoff/edremit_pb-vt4``, with the partition's vt) pass: setup at SS +10.4 ps and hold at FF +2.2 ps
as in vt, port skew 27.0 ps, clock slew 58.5 ps, slew 284.8 ps; the view now reads
``u_part0/cfg_inject_pattern[11]`` at +66.1 ps (vt: +41.6 ps). The other checks were not run on vt4.

`make signoff` now runs the top's threshold stage after the partition's chain, on its final views
(PART_VIEWS), with the 55 ps margin at the partitions' pins. This chain has not been run from a clean checkout,
and vt4 has had no GDS step and no full sign-off.
