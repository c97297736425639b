======================================================
Top route 9: the hold ECO rerouted from its guides
======================================================

v19 (runs/top-route-8.rst) misses hold at FF by 16.6 ps on 311 ``desc_in_data`` endpoints of the west descriptor
column, and at TT by 1.8 ps on 17. The ECO session v19eco2 met hold at every corner, but the route of its changed
nets stayed at 995 violations. Its log shows why: with the old wires of every other net kept, track assignment
still took every net's guide (761,612 guides), and the violations rose from 0 to 995 within
iteration 0, so the router laid new wires beside the kept ones and could not remove the old ones.

The ECO stage (flow/scripts/eco.tcl) now has a third way to reroute, ``ECO_REROUTE = guides``, the top's
default. The incremental global route gives the changed nets new guides and keeps everyone else's, then every
signal net loses its wires, clock nets included, and the detailed route starts as the flow's own did, from the
same guides, with the new cells in place. The stage writes the database even when violations remain
(``6_0_eco_unclean.odb``), and the top's ECO route may take up to 24 iterations.

v19eco3
=======

The stages ran from dc200c2 with the scripts of the commit that adds this record. v19eco3 ran from v19, with
sign-off's extraction of v19 (12 threads, 03:28 to 04:55 UTC)::

    make -f flow/edremit_pb/flow.mk edremit_pb-eco TOP_VARIANT=v19eco3 TOP_ECO_SOURCE=v19 TOP_THREADS=12 \
      TOP_ECO_SIGNOFF=build/signoff/v19 PART_VIEWS=$REL/pb_partition/results/asap7/pb_partition/base

    eco: before fast setup 164.5 ps, hold -17.5 ps
    eco: 85 delay cells ahead of hold endpoints
    eco: repaired slow setup 5.1 ps, hold 23.0 ps
    eco: repaired fast setup 164.5 ps, hold 5.1 ps
    eco: 402 cells added, 0 resized, 64974 held in place
    eco: 1206 nets to reroute
    eco: wires of 68201 more nets destroyed, their global routes kept

The detailed route was clean after fifteen iterations in 1 h 05 min (v19's own route: 1 h 32 min)::

    v19eco3:   0: 37208   1: 8947   2: 7511   3: 770   4: 230   5: 103   6: 62   7: 52   8: 48
               9: 48     10: 23    11: 6     12: 4    13: 4    14: 0

Sign-off of v19eco3 on release run 1's partition views (``-D top=... -D part=...``, build/signoff/v19eco3):
``SIGNOFF OPEN edremit_pb (not signed off): 26 passed; open: size, slack, levels``. Every hold miss of v19 is
gone. One new one is left, by 0.03 ps at FF, on a path that the reroute changed::

    fail hold/func/FF: -2.8e-05 ns (at least 0), u_read_return.g_merge_stage.g_group[1].group_q[425]$_DFF_P_/QN
         to u_read_return.g_entry[5].entry_q[425]$_DFF_P_/D; 1 of 32540 endpoints miss

Flat timing of v19eco3 with release run 1's partition (``make flat``) puts the top's own hold at -0.0 ps and
finds 4 endpoints into the partitions at -0.5 to -1.0 ps at FF (``cfg_inject_pattern`` into ``u_part2``,
``rd_fail_mask`` and ``wr_data`` into ``u_part0``), where v19 had +0.8 ps. On the top's sign-off extraction the
same pins read +9.5 ps, +16.1 ps and +11.8 ps through the partition's Liberty view, so the view reads hold into
the partition 10 to 17 ps better than the flat run does. doc/integration.rst already lists a gap of this kind for
release run 1 (12.5 ps on ``wr_data`` into ``u_part0``); its cause was not traced.

The threshold ECO (eco_vt.tcl)
==============================

A new stage, ``make edremit_pb-eco-vt``, mends the last hold misses without new wiring. It reads the sign-off
extraction of its source, and for every hold path within ``TOP_VT_HOLD_MARGIN`` (2 ps), or within
``TOP_VT_BLOCK_MARGIN`` where it ends at a partition's pin, it takes the cells of the data path from the end back
and gives the first one whose setup slack, over both corners, keeps ``TOP_VT_SETUP_ROOM`` (20 ps) the next slower
threshold flavour of the same footprint (SLVT to LVT, LVT to RVT), launching registers included. odb's
``swapMaster`` keeps the extracted parasitics; ``replace_cell`` crashed the session after its first swap. Then
the final report and the GDS are made again.

v19eco4 (block margin 5 ps) swapped one gate::

    eco_vt: u_read_return.g_merge_stage.u_merge/_084_ from OR2x2_ASAP7_75t_L to OR2x2_ASAP7_75t_R
            for u_read_return.g_entry[5].entry_q[425]$_DFF_P_/D (hold -0.028 ps, setup 371.7 ps)
    eco_vt: slow setup 6.386 ps, hold 22.796 ps
    eco_vt: fast setup 170.247 ps, hold 1.410 ps

Its sign-off (build/signoff/v19eco4) passes slack at every corner. The only failing item of the class is the
pending row itself (``nothing fails under the pending row edremit_pb:slack: remove the row``), which is removed.

v19eco5 takes the block margin to 20 ps, to cover the gap between the partition's view and the flat run. It
swapped 28 cells: 19 registers (``u_apb_regs.core_bundle`` into ``cfg_inject_pattern``, ``part_rd_fail_mask``,
``u_ingress.part_wr_data``), 8 broadcast inverters of ``wr_data`` into ``u_part0``, and the OR2 above. Six pins
stay under 20 ps, with no cell of 20 ps setup room on their paths (``scan_in`` of three partitions, two
``cfg_inject_pattern`` bits)::

    eco_vt: slow setup 6.386 ps, hold 22.796 ps
    eco_vt: fast setup 170.247 ps, hold 2.768 ps
    eco_vt: 28 gates swapped

.. list-table:: Sign-off and flat timing
   :header-rows: 1

   * - Figure
     - v19
     - v19eco3
     - v19eco4
     - v19eco5
   * - Hold at FF, sign-off
     - -16.6 ps (311 endpoints)
     - -0.03 ps (1)
     - +1.4 ps
     - +3.2 ps
   * - Setup at SS, sign-off
     - +8.9 ps
     - +6.1 ps
     - +6.1 ps
     - +6.1 ps
   * - Clock slew at TT / port-register skew
     - 49.8 / 27.0 ps
     - 52.6 / 29.6 ps
     - 52.6 / 29.6 ps
     - 52.6 / 29.6 ps
   * - Static IR drop (VDD)
     - 1.65%
     - 1.65%
     - 1.65%
     - 1.65%
   * - Flat, func FF hold
     - -9.4 ps (120)
     - -1.0 ps (4, into the partitions)
     - not run
     - +0.3 ps (into the partitions at least +3.8 ps)
   * - Flat, func SS setup
     - -23.2 ps (inside the partitions)
     - -23.2 ps (inside the partitions)
     - not run
     - -23.2 ps (inside the partitions; the top's own paths -3.9 ps)

Sign-off of v19eco5 (``--record``, build/signoff/v19eco5): ``SIGNOFF OPEN edremit_pb (not signed off): 27 passed;
open: size, levels``. The record in runs/signoff.csv is this run's; its power (107.8 mW) leaves out the
partitions, since no partition sign-off ran beside it. On v19eco5 the scan shift (40 chains, 25,655 scan flops,
981 shifts), the four-state run on its synthesized netlists and scripts/figures.sh (no SLVT cell, channels
5.058 um, the partitions' clk pins within 2.6 ps) pass.

Flat timing of v19eco5 (runs/flat-excerpt-v19eco5.rst) meets hold in func and shift at SS and FF. Func setup at
SS misses inside the partitions (-23.2 ps, the partition's own ``mask_2`` to ``plan_q`` miss) and on the top's own
paths by 3.9 ps, which the top's sign-off reads as met (+6.1 ps): the flat run reads the flow's SPEF, and v19's
flat run read +1.7 ps where sign-off read +8.9 ps. A flat run on sign-off's extraction stopped at its check,
because that SPEF names 5,579 drivers differently from the flow's netlist.

v19eco6: the top on the new partition
======================================

The partition of record is now p7vt2 (runs/part-eco-3.rst). Signed off on p7vt2's views as it stood, v19eco5
failed lvs (``gds/cells: pb_partition is not drawn as in its library``), because its GDS holds release run 1's
partition. v19eco6 is v19eco5 with p7vt2's layout merged into its GDS (``make edremit_pb-gds``, which runs ORFS's
GDS step again with PART_VIEWS set); its database, netlist and SPEF are v19eco5's.

Sign-off of v19eco6 on p7vt2's views (``--record``, build/signoff/v19eco6): ``SIGNOFF OPEN edremit_pb (not signed off):
27 passed; open: size, levels``. Slack, clocks, electrical (worst slew 302.2 ps on ``u_part2/wr_data[228]``), ir,
drc, lvs and routing pass with the figures of v19eco5. Levels stays open with ``pb_partition: no run of its own
has judged this GDS``: p7vt2's sign-off ran into build/signoff/pb_partition-p7vt2, and whether the check would
find a passing run there was not tried, since that run does not pass.

Flat timing of v19eco6 with p7vt2 (``make flat``, runs/flat-excerpt-v19eco6.rst): func setup at SS -6.6 ps on 36
endpoints (inside the partitions -6.6 ps, the top's own paths -3.7 ps, into the partitions at least +5.4 ps),
func hold at FF +1.7 ps (into ``u_part1``), shift met at SS and FF. On the flow's SPEF the partition's own
worst paths read -6.6 ps in setup and +4.0 ps in hold, where its sign-off reads -13.2 and -4.4 ps.

``make signoff`` now runs both stages on the routed base, each from sign-off's extraction of the one before
(``--only parasitics``), and signs off, hands off and checks the variant ``vt``. That chain has not yet run
from a clean checkout. The gap between the partition's view and the flat run was read on three pins only, and its
cause was not traced.
