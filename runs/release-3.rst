=================================================
Release run 3: make signoff from a clean checkout
=================================================

The third release run took 40c081a from a clean clone, with build/ empty, on 15 cores::

    make signoff PART_THREADS=14 TOP_THREADS=12      # started 10:32 UTC, stopped 14:31 in edremit_pb-eco

From the top's ECO on, the chain ran by hand in the same clone and build folder, with the commands of ``make
signoff`` and the scripts of the commits named below (the clone fast-forwarded to each; its only other change was
runs/signoff.csv, written by the first sign-off's ``--record``, hence 'f9b0cf8-dirty' in the flat excerpt). The
run ended at 16:48 UTC (6 h 16 min).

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
   * - eco, metal patch (``make edremit_pb-eco-patch``, by hand at cec4875; a first try at 71c6aad stopped on
       reading the wire's box from Tcl)
     - 14:53 to 14:59
     - 8 points of one wire moved two M5 tracks west, 2 patch rectangles dropped; the rule check around the
       net: 0 violations
   * - vt (threshold ECO with the 10 ps setup pass and the 55 ps margin into the partitions' pins, on the final
       partition's views, from sign-off's extraction of the patched eco; by hand from here, with the commands of
       ``make signoff``)
     - 15:00 to 15:04
     - 187 gates swapped; setup at SS +10.4 ps, hold at SS +6.8 ps and at FF +2.1 ps, no hold endpoint left
   * - vt's GDS with the partition's vt merged, sign-off beside the hand-off views and own checks
     - 15:08 to 15:53
     - SIGNOFF FAIL at edremit_pb: electrical (38 pins over the 320 ps slew limit at SS, worst 337.6 ps, and 38 at
       FF, worst 339.6 ps) and size open; flat timing misses setup at SS by 7.8 ps into ``u_part0/rst_n``
   * - vt again, at 5739a19 and f9b0cf8 (below)
     - 15:55 to 15:59
     - 189 gates swapped; slew pass: 3 drivers swapped, 36 pins left over the limit; setup at SS +10.3 ps, hold at
       FF +2.1 ps, no hold endpoint left
   * - GDS, then sign-off (``--record``) beside the hand-off views and own checks
     - 15:59 to 16:48
     - SIGNOFF FAIL at edremit_pb, 27 passed: failed electrical (slew), open size; flat timing passes in all four
       contexts; scan, four-state, figures and hand-off SDC checks pass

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

The first vt: slew and a path into ``u_part0``
----------------------------------------------

Sign-off of the first vt (its other checks passed, size aside, as in the second's below)::

    FAIL  electrical   7 of 13 items passed, 150 s
        fail slew/func/SS: 38 pins over; worst _52791_/C 0.3376 ns (at most 0.32), _52921_/C 0.3376 ns (at most 0.32)
        fail slew/func/FF: 38 pins over; worst _52791_/C 0.3396 ns (at most 0.32), _52921_/C 0.3396 ns (at most 0.32)

The pins over the limit are loads of two nets of placement buffers in the strip: ``net18701`` from
``place18702`` (BUFx10, RVT) to 60 loads spread over 26 by 19 um (x = 101 to 127 um, y = 37 to 56 um), 29.5 fF of
wire and 54 fF in all, and the net of ``place19632`` (BUFx8). They were over the limit already in sign-off's
extraction of base (worst 367.6 ps at ``place19631/A``). The hold ECO's ``repair_design``, which times changed
nets by their placement estimate, found 5 slew violations, put 2 buffers on 5 nets, and left these; its route
kept their wiring. Release run 2's layout had none over (worst 284.8 ps).

Flat timing of the first vt missed setup at SS in func by 7.8 ps on one endpoint (it met the other three
contexts: func at FF hold +2.1 ps, shift at SS +189.8 / +6.0 ps, shift at FF hold +2.1 ps)::

    flat:   instance check      inside       into     out of
    flat:   u_part0  setup         9.5       -7.8      106.3
    flat:   top      setup         1.8

The path runs from ``u_core_reset.retime[1]`` through ``_51429_`` (INVx4) and four placement buffers, all RVT, to
``u_part0/rst_n`` and ``bank_enable_q``. Through the partition's view it meets at +44.4 ps, inside the stage's
55 ps margin for setup into the partitions' pins, but the setup pass had not seen it: in the ECO's database the
synchronizer flop was LVT and the path met the margin, and the hold pass then made the flop RVT for hold into
``u_part2/rst_n`` (+16.3 ps against the 20 ps block margin), checking only the stage's 20 ps setup room at the
flop's output.

Three changes to flow/scripts/eco_vt.tcl followed, and vt ran again from the same patched eco:

* 5739a19: with ``ECO_VT_SLEW`` (on at the top) the driver of each net with a pin over the slew limit takes the
  faster flavour where hold keeps its room; the block setup pass reads one path for every block pin within
  the margin, not the first 1,000 paths.
* f9b0cf8: a hold swap keeps ``ECO_VT_BLOCK_SETUP_MARGIN`` on the paths through the cell into the partitions'
  pins. ``u_part2/rst_n`` is then left at +16.3 ps through the view, under the 20 ps block margin.

The slew pass swapped ``place18702`` to LVT and then SLVT and ``place19632`` to SLVT; 36 pins stayed over the
limit in the stage's reading, since the wire's own delay sets these slews. A threshold swap cannot mend them.

Sign-off and own checks of the final vt
---------------------------------------

Sign-off of the top (build/signoff/edremit_pb, ``--record``, with the partition's passing run of the same clone)::

    OPEN  size         1 of 2 items passed, 29 s
        fail cells: 50927 cells (at most 48000), buffers and ties aside; 32000 planned [open: ...]
    FAIL  electrical   7 of 13 items passed, 200 s
        fail slew/func/SS: 25 pins over; worst _47171_/B 0.3291 ns (at most 0.32), _47321_/B 0.3289 ns (at most 0.32)
        fail slew/func/TT: 26 pins over; worst _47171_/B 0.3266 ns (at most 0.32), _47321_/B 0.3264 ns (at most 0.32)
        fail slew/func/FF: 36 pins over; worst _52791_/C 0.3356 ns (at most 0.32), _52921_/C 0.3356 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 204 s
    PASS  routing      6 of 6 items passed, 774 s
    PASS  drc          3 of 3 items passed, 1531 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=54490 ... power_mw=291.18 period_ns=0.833 setup_slack_ns=0.010349 hold_slack_ns=0.002102 ...
    SIGNOFF FAIL edremit_pb (not signed off): 27 passed; failed: electrical; open: size; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Class at sign-off
     - release run 2 (281f3aa)
     - release run 3 (40c081a, final vt)
   * - Setup at SS, func
     - +10.4 ps
     - +10.3 ps (``u_queue_mgr.transport_queue[1]`` into ``lookup_base[3]``); TT +111.3, FF +162.6
   * - Hold at FF, func
     - +2.2 ps
     - +2.1 ps (``u_ingress.data_3[173]`` into ``part_wr_data[173]``); SS +6.8, TT +6.1
   * - Port-register skew
     - 27.0 ps
     - 20.2 ps at SS, none of 1,617 over 41.65 ps
   * - Clock slew at TT
     - 58.5 ps
     - 42.6 ps, none of 14,255 pins over 60 ps
   * - Slew at SS
     - 284.8 ps, none over
     - 329.1 ps, 25 pins over (at FF 335.6 ps, 36 over): FAIL
   * - Static IR drop, VDD / VSS
     - 1.64% / 1.60%
     - 1.65% / 1.68%
   * - Power at TT, workload run, partitions counted
     - 291.0 mW
     - 291.2 mW
   * - Size, buffers and ties aside
     - 51,448 (open)
     - 50,927 (open, the pending row)

``make own-checks`` on the two vt databases: the scan shift passes at both levels (partition 6 chains, 540
shifts; top with the partitions 40 chains, 981 shifts), the four-state run passes (no unknown control output in
2,395 clk and 194 pclk cycles after reset), ``scripts/figures.sh`` passes at both levels (partition 89 SLVT cells,
0.35%, utilization 56.34%; top 45 SLVT cells of 64,625, 0.07%; the partitions' clk pins within 9.1 ps, the top's
registers at 541.9 ps), and ``make views`` passed its hand-off SDC comparison at both levels (72 and 84 group
rows). Flat timing passes in all four contexts (runs/flat-excerpt-release3.rst)::

    flat: mode func, corner slow
    flat: setup WNS 1.8 ps, TNS 0.0 ps, 0 endpoints failing
    flat: hold WNS 6.0 ps, TNS 0.0 ps, 0 endpoints failing
    flat:   instance check      inside       into     out of
    flat:   u_part0  setup         9.5        8.8      106.3
    flat:   u_part1  setup         9.6       70.7      137.1
    flat:   u_part2  setup         9.7       18.8      149.5
    flat:   u_part3  setup         9.7        8.6      238.5
    flat:   top      setup         1.8
    flat: mode func, corner fast
    flat: hold WNS 2.1 ps, TNS 0.0 ps, 0 endpoints failing
    flat:   u_part0  hold          3.1        2.5       63.1
    flat: mode shift, corner slow
    flat: setup WNS 189.8 ps, TNS 0.0 ps, 0 endpoints failing
    flat: hold WNS 6.0 ps, TNS 0.0 ps, 0 endpoints failing
    flat: mode shift, corner fast
    flat: hold WNS 2.1 ps, TNS 0.0 ps, 0 endpoints failing

Into ``u_part0`` the worst setup path is now ``cfg_valid`` into ``inject_pattern_q[45]`` at +8.8 ps (first vt:
-7.8 ps on ``rst_n``). The top's own paths meet at +1.8 ps flat against +10.3 ps in the top's sign-off, since
flat timing counts the port budgets from the mean clock arrival over every register, the partitions' included.

What is open after this run
---------------------------

* The slew failure. Its cause is the placement buffers' nets in the strip, which were over the limit in the
  base's sign-off extraction and which the hold ECO's ``repair_design`` did not see; the threshold stage cannot
  mend a wire. A repair by buffering on the routed base, judged by the extracted slews, and a new ECO route
  (about 1 h 20 min), then the threshold stage, sign-off and own checks, did not fit this session.
* The chain as a whole from a clean checkout: ``make signoff`` at f9b0cf8 runs the ECO, the metal patch when the
  ECO keeps a database, and the changed threshold stage, but has not run end to end.
* Size (pending), as before.

The RTL before and after d3a6bb8
--------------------------------

d3a6bb8 changed the top's RTL (``pb_apb_regs``: an APB reset ends a settings update). At eight lanes
``degraded`` is held at 0, so the change drives no output, but synthesis gives a different top netlist (54,490
cells against 55,142). Before this run, ``signoff run signoff/edremit_pb.toml --only rtl`` compared d3a6bb8's RTL
with the synthesized top of a ``make signoff`` of 0f34734 (the RTL before the change; that run was cut off by a
restart of the machine and its results are lost): PASS, 6 of 6 items (824 outputs, the next state, clocks and
resets of 14,252 registers and 4,960 macro inputs proved equal, with scan_en at 0). That synthesized top is the
one that release run 2 and v19 laid out (the same Yosys run on the same RTL, apart from the ports' order
attributes), and their own sign-offs proved their final netlists equal to it. Release run 3 lays out d3a6bb8's
RTL itself.
