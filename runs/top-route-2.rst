=====================================
Top: strip height, hold and routing
=====================================

Runs v11 and v12 on the top, both from synthesis at 4 threads with the views of the partition's base run
(p4, a34a4b4). v11 has the 70 um strip of the first estimate (8b8c3c7's parent), v12 the 80 um strip of 8b8c3c7.

Strip height
============

v8 (top-route-1.rst) left 65 global-route overflows after thirty extra rounds above the link banks, where the
register files take M2 to M4 over 34 um of the strip's height. v11 repeated the flow with the partition's p4
views and ``SKIP_INCREMENTAL_REPAIR = 1``:

.. list-table::
   :header-rows: 1

   * - Run
     - Strip
     - Setup after the tree, SS
     - Hold buffers
     - Global route
     - Step time
   * - v11
     - 70 um
     - -31.9 ps, 279 endpoints (``rd_data``)
     - 11,363 (4,550 endpoints), hold met at +10 ps margin
     - 46 overflow after 30 rounds (M4 24, M6 14, M2 6, M5 2), GRT-0116
     - 37.7 min
   * - v12
     - 80 um
     - -47.5 ps, 724 endpoints (``u_read_return.rd_data``)
     - 11,098 (4,302 endpoints), hold met at +10 ps margin
     - 0 overflow after 8 of 30 extra rounds
     - 50 min with repair

The extra 10 um adds 208 tracks on M4 and 156 on M6 in every column. v12's outline:

- die 367.902 x 324.270 um (119,299.6 um2), core 2.16 to 365.742 by 2.16 to 322.110 um;
- partitions at y = 82.176 um, x = 8.208, 97.344, 186.480 and 275.616 um, channels 5.058 um;
- 42 bumps a rail, unchanged from 70 um.

Clock tree (v12, after the tree step): the worst port-register leaf 34.2 ps from its clock's mean; the partition
``clk`` pins at 653.2 ps.

Global-route repair (v12)
=========================

The repair at global routing took setup from -143 ps (2,613 endpoints) to -6.1 ps (11 endpoints, into
``u_part3/wr_data``), and hold from 1,364 endpoints to -10.6 ps (RSZ-0064, 123 buffers added).

Hold at the input ports
=======================

Of 10,802 hold buffers in v12's tree step, 6,646 stand within 20 um of the west edge: on ``wr_data`` into
``u_ingress.data_1`` (508 bits) and on ``desc_in`` into ``u_desc_west.out_data`` (256 bits), five to eight
BUFx2 each. The input delays are given against a port register's clock pin (the reference), whose arrival is near
the mean (about 421.9 ps at FF), while the capturing leaves are late (up to 449.5 ps), and the 5% OCV on a tree
of about 420 ps at FF is not removed by path pessimism for a reference pin: together about 65 ps to make up at
each such input. A second group is register to register, ``data_1`` to ``data_2`` to ``data_3`` in the ingress,
from skew between the ingress clock gates' groups. Not yet tried: the platform's HB delay cells, which its
``*xp*`` dont-use pattern bars (HB1xp67 to HB4xp67).

Setup into ``u_part3``
======================

The write broadcast reaches ``u_part3`` through five BUFx5 or BUFx6f stages of about 100 ps each at SS: the top
side takes about 581 ps against the 550 ps input budget, and the partition view's setup arc at ``wr_data`` is
112 ps. Inside the partition (p4) the same input misses by 74.3 ps at SS: its reference pin is clocked at 389 ps
and the capturing ``wr_data_q`` at 317 ps (72 ps early), behind a hold buffer (97 ps, 20 fF of wire) and an input
buffer (100 ps). The budget revision after the first flat run moves this split. The ``rd_ready`` to read-port
enable path (one load to 512 ``rd_data`` muxes) comes from the registered valid/ready output and is left to
physical repair.

Routing and sign-off (v12)
==========================

v12 was rebuilt from synthesis at 84df570 (same flow files as 8b8c3c7) with 4 threads to global routing and
14 threads in detailed routing. Its figures up to global routing repeat the earlier v12 exactly (tree step:
4,302 hold endpoints, 11,098 hold buffers, worst port-register leaf 34.2 ps; 2,613 setup and 1,364 hold
endpoints into the repair at global routing, 123 hold buffers, RSZ-0064). ORFS's own report after global routing
read setup -94.5 ps and hold -10.9 ps.

Detailed routing took 68 minutes at 14 threads: 38,627 violations after the first pass, 8,750 after the second,
642 after the fourth, none at the end. The GDS merge first stopped because the top's configuration named no
partition GDS (``[ERROR] LEF Cell 'pb_partition' has no matching GDS/OAS cell``); the top's configuration now
passes the partition's 6_final.gds as ADDITIONAL_GDS.

ORFS's final report: setup -178.0 ps at SS, hold -17.5 ps. ``signoff run signoff/edremit_pb.toml --only
timing,layout -D top=...v12`` (build/signoff/v12-tl)::

    OPEN  ir           drop/VDD: 4.5367 % (at most 2.5), 31.8 mV at u_queue_mgr.u_tail.u_ram (97.348, 16.08)
                       drop/VSS: 8.682 % (at most 2.5), 60.8 mV at u_queue_mgr.u_tail.u_ram (97.348, 16.08)
    OPEN  slack        setup/func/SS: -0.17798 ns, u_part0/rsp_data[263] to u_read_return.g_entry[7].entry_q[263]$_DFF_P_/D;
                       3682 of 29808 endpoints miss
                       hold/func/FF: -0.015384 ns, u_queue_mgr.first_cell[779]$_DFFE_PP_/QN to
                       u_queue_mgr.first_cell[631]$_DFFE_PP_/SI; 21 of 29359 endpoints miss
    OPEN  clocks       port_skew/func/SS/clk: 0.09313 ns (at most 0.04165), u_read_return.rd_data[246]$_DFFE_PP_/CLK at
                       0.6517, mean 0.5586; 12 of 1613 port registers over
    OPEN  electrical   slew/func/SS: 815 pins over; worst u_part3/wr_data[469] 1.671 ns (at most 0.32)
                       capacitance/func/SS: 1 pins over; worst place12913/Y 101.7 fF (at most 92.16)
    PASS  placement, macros, grid, routing, antenna, power, corners, parasitics, constrained, exceptions, sdc
    figures: die_area_um2=1.193e+05 core_area_um2=1.1633e+05 cell_area_um2=9793.2 wire_length_um=9.4774e+05
             power_mw=107.39 period_ns=0.833 setup_slack_ns=-0.17798 hold_slack_ns=-0.015384

What the reports show:

- Slew: the write broadcast nets reach three partitions from one buffer. ``u_part3/wr_data[469]`` hangs on a
  BUFx16f at x = 99 um with about 348 um of wire to the pins of ``u_part1`` to ``u_part3``; routed low in the
  strip, its edge at ``u_part3`` takes 1.67 ns. The repair at global routing had seen these nets with estimated
  layers.
- Setup: the read-return merge chain. ``u_part0/rsp_data[263]`` (the view's clock-to-output 539 ps into 37 fF,
  a 307 ps edge) runs through three OR2 merge stages across the strip with edges of 230 to 430 ps and reaches
  ``g_entry[7].entry_q`` 178 ps late.
- Port skew: ``u_read_return.rd_data[246]`` is clocked 93 ps after the port registers' mean at SS (41.65 ps
  allowed).
- IR drop: the strip's south edge. The register files there and the standard cells between them read 40 to
  61 mV on VSS (VDD about half that), against 17.5 mV allowed; the worst is at the tail table's register
  file. The grid in the strip is not yet examined.

Flat timing (v12 with the partition's base run)
===============================================

``scripts/flat_timing.sh --top ...v12 MODE CORNER build/flat/ports_MODE_CORNER.csv``, both levels' 6_final
netlists and SPEF (each partition instance's by path), 5% OCV:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Failing endpoints
   * - func, SS
     - -282.4 ps (into ``u_part3``)
     - +14.9 ps
     - 3,721 setup
   * - func, FF
     - \-
     - -17.7 ps (into ``u_part2``)
     - 86 hold
   * - shift, SS
     - +204.6 ps
     - +14.9 ps
     - 0
   * - shift, FF
     - \-
     - -17.7 ps
     - 86 hold

Worst slack by instance (func; inside, into and out of each instance, ps)::

    instance check      inside       into     out of
    u_part0  setup       -24.9     -147.0     -161.0
    u_part1  setup       -24.5      -90.2       22.2
    u_part2  setup       -25.1     -232.2      181.9
    u_part3  setup       -25.1     -282.4      100.3
    top      setup      -146.0
    u_part0  hold        -13.5      -15.5       49.6
    u_part1  hold        -13.5       27.0       29.0
    u_part2  hold        -13.3      -17.7       45.2
    u_part3  hold        -13.3       11.7       51.6

Clock arrival at the registers, func SS: top 490.3 to 705.6 ps (mean 558.6), ``u_part0`` and ``u_part1``
mean 590.0 ps, ``u_part2`` and ``u_part3`` mean 605.7 and 606.8 ps. This flat run gave the port budget
revision (runs/budget-revision-1.csv, doc/budget_revision.rst).

Figures (v12)
=============

``scripts/figures.sh --spef ...v12/6_final.spef --part-lib ...base/pb_partition_slow.lib ...v12/6_final.odb``
(slow corner, extracted)::

    FIGURE core_area 116328.1 um2
    FIGURE std_cell_area 9793.2 um2
    FIGURE macro_area 82435.8 um2
    FIGURE utilization 79.28 %
    FIGURE std_cells 69111 cells
    FIGURE slvt_cell_share 0.00 %
    FIGURE channel_u_part0_u_part1 5.058 um
    FIGURE channel_u_part1_u_part2 5.058 um
    FIGURE channel_u_part2_u_part3 5.058 um
    FIGURE channel_west_edge 8.208 um
    FIGURE channel_east_edge 8.208 um
    FIGURE clock_arrival_top_registers 558.6 ps
    FIGURE clock_arrival_u_part0_clk 274.8 ps
    FIGURE clock_arrival_u_part3_clk 292.1 ps
    FIGURE partition_clock_skew 17.3 ps

The partition base run, ``scripts/figures.sh ...base/6_final.odb``: utilization 56.35% (cells and macros over the
core), 25,577 cells, SLVT 0%.

Decks (v12)
===========

``signoff run signoff/edremit_pb.toml --only drc,lvs -D top=...v12`` (build/signoff/v12-decks): both pass (their
only failure was the pending rows, now removed). DRC took 46 minutes on 245 of the die's 1,221 windows, with
184,396 markers in 17 rules that stock blocks break too; LVS traced the GDS's metal and vias to the cells' pins,
the partitions and register files to their LEF pins.

Logic (v12)
===========

``signoff run signoff/edremit_pb.toml --only logic -D top=...v12`` (build/signoff/v12-logic): size (50,983
cells after synthesis), equiv, rtl, structure and crossings pass, each compared with ``scan_en`` = 0.

Scan shift (v12)
================

``tests/scan/run.sh edremit_pb ...v12/6_final.odb ...base/6_final.odb``: 24,066 of 24,066 scan flops on 40
chains (16 of the top's, 6 in each partition), the longest 812 flops; 876 shifts, every chain passes. The 16
flops without scan are the ten ``pb_sync`` stages of the APB register file and the six reset synchronizer stages.

ECO on v12 (v12eco)
===================

``make edremit_pb-eco TOP_VARIANT=v12eco TOP_ECO_SOURCE=v12 TOP_THREADS=10`` (1e35e4c): repair with v12's
extracted parasitics, setup and hold with a 5 ps hold margin and a 5% slew margin. The first attempt rerouted
only the changed nets with the incremental global route seeded by v12's route.guide, and stopped with GRT-0265 at
the end of the incremental route. The second, without the seed, stopped with GRT-0703 inside repair_timing. The
third repairs with no incremental route, then routes every net globally afresh and in detail. It finished: 0
overflow after 8 extra rounds, and 0 violations after 8 passes of detailed routing (34,499, 7,534, 5,964, 614,
142, 43, 12, 0).

The ECO session, before routing (changed nets estimated from placement)::

    eco: before slow setup -178.0 ps, hold 14.9 ps
    eco: before fast setup 112.4 ps, hold -15.4 ps
    eco: repaired slow setup -10.8 ps, hold 19.8 ps
    eco: repaired fast setup 151.8 ps, hold 5.1 ps
    eco: 625 cells added, 430 resized, 68646 held in place

``signoff run signoff/edremit_pb.toml --only timing,routing,placement -D top=...v12eco`` (build/signoff/v12eco-t)
and flat timing (build/flat-v12eco) against v12:

.. list-table::
   :header-rows: 1

   * - Figure
     - v12
     - v12eco
   * - Setup, SS (sign-off)
     - -178.0 ps, 3,682 endpoints, TNS -146.7 ns
     - -230.5 ps, 1,950 endpoints, TNS -57.1 ns
   * - Hold, FF (sign-off)
     - -15.4 ps, 21 endpoints
     - -32.2 ps, 155 endpoints
   * - Slew over 320 ps, SS
     - 815 pins, worst 1.671 ns
     - 421 pins, worst 1.100 ns (``u_part3/wr_data[433]``)
   * - Flat, func SS setup
     - -282.4 ps, 3,721 endpoints
     - -305.4 ps, 2,001 endpoints, TNS -62.4 ns
   * - Flat, func FF hold
     - -17.7 ps, 86 endpoints
     - -33.2 ps, 426 endpoints

The repair halved the failing endpoints, the total negative slack and the slew misses. The fresh route took back
what the session had estimated, though. The worst setup path is now in the queue manager
(``transport_queue[1]`` to ``lookup_first[10]``). On it, OR3x1 and AND3x1 gates drive about 19 fF with edges of
290 to 305 ps. The fresh global route laid those nets differently from v12, without the flow's repair after
global routing. Hold got worse on scan shift paths in the queue manager: ``first_cell[944]`` to
``first_cell[942]/SI`` has 90 ps between the two leaves after the clock nets were rerouted. The write broadcast
still reaches ``u_part3`` with 1.1 ns edges after buffering, so its wires need upper layers. v12 stays the top's
reference run.

Clocks in v12eco: port-register skew passes at SS and misses at FF by 0.7 ps (42.3 ps,
``u_desc_east.out_data[238]``, 7 of 1,613). 124 clock pins are over the 60 ps clock slew at TT (worst 154.3 ps,
``u_queue_mgr.first_cell[547]``), which v12 passed. The ECO session's fresh global route is a likely cause. It
ran with the routing layers stored in the database, and no clock layer range is set in the session, so the
flow's MIN_CLK_ROUTING_LAYER = M4 may not have held for the clock nets. This was not checked.

Four-state run
==============

``tests/xprop/run.sh ...v12/1_2_yosys.v ...p5/1_2_yosys.v`` (the synthesized netlists of the frozen RTL, in
Icarus): PASS, no unknown control output in 2,395 clk and 194 pclk cycles after reset, 31 s.
