=====================================================
Top route 6: v15's changes without the density cap
=====================================================

Run v16 is the top at a1c841c on the partition of release run 1 (its views in
``build/pb_partition/results/asap7/pb_partition/base`` of that run): v15's changes (merge register stage, the
register files' own clock drivers, the INVx8 hop-1 driver, the scan input buffers, 30 ps of setup margin) with the
APB density cap taken out again. 8 threads to global route, 12 for the detailed route::

    make -f flow/edremit_pb/flow.mk edremit_pb-grt   TOP_VARIANT=v16 TOP_THREADS=8  PART_VIEWS=...
    make -f flow/edremit_pb/flow.mk edremit_pb-route TOP_VARIANT=v16 TOP_THREADS=12 PART_VIEWS=...

Synthesis
---------

The top's own logic synthesizes to 55,156 cells (``synth_stat.txt`` of v16, the three kept merge modules
counted), against 50,983 in v12 before the merge register stage, so the block comes to 4 x 16,619 + 55,156 =
121,632 cells, 1.4% over the statement of work's estimate of about 120,000 (design review M3).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure, after global route (flow estimate)
     - Release run 1
     - v15 (APB density cap)
     - v16
   * - Setup WNS / TNS at SS
     - -20.7 ps / -287.1 ns
     - -23.5 ps / -1,328.2 ns
     - +1.0 ps / 0
   * - Worst setup endpoint
     - merge chain from ``u_part0``
     - ``rd_ready`` to the ``rd_data`` load enable
     - ``rd_ready`` to ``u_read_return.rd_data[39]`` (+1.0 ps, repaired with 30 ps of margin)
   * - Hold WNS at the flow's corner
     - \-
     - +6.0 ps
     - +5.2 ps (``desc_in_data[159]`` to ``u_desc_west.out_data[159]``)
   * - Pins over the 320 ps slew limit
     - 43 (hop 1 into ``u_part1``, to 619 ps)
     - 1
     - 0
   * - Hold buffers, tree step and global route step
     - 1,764 and 1
     - 2,733 and 239
     - 1,399 and 197
   * - Global route overflow
     - 0
     - 0 after 10 extra rounds
     - 0 after 6 extra rounds (M2 31%, M3 26%, M4 35%, M5 14%, M6 35%, M7 7%)

Repair after global routing found 1,361 setup endpoints below its 30 ps margin and 293 slew violations, inserted
469 buffers for slew and capacitance, and resized 780 cells (562 of them to another threshold) and inserted 111
buffers for setup. It stopped with RSZ-0062 short of the margin, but every endpoint has positive slack in its
estimate. The tree step's hold buffers are half of v15's; v15's placement differed by the cap, and where the extra
ones stood was not traced.

Placement of the APB area
-------------------------

Without the cap the APB register file's logic sits where release run 1 had it. By 5 um square at global route
(``5_1_grt.odb``, cells without fillers and taps), its flops are at x = 210 to 220 um, y = 45 to 55 um at 54% to 82%,
and the squares around them at 60% to 80%, one at 94% (x = 255 um, y = 55 um). In release run 1 the detailed
route left 42 of its 54 violations at x = 220 to 240 um, y = 40 to 60 um. The same outcome is expected here, since
nothing in v16 changes the APB area.

What sets the APB area apart (C13)
----------------------------------

These figures come from scratch sessions on the databases of v15, v16 and release run 1; none of them changed the
flow.

* The cells at the detailed router's markers (an instance whose box meets a marker, fillers and taps left out): in
  v15, OA211x2 28, AO32x1 26, OR3x1 14, SDFHx1 13 of 111 markers; in release run 1, AND2x2 18, SDFHx1 18, BUFx24 11
  of 54. No cell type is common to both, and the top holds 4,826 OA211x2 that route clean elsewhere.
* The nets named in the markers: v15, 40 ``u_apb_regs.bundle`` bits, 17 merge link nets, 11 broadcast nets, 14
  supply; release run 1, 9 ``u_apb_regs.error_count`` bits, 15 supply, 4 broadcast and the gated ``pclk`` and
  ``count_gclk`` trees.
* Cell area added after detailed placement (v16, ``3_5_place_dp.odb`` against ``5_1_grt.odb``, fillers and decaps
  left out) in 55 x 30 um boxes: the APB box (x = 205 to 260 um, y = 45 to 75 um) goes from 885 to 972 um2, with 89
  clock buffers (38.9 um2), 50 dummy loads and 180 hold buffers; the box under ``u_part3`` (x = 265 to 320 um) goes
  from 932 to 1,014 um2 with 84 clock buffers, 58 dummy loads and 152 hold buffers, and routed clean in release
  run 1. At detailed placement the APB area's 5 um squares are at 53% to 69%; the peaks of 74% to 94% come later,
  from the tree step and repair.
* Padding the legaliser around the APB logic (4,320 cells in the input cones of ``u_apb_regs`` cells, 1 or 2 sites
  on either side, on v16's ``3_4_place_resized.odb``) moved cells by 0.2 um on average and left the 5 um squares
  within a few points of the unpadded placement, since they had room already. It is not in the flow.

* Global routing's demand, as the area of v16's route guides inside each box (um2 of guide over the box's 1,650
  um2, summed over nets): M2 16,334 / 13,981 / 16,048, M3 13,967 / 15,102 / 12,649, M4 17,591 / 13,997 / 15,791,
  M5 8,993 / 6,681 / 5,984, M6 11,153 / 9,790 / 10,453, and 79,052 / 69,226 / 69,683 over M1 to M7, for the APB box, the
  box under ``u_part3`` and the box at x = 140 to 195 um (all y = 45 to 75 um). The APB box asks 13% to 14% more than either, most of it on M4
  and M5.

* On M4 and M5 alone, split by net: in the APB box 13,626 um2 of guide belong to nets with no name from the RTL
  (synthesized logic), against 9,458 and 8,699 in the other two boxes; broadcast nets (5,644 / 5,455 / 3,908) and merge
  nets (4,167 / 3,041 / 6,472) are alike, and nets spanning more than 80 um across or 60 um up take 4,021 um2 in
  the APB box against 3,506 and 6,124. The extra demand is the APB area's own logic, not traffic through it.

So neither the cell types, nor the density at 20 um or 5 um, nor the clock and hold cells added after placement
set the APB area apart from areas that route clean; its routing demand is 13% higher, mainly on M4 and M5, and
comes from the APB logic's own nets. Why those nets ask for more wire than other logic of the same density was not
found in this session.

Where the detailed route's violations gather points further. After five iterations (``5_route_drc.rpt-5.rpt``)
v16 has 2,048, of which 753 lie at x = 200 to 220 um, y = 60 to 80 um (238 and 236 in the two 5 um squares at
x = 215 um, y = 65 and 70 um) and 270 at x = 220 to 240 um, y = 60 to 80 um. v15 had 786 of its 1,875 in the same
20 um square, release run 1 only 133 of 780 there (its worst squares were x = 240 and 220 um at y = 60 and 40 um).
The nets named there in v16 are the merge stage's (146 link nets, 35 chain nets, 30 final merge nets, 20 group
registers), 129 ``u_apb_regs.bundle`` bits and 45 broadcast nets. At global route the APB cells named in the RTL
have their median at x = 220 um, y = 63 um (5% to 95%: x = 189 to 247 um, y = 48 to 72 um), and the merge stage's
cells under ``u_part2`` occupy y = 69 to 79 um (``g_group[0]`` registers, x = 193 to 265 um) and y = 52 to 79 um
(``g_link[2]`` gates, x = 113 to 260 um). The APB pins are at the die's south edge at x = 260 to 293 um. So since
the merge register stage (v15 on), the APB cluster and the densest part of the merge band meet under ``u_part2``,
and that is where both v15 and v16 fail to converge. Keeping the APB logic out of the merge band (for instance
a placement region for it south of y = 55 um, nearer its pins) is the fix this points to; it was not tried.

Detailed route
--------------

The detailed route ran at 12 threads from 13:59 UTC with the 16-iteration cap. Violations at the end of each
iteration::

    v16:        0: 46603   1: 16348   2: 16133   3: 4917   4: 3052   5: 2048
    v15:        0: 45965   1: 15767   2: 14916   3: 4242   4: 2662   5: 1875
    release 1:  0: 41493   1: 13542   2: 11573   3: 2392   4: 1288   5: 780

It tracked v15, not release run 1, and could not have finished within the session (sixteen iterations took 3 h
11 min for v15 at 14 threads), so it was stopped at 15:25 UTC in its sixth iteration to free the cores for the trial
below. v16 has no final report, GDS or sign-off, and its changes are judged at global routing only. Its
``5_1_grt.odb`` is the start for a detailed route of the same flow.

Trial v17: a placement region for the APB logic
-----------------------------------------------

``apb_region.tcl`` puts the APB logic in a region of its own at x = 230 to 300
um, y = 32 to 62 um, south of the merge band and nearer the APB pins: the cells named under ``u_apb_regs`` and the
unnamed logic and buffers that feed only them, at most eight cells deep (4,403 cells, 669 um2, in 2,100 um2).
v17 ran from v16's pin placement at 14 threads. Global placement took the group as a region of its own
(``GPL-0014 Region name: apb_group``), and then ``buses.tcl`` stopped with FLW-0994: a response bit of ``u_part3``
(``rsp_data[65]`` in the first start, ``rsp_data[88]`` in the second) reached neither a merge gate nor a merge
register. Before global placement that bit's net has only the merge register and the partition pin on it. A third start,
with a line in ``buses.tcl`` (v17's own copy) that lists the net's pins before the error, showed a placement buffer
between them: ``place20734`` (BUFx3) drives the bit from ``u_part3/rsp_data[88]``, and it was not among the
buffers that ``buses.tcl`` names and removes. ``buses.tcl`` looks for ``u_part3``'s merge register on the pin's own
net only, and its walk passes only buffers named under the merge stage, so the bit ends there. ``buses.tcl`` now passes over
such a buffer (a single buffer load outside the merge stage) before it looks for the register or walks the chain.
With that, a fourth start went through ``buses.tcl`` with 1,024 merge gates, 1,024 merge registers and 512
repeaters; v16 had placed only 1,017 merge registers, so seven bits there had the same leftover buffer and kept
their register where the placer put it. Why remove_buffers leaves these buffers was not traced. The first start
also took in logic shared with the response bus; the later ones keep only logic that feeds the APB cells alone.

After global placement of that fourth start the APB cells named in the RTL sit at x = 232 to 274 um, y = 34 to
61 um (median x = 252 um, y = 47 um), inside their region, and the merge band under ``u_part2`` (``g_group[0]`` at
y = 69 to 79 um) holds no APB cells; the 5 um squares between x = 210 and 300 um, y = 35 to 70 um are at 33% to 69%.
Detailed placement legalised it (average displacement 0.3 um, 20.8 um at most) with setup at +37.6 ps in the
flow's estimate (v16: +46.8 ps). The flow now uses the region (``config.mk``), judged at placement only; v17 was
stopped there at the end of the session, so the tree, global routing and the detailed route with the region are
for the next run.
